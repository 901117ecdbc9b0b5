"""Transaction-level reference model of the link-layer retry and credit unit.

The model follows the interface specification at the level of frames and
ordered sets. Behaviour that the specification defines in link cycles
(timers, NAK-to-replay time, starved and idle counts) is not modelled, and the
caller triggers the timer events explicitly.
"""

from collections import deque
from dataclasses import dataclass, field

SEQUENCE_BITS = 12
SEQUENCE_MODULO = 1 << SEQUENCE_BITS
WINDOW_FRAMES = 128
QUEUE_SLOTS = 128
COUNT_MODULO = 128
GEARBOX_FRAMES = 2
BEAT_BITS = 512
BEAT_MASK = (1 << BEAT_BITS) - 1
COUNTER_MAX = 0xFFFFFFFF

ACK = 0
NAK = 1
INIT = 2
RESERVED = 3


class ProtocolError(Exception):
    pass


# crc-32/bzip2

def _crc32_table():
    table = []
    for byte in range(256):
        value = byte << 24
        for _ in range(8):
            if value & 0x80000000:
                value = ((value << 1) ^ 0x04C11DB7) & 0xFFFFFFFF
            else:
                value = (value << 1) & 0xFFFFFFFF
        table.append(value)
    return table


_CRC32_TABLE = _crc32_table()


def crc32(message: bytes) -> int:
    value = 0xFFFFFFFF
    for byte in message:
        value = ((value << 8) & 0xFFFFFFFF) ^ _CRC32_TABLE[(value >> 24) ^ byte]
    return value ^ 0xFFFFFFFF


def frame_header(vc: int, sequence: int) -> int:
    return ((vc & 7) << 12) | (sequence & 0xFFF)


def frame_message(vc: int, sequence: int, data: int) -> bytes:
    beat0 = data & BEAT_MASK
    beat1 = data >> BEAT_BITS
    return (frame_header(vc, sequence).to_bytes(2, "big")
            + beat0.to_bytes(64, "big")
            + beat1.to_bytes(64, "big"))


def frame_crc(vc: int, sequence: int, data: int) -> int:
    return crc32(frame_message(vc, sequence, data))


# frames on the mac stream

@dataclass(frozen=True)
class Beat:
    data: int
    user: int
    last: bool


def beat_user(vc: int, sequence: int, crc: int = 0) -> int:
    return ((vc & 7) << 44) | ((sequence & 0xFFF) << 32) | (crc & 0xFFFFFFFF)


def encode_frame(vc: int, sequence: int, data: int):
    crc = frame_crc(vc, sequence, data)
    return [
        Beat(data & BEAT_MASK, beat_user(vc, sequence), False),
        Beat(data >> BEAT_BITS, beat_user(vc, sequence, crc), True),
    ]


@dataclass(frozen=True)
class ReceivedFrame:
    good: bool
    vc: int
    sequence: int
    data: int


def decode_frame(beats) -> ReceivedFrame:
    """Checks framing and CRC of the beats up to and including tlast."""
    first = beats[0]
    vc = (first.user >> 44) & 7
    sequence = (first.user >> 32) & 0xFFF
    if len(beats) != 2 or not beats[-1].last or any(beat.last for beat in beats[:-1]):
        return ReceivedFrame(False, vc, sequence, first.data)
    second = beats[1]
    if ((second.user >> 32) & 0x7FFF) != ((first.user >> 32) & 0x7FFF):
        return ReceivedFrame(False, vc, sequence, first.data)
    data = (second.data << BEAT_BITS) | first.data
    good = frame_crc(vc, sequence, data) == (second.user & 0xFFFFFFFF)
    return ReceivedFrame(good, vc, sequence, data)


# crc-8/i-432-1 and ordered sets

def crc8(message: bytes) -> int:
    value = 0
    for byte in message:
        value ^= byte
        for _ in range(8):
            if value & 0x80:
                value = ((value << 1) ^ 0x07) & 0xFF
            else:
                value = (value << 1) & 0xFF
    return value ^ 0x55


def ordered_set_crc(word: int) -> int:
    return crc8((word >> 8).to_bytes(7, "big"))


def ordered_set_good(word: int) -> bool:
    return (word & 0xFF) == ordered_set_crc(word)


@dataclass(frozen=True)
class OrderedSet:
    kind: int
    sequence: int = 0
    group: int = 0
    counts: tuple = (0, 0, 0, 0)
    epoch: int = 0
    echo: int = 0
    echo_valid: bool = False
    done: bool = False

    def encode(self) -> int:
        word = (self.kind & 3) << 62
        word |= (self.sequence & 0xFFF) << 50
        word |= (self.group & 1) << 49
        for index, count in enumerate(self.counts):
            word |= (count & 0x7F) << (21 + 7 * index)
        word |= (self.epoch & 0xF) << 8
        word |= (self.echo & 0xF) << 12
        word |= int(self.echo_valid) << 16
        word |= int(self.done) << 17
        return word | ordered_set_crc(word)


def decode_ordered_set(word: int):
    """Returns the ordered set, or None when it must be discarded."""
    if not ordered_set_good(word):
        return None
    kind = (word >> 62) & 3
    if kind == RESERVED:
        return None
    counts = tuple((word >> (21 + 7 * index)) & 0x7F for index in range(4))
    return OrderedSet(
        kind=kind,
        sequence=(word >> 50) & 0xFFF,
        group=(word >> 49) & 1,
        counts=counts,
        epoch=(word >> 8) & 0xF,
        echo=(word >> 12) & 0xF,
        echo_valid=bool((word >> 16) & 1),
        done=bool((word >> 17) & 1),
    )


def sequence_distance(later: int, earlier: int) -> int:
    return (later - earlier) % SEQUENCE_MODULO


# statistics and registers

COUNTER_NAMES = (
    "REPLAY_COUNT",
    "ERR_FRAME_CRC",
    "ERR_SEQUENCE",
    "ERR_ORDERED_SET",
    "ERR_CREDIT",
    "INIT_DROPS",
    "QUEUE_FULL_DROPS",
)


class Statistics:
    def __init__(self):
        self.values = dict.fromkeys(COUNTER_NAMES, 0)

    def add(self, name: str, amount: int = 1):
        self.values[name] = min(self.values[name] + amount, COUNTER_MAX)

    def clear(self):
        for name in self.values:
            self.values[name] = 0

    def __getitem__(self, name):
        return self.values[name]


REGISTER_ADDRESSES = {
    "ID": 0x000,
    "CONFIG": 0x004,
    "CTRL": 0x008,
    "STATUS": 0x00C,
    "REPLAY_TIMEOUT": 0x010,
    "NAK_REPEAT": 0x014,
    "INIT_QUIET": 0x018,
    "INIT_REPEAT": 0x01C,
    "REPLAY_COUNT": 0x020,
    "NAK_REPLAY_MAX": 0x024,
    "NAK_REPLAY_SEQ": 0x028,
    "ERR_FRAME_CRC": 0x02C,
    "ERR_SEQUENCE": 0x030,
    "ERR_ORDERED_SET": 0x034,
    "ERR_CREDIT": 0x038,
    "INIT_DROPS": 0x03C,
    "QUEUE_FULL_DROPS": 0x040,
}

CONTROL_WIDTHS = {
    "REPLAY_TIMEOUT": 16,
    "NAK_REPEAT": 16,
    "INIT_QUIET": 8,
    "INIT_REPEAT": 16,
}

CONTROL_RESET = {
    "REPLAY_TIMEOUT": 1024,
    "NAK_REPEAT": 512,
    "INIT_QUIET": 32,
    "INIT_REPEAT": 1024,
}

OKAY = 0
SLVERR = 2


# transmitter

class Transmitter:
    def __init__(self, num_vc: int = 8):
        self.num_vc = num_vc
        self.shared = QUEUE_SLOTS - num_vc
        self.flush()

    def flush(self) -> int:
        """Clears the protocol state and returns the gearbox frames dropped."""
        dropped = len(getattr(self, "gearbox", ()))
        self.gearbox = deque()
        self.base = 0
        self.next = 0
        self.replay_buffer = {}
        self.replay_queue = deque()
        self.replay_from = None
        self.used = [0] * self.num_vc
        self.last_seen = [0] * self.num_vc
        return dropped

    # credit

    def shared_used(self) -> int:
        return sum(max(count - 1, 0) for count in self.used)

    def has_credit(self, vc: int) -> bool:
        return self.used[vc] == 0 or self.shared_used() < self.shared

    def can_admit(self, vc: int) -> bool:
        return self.has_credit(vc) and len(self.gearbox) < GEARBOX_FRAMES

    def admit(self, vc: int, data: int) -> bool:
        if not self.can_admit(vc):
            return False
        self.used[vc] += 1
        self.gearbox.append((vc, data))
        return True

    def credit_return(self, group: int, counts) -> list:
        if group == 1 and self.num_vc <= 4:
            return []
        returned = []
        for index, count in enumerate(counts):
            vc = 4 * group + index
            if vc >= self.num_vc:
                break
            amount = (count - self.last_seen[vc]) % COUNT_MODULO
            if amount > self.used[vc]:
                raise ProtocolError(f"VC {vc} returned {amount} credits with {self.used[vc]} used")
            self.used[vc] -= amount
            self.last_seen[vc] = count
            returned.append(amount)
        return returned

    # window

    def outstanding(self) -> int:
        return sequence_distance(self.next, self.base)

    def window_room(self) -> bool:
        return self.outstanding() < WINDOW_FRAMES

    def launch(self):
        """Launches the oldest admitted frame as (vc, sequence, data), or None."""
        if not self.gearbox or not self.window_room() or self.replay_queue:
            return None
        vc, data = self.gearbox.popleft()
        sequence = self.next
        self.replay_buffer[sequence % WINDOW_FRAMES] = (vc, sequence, data)
        self.next = (self.next + 1) % SEQUENCE_MODULO
        return vc, sequence, data

    def next_replay(self):
        if not self.replay_queue:
            return None
        sequence = self.replay_queue.popleft()
        self.replay_from = None
        return self.replay_buffer[sequence % WINDOW_FRAMES]

    def acknowledge(self, sequence: int) -> bool:
        if sequence_distance(sequence, self.base) < self.outstanding():
            self.base = (sequence + 1) % SEQUENCE_MODULO
            while self.replay_queue and sequence_distance(self.replay_queue[0], self.base) >= self.outstanding():
                self.replay_queue.popleft()
            if not self.replay_queue:
                self.replay_from = None
            return True
        return False

    def negative_acknowledge(self, sequence: int):
        """Returns None for a stale NAK, else whether a replay started."""
        if sequence_distance(sequence, self.base) > self.outstanding():
            return None
        self.base = sequence
        if sequence == self.next:
            self.replay_queue.clear()
            self.replay_from = None
            return False
        if sequence == self.replay_from:
            return False
        self._start_replay(sequence)
        return True

    def replay_timeout(self) -> bool:
        if self.base == self.next or self.replay_from is not None:
            return False
        self._start_replay(self.base)
        return True

    # A replay waits from its start until its first frame is sent. Meanwhile the timer is held and a NAK
    # for the frame it starts from is ignored, because a restart would withhold that frame again.
    def _start_replay(self, start: int):
        self.replay_from = start
        self.replay_queue = deque(
            (start + offset) % SEQUENCE_MODULO
            for offset in range(sequence_distance(self.next, start))
        )


# receiver

RX_ACCEPT = 0
RX_DUPLICATE = 1
RX_SEQUENCE_ERROR = 2
RX_DROPPED_WAITING = 3
RX_BAD_FRAME = 4
RX_CREDIT_ERROR = 5
RX_QUEUE_FULL = 6
RX_INIT_DROP = 7

OUTCOME_NAMES = {
    RX_ACCEPT: "accept",
    RX_DUPLICATE: "duplicate",
    RX_SEQUENCE_ERROR: "sequence error",
    RX_DROPPED_WAITING: "dropped while waiting",
    RX_BAD_FRAME: "bad frame",
    RX_CREDIT_ERROR: "credit error",
    RX_QUEUE_FULL: "queue full",
    RX_INIT_DROP: "init drop",
}


@dataclass
class FrameInFlight:
    slot: object
    running: bool


class Receiver:
    def __init__(self, num_vc: int = 8, statistics: Statistics = None):
        self.num_vc = num_vc
        self.shared = QUEUE_SLOTS - num_vc
        self.statistics = statistics if statistics is not None else Statistics()
        self.free = deque(range(QUEUE_SLOTS))
        self.slot_data = [None] * QUEUE_SLOTS
        self.queues = [deque() for _ in range(num_vc)]
        self.running = True
        self.flush()

    def flush(self) -> int:
        """Clears the protocol state and returns the queued frames dropped."""
        dropped = 0
        for queue in self.queues:
            while queue:
                self.free.append(queue.popleft())
                dropped += 1
        self.expected = 0
        self.waiting = False
        self.delivered = [0] * self.num_vc
        self.ack_pending = False
        self.nak_pending = False
        self.last_sent = [None, None]
        self.last_group = 1
        return dropped

    # occupancy and credit

    def occupancy(self, vc: int) -> int:
        return len(self.queues[vc])

    def shared_occupancy(self) -> int:
        return sum(max(len(queue) - 1, 0) for queue in self.queues)

    def has_credit(self, vc: int) -> bool:
        return not (self.occupancy(vc) >= 1 and self.shared_occupancy() >= self.shared)

    def queued(self) -> int:
        return sum(len(queue) for queue in self.queues)

    # frames

    def begin_frame(self, data: int = 0) -> FrameInFlight:
        """Beat 0 is written: the frame takes the free-list head if there is one."""
        slot = self.free.popleft() if self.free else None
        if slot is not None:
            self.slot_data[slot] = data
        return FrameInFlight(slot, self.running)

    def _release(self, flight: FrameInFlight):
        if flight.slot is not None:
            self.slot_data[flight.slot] = None
            self.free.append(flight.slot)

    def _reject(self, counter: str):
        if counter:
            self.statistics.add(counter)
        if not self.waiting:
            self.waiting = True
            self.nak_pending = True

    def finish_frame(self, flight: FrameInFlight, frame: ReceivedFrame) -> int:
        """Verdict at the last beat, returns one of the RX_ outcomes."""
        if not flight.running or not self.running:
            self._release(flight)
            self.statistics.add("INIT_DROPS")
            return RX_INIT_DROP

        if not frame.good:
            self._release(flight)
            self._reject("ERR_FRAME_CRC")
            return RX_BAD_FRAME

        if frame.sequence == self.expected:
            if flight.slot is None:
                self._reject("QUEUE_FULL_DROPS")
                return RX_QUEUE_FULL
            if not self.has_credit(frame.vc):
                self._release(flight)
                self._reject("ERR_CREDIT")
                return RX_CREDIT_ERROR
            self.slot_data[flight.slot] = (frame.vc, frame.sequence, frame.data)
            self.queues[frame.vc].append(flight.slot)
            self.expected = (self.expected + 1) % SEQUENCE_MODULO
            self.ack_pending = True
            # a NAK not yet sent is dropped, since it would now name the next frame
            self.waiting = False
            self.nak_pending = False
            return RX_ACCEPT

        self._release(flight)
        behind = sequence_distance(self.expected, frame.sequence)
        if 1 <= behind <= 2047:
            self.ack_pending = True
            return RX_DUPLICATE
        if self.waiting:
            return RX_DROPPED_WAITING
        self._reject("ERR_SEQUENCE")
        return RX_SEQUENCE_ERROR

    def receive(self, frame: ReceivedFrame) -> int:
        return self.finish_frame(self.begin_frame(frame.data), frame)

    def receive_beats(self, beats) -> int:
        return self.receive(decode_frame(beats))

    # delivery

    def deliverable(self) -> list:
        return [vc for vc in range(self.num_vc) if self.queues[vc]]

    def deliver(self, vc: int):
        """The router takes the oldest queued frame of the VC: (vc, sequence, data)."""
        slot = self.queues[vc].popleft()
        frame = self.slot_data[slot]
        self.slot_data[slot] = None
        self.free.append(slot)
        self.delivered[vc] = (self.delivered[vc] + 1) % COUNT_MODULO
        return frame

    def deliver_all(self) -> list:
        frames = []
        while self.deliverable():
            for vc in self.deliverable():
                frames.append(self.deliver(vc))
        return frames

    # ordered-set builder, without init

    def group_counts(self, group: int) -> tuple:
        counts = [0, 0, 0, 0]
        for index in range(4):
            vc = 4 * group + index
            if vc < self.num_vc:
                counts[index] = self.delivered[vc]
        return tuple(counts)

    def groups(self) -> int:
        return 1 if self.num_vc <= 4 else 2

    def group_pending(self, group: int) -> bool:
        counts = self.group_counts(group)
        last = self.last_sent[group]
        return counts != (last if last is not None else (0, 0, 0, 0))

    def nak_repeat_timeout(self):
        if self.waiting:
            self.nak_pending = True

    def pending(self) -> bool:
        return (self.nak_pending or self.ack_pending
                or any(self.group_pending(group) for group in range(self.groups())))

    def _choose_group(self) -> int:
        candidates = [group for group in range(self.groups()) if self.group_pending(group)]
        if len(candidates) == 1:
            return candidates[0]
        if self.groups() == 1:
            return 0
        return 1 - self.last_group

    def build_ordered_set(self):
        """Next ACK or NAK to send, or None when nothing is pending."""
        if not self.pending():
            return None
        group = self._choose_group()
        counts = self.group_counts(group)
        if self.nak_pending:
            kind = NAK
            sequence = self.expected
            self.nak_pending = False
        else:
            kind = ACK
            sequence = (self.expected - 1) % SEQUENCE_MODULO
            self.ack_pending = False
        self.last_sent[group] = counts
        self.last_group = group
        return OrderedSet(kind=kind, sequence=sequence, group=group, counts=counts)


# one side of the link

class Port:
    """Transmitter, receiver, link initialization and statistics of one side."""

    def __init__(self, num_vc: int = 8):
        self.num_vc = num_vc
        self.statistics = Statistics()
        self.transmitter = Transmitter(num_vc)
        self.receiver = Receiver(num_vc, self.statistics)
        self.epoch = 0
        self.partner_epoch = 0
        self.partner_valid = False
        self.init_pending = False
        self.done_pending = False
        self.enter_init(first=True)

    @property
    def running(self) -> bool:
        return self.mode == "RUN"

    # link initialization

    def enter_init(self, first: bool = False):
        if not first:
            self.epoch = (self.epoch + 1) % 16
        self.mode = "INIT"
        self.statistics.add("INIT_DROPS", self.transmitter.flush())
        self.statistics.add("INIT_DROPS", self.receiver.flush())
        self.receiver.running = False
        self.partner_valid = False
        self.done_pending = False
        self.init_pending = True

    def reinit(self):
        self.enter_init()

    def init_repeat_timeout(self):
        if self.mode == "INIT":
            self.init_pending = True

    def _enter_run(self):
        self.mode = "RUN"
        self.receiver.running = True

    def _receive_init(self, ordered_set: OrderedSet):
        epoch = ordered_set.epoch
        if self.mode == "INIT":
            self.partner_epoch = epoch
            self.partner_valid = True
            if ordered_set.echo_valid and ordered_set.echo == self.epoch:
                self._enter_run()
                self.init_pending = False
                if not ordered_set.done:
                    self.done_pending = True
            else:
                self.init_pending = True
            return
        restarted = (not ordered_set.echo_valid
                     or epoch != self.partner_epoch
                     or ordered_set.echo != self.epoch)
        if restarted:
            self.enter_init()
            self.partner_epoch = epoch
            self.partner_valid = True
        elif not ordered_set.done:
            self.done_pending = True

    # ordered sets

    def receive_ordered_set(self, word: int):
        ordered_set = decode_ordered_set(word)
        if ordered_set is None:
            self.statistics.add("ERR_ORDERED_SET")
            return None
        if ordered_set.kind == INIT:
            self._receive_init(ordered_set)
            return ordered_set
        if self.mode != "RUN":
            return ordered_set
        self.transmitter.credit_return(ordered_set.group, ordered_set.counts)
        if ordered_set.kind == ACK:
            self.transmitter.acknowledge(ordered_set.sequence)
        else:
            if self.transmitter.negative_acknowledge(ordered_set.sequence):
                self.statistics.add("REPLAY_COUNT")
        return ordered_set

    def replay_timeout(self):
        if self.mode == "RUN" and self.transmitter.replay_timeout():
            self.statistics.add("REPLAY_COUNT")

    def build_ordered_set(self):
        """Next ordered set to send: INIT, then NAK, ACK and credit returns."""
        if self.init_pending or self.done_pending:
            done = self.done_pending
            self.init_pending = False
            self.done_pending = False
            return OrderedSet(kind=INIT, epoch=self.epoch, echo=self.partner_epoch if self.partner_valid else 0,
                              echo_valid=self.partner_valid, done=done)
        if self.mode != "RUN":
            return None
        return self.receiver.build_ordered_set()

    # frames

    def admit(self, vc: int, data: int) -> bool:
        return self.transmitter.admit(vc, data)

    def next_frame(self):
        """Beats of the next frame to send (replay first), or None."""
        if self.mode != "RUN":
            return None
        frame = self.transmitter.next_replay()
        if frame is None:
            frame = self.transmitter.launch()
        if frame is None:
            return None
        vc, sequence, data = frame
        return encode_frame(vc, sequence, data)

    def receive_frame(self, beats) -> int:
        return self.receiver.receive_beats(beats)

    # statistics clear and status

    def stats_clear(self):
        self.statistics.clear()

    def status(self) -> int:
        return (int(self.running)
                | int(self.receiver.waiting) << 1
                | int(bool(self.transmitter.replay_queue)) << 2)


class Registers:
    """Register map of the configuration slave, backed by a port."""

    def __init__(self, port: Port):
        self.port = port
        self.control = dict(CONTROL_RESET)
        self.nak_replay_max = 0
        self.nak_replay_sequence = 0

    def reset(self):
        self.control = dict(CONTROL_RESET)

    def read(self, address: int):
        address &= 0xFFC
        names = {value: key for key, value in REGISTER_ADDRESSES.items()}
        name = names.get(address)
        if name == "ID":
            return 0x4C4C5201, OKAY
        if name == "CONFIG":
            return self.port.num_vc & 0xF, OKAY
        if name == "CTRL":
            return 0, OKAY
        if name == "STATUS":
            return self.port.status(), OKAY
        if name in self.control:
            return self.control[name], OKAY
        if name == "NAK_REPLAY_MAX":
            return self.nak_replay_max, OKAY
        if name == "NAK_REPLAY_SEQ":
            return self.nak_replay_sequence, OKAY
        if name in COUNTER_NAMES:
            return self.port.statistics[name], OKAY
        # starved and idle counts are cycle counts and read 0 here
        if 0x100 <= address < 0x100 + 8 * self.port.num_vc:
            return 0, OKAY
        return 0, SLVERR

    def write(self, address: int, data: int, strobe: int = 0xF) -> int:
        address &= 0xFFC
        names = {value: key for key, value in REGISTER_ADDRESSES.items()}
        name = names.get(address)
        mask = 0
        for lane in range(4):
            if strobe >> lane & 1:
                mask |= 0xFF << (8 * lane)
        if name == "CTRL":
            value = data & mask
            if value & 1:
                self.port.reinit()
            if value & 2:
                self.port.stats_clear()
            return OKAY
        if name in self.control:
            width_mask = (1 << CONTROL_WIDTHS[name]) - 1
            merged = (self.control[name] & ~mask) | (data & mask)
            self.control[name] = merged & width_mask
            return OKAY
        return SLVERR


def connect(first: Port, second: Port, rounds: int = 8):
    """Exchanges ordered sets until neither side has one to send."""
    for _ in range(rounds):
        sent = False
        for source, sink in ((first, second), (second, first)):
            ordered_set = source.build_ordered_set()
            if ordered_set is not None:
                sink.receive_ordered_set(ordered_set.encode())
                sent = True
        if not sent:
            return
    raise ProtocolError("ordered sets did not settle")
