import random
import shutil
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

import gen_vectors  # noqa: E402
import llr_model as model  # noqa: E402

VECTORS = ROOT / "tests" / "cases" / "vectors"


def good_frame(vc, sequence, data=0):
    return model.ReceivedFrame(True, vc, sequence, data)


def bad_frame(vc=0, sequence=0):
    return model.ReceivedFrame(False, vc, sequence, 0)


# crc

def test_crc32_check_value():
    assert model.crc32(b"123456789") == 0xFC891918


def test_crc8_check_value():
    assert model.crc8(b"123456789") ^ 0x55 == 0xF4
    assert model.crc8(b"123456789") == 0xA1


def bitwise_crc32(bits):
    value = 0xFFFFFFFF
    for bit in bits:
        feedback = ((value >> 31) & 1) ^ bit
        value = (value << 1) & 0xFFFFFFFF
        if feedback:
            value ^= 0x04C11DB7
    return value ^ 0xFFFFFFFF


def test_frame_crc_bit_order():
    rng = random.Random(1)
    for _ in range(8):
        vc = rng.randrange(8)
        sequence = rng.randrange(4096)
        data = rng.getrandbits(1024)
        header = (vc << 12) | sequence
        bits = [(header >> position) & 1 for position in range(15, -1, -1)]
        bits += [(data >> position) & 1 for position in range(511, -1, -1)]
        bits += [(data >> position) & 1 for position in range(1023, 511, -1)]
        assert model.frame_crc(vc, sequence, data) == bitwise_crc32(bits)


def test_frame_encoding():
    data = random.Random(2).getrandbits(1024)
    beats = model.encode_frame(6, 0xABC, data)
    assert [beat.last for beat in beats] == [False, True]
    assert beats[0].data == data & model.BEAT_MASK
    assert beats[1].data == data >> 512
    assert beats[0].user == (6 << 44) | (0xABC << 32)
    assert beats[1].user >> 32 == (6 << 12) | 0xABC
    assert beats[1].user & 0xFFFFFFFF == model.frame_crc(6, 0xABC, data)
    frame = model.decode_frame(beats)
    assert frame.good and frame.vc == 6 and frame.sequence == 0xABC and frame.data == data


def test_frame_defects_detected():
    data = random.Random(3).getrandbits(1024)
    beats = model.encode_frame(1, 7, data)
    flipped = [model.Beat(beats[0].data ^ 4, beats[0].user, False), beats[1]]
    assert not model.decode_frame(flipped).good
    other_sequence = [beats[0], model.Beat(beats[1].data, beats[1].user ^ (1 << 32), True)]
    assert not model.decode_frame(other_sequence).good
    assert not model.decode_frame([model.Beat(beats[0].data, beats[1].user, True)]).good
    three = [beats[0], model.Beat(beats[1].data, beats[1].user, False), beats[1]]
    assert not model.decode_frame(three).good
    reserved = [model.Beat(beats[0].data, beats[0].user | 1 << 47, False),
                model.Beat(beats[1].data, beats[1].user | 1 << 47, True)]
    assert model.decode_frame(reserved).good


# ordered sets

def test_ordered_set_fields():
    ordered_set = model.OrderedSet(kind=model.NAK, sequence=0xABC, group=1, counts=(1, 2, 3, 127))
    word = ordered_set.encode()
    assert word >> 62 == model.NAK
    assert (word >> 50) & 0xFFF == 0xABC
    assert (word >> 49) & 1 == 1
    assert (word >> 21) & 0x7F == 1
    assert (word >> 42) & 0x7F == 127
    assert (word >> 8) & 0x1FFF == 0
    assert word & 0xFF == model.crc8((word >> 8).to_bytes(7, "big"))
    assert model.decode_ordered_set(word) == ordered_set


def test_init_fields():
    ordered_set = model.OrderedSet(kind=model.INIT, epoch=9, echo=4, echo_valid=True, done=True)
    word = ordered_set.encode()
    assert (word >> 8) & 0x1FFF == 9 | 4 << 4 | 1 << 8 | 1 << 9
    assert (word >> 21) == model.INIT << 41
    assert model.decode_ordered_set(word) == ordered_set


def test_ordered_set_discards():
    word = model.OrderedSet(kind=model.ACK, sequence=5).encode()
    for position in range(64):
        assert model.decode_ordered_set(word ^ (1 << position)) is None
    reserved = 3 << 62
    reserved |= model.ordered_set_crc(reserved)
    assert model.decode_ordered_set(reserved) is None
    port = running_pair()[0]
    port.receive_ordered_set(reserved)
    port.receive_ordered_set(word ^ 1)
    assert port.statistics["ERR_ORDERED_SET"] == 2


# receiver

def test_receiver_in_order_and_duplicates():
    receiver = model.Receiver()
    for sequence in range(3):
        assert receiver.receive(good_frame(0, sequence)) == model.RX_ACCEPT
    assert receiver.expected == 3
    assert receiver.receive(good_frame(0, 2)) == model.RX_DUPLICATE
    assert receiver.receive(good_frame(0, 3 - 2047)) == model.RX_DUPLICATE
    assert receiver.receive(good_frame(0, 3 + 2048)) == model.RX_SEQUENCE_ERROR
    assert receiver.statistics["ERR_SEQUENCE"] == 1
    assert receiver.queued() == 3


def test_receiver_nak_once_while_waiting():
    receiver = model.Receiver()
    receiver.receive(good_frame(0, 0))
    assert receiver.receive(bad_frame()) == model.RX_BAD_FRAME
    assert receiver.waiting
    assert receiver.build_ordered_set().kind == model.NAK
    assert receiver.receive(good_frame(0, 2)) == model.RX_DROPPED_WAITING
    assert receiver.receive(bad_frame()) == model.RX_BAD_FRAME
    assert not receiver.nak_pending
    assert receiver.statistics["ERR_FRAME_CRC"] == 2
    assert receiver.statistics["ERR_SEQUENCE"] == 0
    receiver.nak_repeat_timeout()
    repeated = receiver.build_ordered_set()
    assert (repeated.kind, repeated.sequence) == (model.NAK, 1)
    assert receiver.receive(good_frame(0, 1)) == model.RX_ACCEPT
    assert not receiver.waiting
    ack = receiver.build_ordered_set()
    assert (ack.kind, ack.sequence) == (model.ACK, 1)


def test_receiver_drops_nak_when_wait_ends():
    receiver = model.Receiver()
    receiver.receive(good_frame(0, 0))
    receiver.receive(bad_frame())
    assert receiver.build_ordered_set().sequence == 1
    receiver.nak_repeat_timeout()
    assert receiver.receive(good_frame(0, 1)) == model.RX_ACCEPT
    ack = receiver.build_ordered_set()
    assert (ack.kind, ack.sequence) == (model.ACK, 1)
    assert receiver.build_ordered_set() is None


def test_receiver_credit_check():
    receiver = model.Receiver(num_vc=8)
    for sequence in range(121):
        assert receiver.receive(good_frame(0, sequence)) == model.RX_ACCEPT
    assert receiver.shared_occupancy() == 120
    assert receiver.receive(good_frame(0, 121)) == model.RX_CREDIT_ERROR
    assert receiver.receive(good_frame(1, 121)) == model.RX_ACCEPT
    assert receiver.receive(good_frame(1, 122)) == model.RX_CREDIT_ERROR
    receiver.deliver(0)
    assert receiver.receive(good_frame(1, 122)) == model.RX_ACCEPT
    assert receiver.statistics["ERR_CREDIT"] == 2


def test_receiver_no_free_slot():
    receiver = model.Receiver(num_vc=8)
    sequence = 0
    for vc in range(8):
        for _ in range(16):
            assert receiver.receive(good_frame(vc, sequence)) == model.RX_ACCEPT
            sequence += 1
    assert receiver.queued() == 128
    assert receiver.receive(good_frame(0, sequence)) == model.RX_QUEUE_FULL
    assert receiver.receive(good_frame(0, sequence - 1)) == model.RX_DUPLICATE
    assert receiver.statistics["QUEUE_FULL_DROPS"] == 1
    assert len(receiver.free) == 0


def test_duplicate_holding_last_slot():
    receiver = model.Receiver(num_vc=8)
    for sequence in range(127):
        receiver.receive(good_frame(sequence % 8, sequence))
    assert len(receiver.free) == 1
    duplicate = receiver.begin_frame()
    behind = receiver.begin_frame()
    assert behind.slot is None
    assert receiver.finish_frame(duplicate, good_frame(3, 100)) == model.RX_DUPLICATE
    assert receiver.finish_frame(behind, good_frame(7, 127)) == model.RX_QUEUE_FULL
    assert receiver.waiting
    assert receiver.build_ordered_set().sequence == 127
    assert receiver.receive(good_frame(7, 127)) == model.RX_ACCEPT


def test_delivery_order_and_counts():
    receiver = model.Receiver(num_vc=8)
    for sequence in range(200):
        receiver.receive(good_frame(2, sequence, data=sequence))
        if receiver.queued() > 100:
            receiver.deliver(2)
    frames = [receiver.deliver(2)[2] for _ in range(receiver.queued())]
    assert frames == list(range(200 - len(frames), 200))
    assert receiver.delivered[2] == 200 % 128


def test_credit_groups_alternate():
    receiver = model.Receiver(num_vc=8)
    receiver.receive(good_frame(1, 0))
    receiver.receive(good_frame(6, 1))
    receiver.deliver_all()
    first = receiver.build_ordered_set()
    second = receiver.build_ordered_set()
    assert {first.group, second.group} == {0, 1}
    assert first.kind == model.ACK and first.sequence == 1
    assert receiver.build_ordered_set() is None
    small = model.Receiver(num_vc=4)
    small.receive(good_frame(3, 0))
    small.deliver_all()
    assert small.build_ordered_set().group == 0
    assert small.build_ordered_set() is None


# transmitter

def test_transmitter_window_and_acks():
    transmitter = model.Transmitter()
    for index in range(130):
        transmitter.gearbox.append((0, index))
    launched = []
    while True:
        frame = transmitter.launch()
        if frame is None:
            break
        launched.append(frame[1])
    assert launched == list(range(128))
    assert not transmitter.acknowledge(200)
    assert transmitter.acknowledge(9)
    assert transmitter.base == 10
    assert not transmitter.acknowledge(9)
    assert transmitter.launch()[1] == 128


def test_transmitter_nak_replay():
    transmitter = model.Transmitter()
    for index in range(6):
        transmitter.gearbox.append((index % 2, index))
        transmitter.launch()
    assert transmitter.negative_acknowledge(2) is True
    assert transmitter.base == 2
    assert transmitter.next_replay()[1] == 2
    assert transmitter.negative_acknowledge(3) is True
    assert [transmitter.next_replay()[1] for _ in range(3)] == [3, 4, 5]
    assert transmitter.next_replay() is None
    assert transmitter.negative_acknowledge(1) is None
    assert transmitter.negative_acknowledge(6) is False
    assert transmitter.base == transmitter.next
    assert transmitter.replay_timeout() is False


def test_waiting_replay_left_alone():
    port = running_pair()[0]
    transmitter = port.transmitter
    for index in range(4):
        transmitter.gearbox.append((0, index))
        transmitter.launch()
    nak = model.OrderedSet(kind=model.NAK, sequence=1).encode()
    port.receive_ordered_set(nak)
    assert list(transmitter.replay_queue) == [1, 2, 3]
    port.receive_ordered_set(nak)
    port.replay_timeout()
    assert port.statistics["REPLAY_COUNT"] == 1
    assert transmitter.negative_acknowledge(1) is False
    assert transmitter.replay_timeout() is False
    assert list(transmitter.replay_queue) == [1, 2, 3]
    assert transmitter.negative_acknowledge(2) is True
    assert list(transmitter.replay_queue) == [2, 3]
    assert transmitter.negative_acknowledge(2) is False
    assert transmitter.next_replay()[1] == 2
    assert transmitter.negative_acknowledge(2) is True
    assert transmitter.next_replay()[1] == 2
    assert transmitter.replay_timeout() is True
    assert list(transmitter.replay_queue) == [2, 3]
    assert transmitter.acknowledge(3)
    assert transmitter.next_replay() is None
    assert transmitter.replay_timeout() is False


def test_transmitter_credit():
    transmitter = model.Transmitter(num_vc=8)
    for index in range(121):
        transmitter.used[0] += 1
    assert transmitter.shared_used() == 120
    assert not transmitter.has_credit(0)
    assert transmitter.has_credit(1)
    transmitter.credit_return(0, (5, 0, 0, 0))
    assert transmitter.used[0] == 116
    transmitter.credit_return(0, (5, 0, 0, 0))
    assert transmitter.used[0] == 116
    transmitter.used[4] = 3
    transmitter.last_seen[4] = 126
    transmitter.credit_return(1, (1, 0, 0, 0))
    assert transmitter.used[4] == 0
    with pytest.raises(model.ProtocolError):
        transmitter.credit_return(1, (2, 0, 0, 0))
    small = model.Transmitter(num_vc=4)
    small.used[0] = 1
    assert small.credit_return(1, (1, 1, 1, 1)) == []


def test_admission_counts_gearbox():
    transmitter = model.Transmitter()
    assert transmitter.admit(0, 1)
    assert transmitter.admit(1, 2)
    assert not transmitter.admit(2, 3)
    transmitter.launch()
    assert transmitter.admit(2, 3)


# link initialization

def running_pair(num_vc=8):
    first = model.Port(num_vc)
    second = model.Port(num_vc)
    model.connect(first, second)
    assert first.running and second.running
    return first, second


def test_init_handshake_from_reset():
    first, second = running_pair()
    assert first.epoch == 0 and second.epoch == 0
    assert first.partner_valid and second.partner_valid


def test_init_one_side_first():
    first = model.Port()
    second = model.Port()
    second.init_pending = False
    word = first.build_ordered_set().encode()
    second.receive_ordered_set(word)
    reply = second.build_ordered_set()
    assert reply.kind == model.INIT and reply.echo_valid and reply.echo == 0 and not reply.done
    first.receive_ordered_set(reply.encode())
    assert first.running
    done = first.build_ordered_set()
    assert done.done
    second.receive_ordered_set(done.encode())
    assert second.running
    assert second.build_ordered_set() is None


def test_reinit_from_either_end():
    first, second = running_pair()
    first.admit(0, 5)
    assert first.receive_frame(model.encode_frame(0, 0, 1)) == model.RX_ACCEPT
    first.reinit()
    assert first.epoch == 1 and not first.running
    assert first.statistics["INIT_DROPS"] == 2
    assert first.receiver.queued() == 0 and first.receiver.expected == 0
    model.connect(first, second)
    assert first.running and second.running
    assert second.epoch == 1 and second.partner_epoch == 1 and first.partner_epoch == 1
    second.reinit()
    second.reinit()
    model.connect(first, second)
    assert first.running and second.running
    assert second.epoch == 3 and first.epoch == 2


def test_missed_done_is_resent():
    first = model.Port()
    second = model.Port()
    second.receive_ordered_set(first.build_ordered_set().encode())
    first.receive_ordered_set(second.build_ordered_set().encode())
    first.build_ordered_set()
    assert first.running and not second.running
    second.init_repeat_timeout()
    first.receive_ordered_set(second.build_ordered_set().encode())
    assert first.running
    again = first.build_ordered_set()
    assert again.kind == model.INIT and again.done
    second.receive_ordered_set(again.encode())
    assert second.running


def test_init_mode_drops_and_ignores():
    first, second = running_pair()
    second.reinit()
    outcome = second.receive_frame(model.encode_frame(0, 0, 0))
    assert outcome == model.RX_INIT_DROP
    assert second.statistics["INIT_DROPS"] == 1
    nak = model.OrderedSet(kind=model.NAK, sequence=0, counts=(1, 0, 0, 0)).encode()
    second.receive_ordered_set(nak)
    assert second.statistics["REPLAY_COUNT"] == 0
    assert second.transmitter.used == [0] * 8


def test_frame_started_before_run_is_dropped():
    receiver = model.Receiver()
    receiver.running = False
    flight = receiver.begin_frame()
    receiver.running = True
    assert receiver.finish_frame(flight, good_frame(0, 0)) == model.RX_INIT_DROP
    assert receiver.expected == 0


# end to end

def run_link(seed, frames_per_vc=60, frame_loss=0.05, set_loss=0.1, stall_ready=0.3):
    rng = random.Random(seed)
    sender, receiver = running_pair()
    pending = {vc: list(range(frames_per_vc)) for vc in range(8)}
    delivered = {vc: [] for vc in range(8)}
    quiet = 0
    for _ in range(100000):
        progress = False
        vc = rng.randrange(8)
        if pending[vc] and sender.admit(vc, (vc << 16) | pending[vc][0]):
            pending[vc].pop(0)
            progress = True
        for _ in range(2):
            beats = sender.next_frame()
            if beats is None:
                continue
            progress = True
            if rng.random() < frame_loss:
                beats = [model.Beat(beats[0].data ^ 1, beats[0].user, False), beats[1]]
            receiver.receive_frame(beats)
        for vc in receiver.receiver.deliverable():
            if rng.random() > stall_ready:
                data = receiver.receiver.deliver(vc)[2]
                delivered[vc].append(data & 0xFFFF)
                progress = True
        ordered_set = receiver.build_ordered_set()
        if ordered_set is not None:
            progress = True
            if rng.random() >= set_loss:
                sender.receive_ordered_set(ordered_set.encode())
        quiet = 0 if progress else quiet + 1
        if quiet > 3:
            sender.replay_timeout()
            receiver.receiver.nak_repeat_timeout()
            quiet = 0
        done = not any(pending.values()) and not sender.transmitter.gearbox
        if done and sender.transmitter.base == sender.transmitter.next and not receiver.receiver.queued():
            if not receiver.receiver.pending():
                break
    return sender, receiver, delivered


@pytest.mark.parametrize("seed", range(6))
def test_link_delivers_every_frame_once_in_order(seed):
    sender, receiver, delivered = run_link(seed)
    for vc in range(8):
        assert delivered[vc] == list(range(60))
    assert receiver.statistics["ERR_CREDIT"] == 0
    assert receiver.statistics["QUEUE_FULL_DROPS"] == 0


def test_link_returns_every_credit_when_last_set_arrives():
    sender, receiver, delivered = run_link(11, set_loss=0.0)
    assert sender.transmitter.used == [0] * 8
    assert sender.statistics["REPLAY_COUNT"] >= 1


# statistics and registers

def test_counters_saturate_and_clear():
    statistics = model.Statistics()
    statistics.values["ERR_CREDIT"] = model.COUNTER_MAX - 1
    statistics.add("ERR_CREDIT")
    statistics.add("ERR_CREDIT")
    assert statistics["ERR_CREDIT"] == 0xFFFFFFFF
    statistics.add("INIT_DROPS", 5)
    statistics.clear()
    assert all(value == 0 for value in statistics.values.values())


def test_registers():
    port = running_pair()[0]
    registers = model.Registers(port)
    assert registers.read(0x000) == (0x4C4C5201, model.OKAY)
    assert registers.read(0x004) == (8, model.OKAY)
    assert registers.read(0x00C) == (1, model.OKAY)
    assert registers.read(0x010) == (1024, model.OKAY)
    assert registers.read(0x014) == (512, model.OKAY)
    assert registers.read(0x018) == (32, model.OKAY)
    assert registers.read(0x01C) == (1024, model.OKAY)
    assert registers.read(0x044) == (0, model.SLVERR)
    assert registers.read(0x13C)[1] == model.OKAY
    assert registers.read(0x140) == (0, model.SLVERR)
    assert registers.write(0x000, 1) == model.SLVERR
    assert registers.write(0x010, 0xFFFF_1234, strobe=0x1) == model.OKAY
    assert registers.read(0x010)[0] == 0x0434
    assert registers.write(0x013, 0x0000_5600, strobe=0x2) == model.OKAY
    assert registers.read(0x010)[0] == 0x5634
    port.statistics.add("ERR_SEQUENCE", 3)
    assert registers.read(0x030)[0] == 3
    registers.write(0x008, 2)
    assert registers.read(0x030)[0] == 0
    assert registers.read(0x008)[0] == 0
    registers.write(0x008, 1)
    assert port.epoch == 1 and registers.read(0x00C)[0] == 0


# vector files

def parse_hex(name):
    lines = (VECTORS / name).read_text().splitlines()
    assert lines[0] == gen_vectors.BANNER
    return [int(line, 16) for line in lines if line and not line.startswith("//")]


def test_vectors_are_current():
    result = subprocess.run([sys.executable, str(ROOT / "model" / "gen_vectors.py"), "--check"],
                            capture_output=True, text=True)
    assert result.returncode == 0, result.stdout + result.stderr


def test_vector_check_fails_on_modified_file(tmp_path):
    copy = tmp_path / "vectors"
    shutil.copytree(VECTORS, copy)
    path = copy / "crc8.hex"
    lines = path.read_text().splitlines()
    last = lines[-1]
    lines[-1] = last[:-1] + ("0" if last[-1] != "0" else "1")
    path.write_text("\n".join(lines) + "\n")
    command = [sys.executable, str(ROOT / "model" / "gen_vectors.py"), "--check", "--directory", str(copy)]
    result = subprocess.run(command, capture_output=True, text=True)
    assert result.returncode != 0
    assert "out of date" in result.stdout and "crc8.hex" in result.stdout
    (copy / "crc8.hex").unlink()
    assert subprocess.run(command, capture_output=True).returncode != 0


def test_crc32_vectors():
    entries = parse_hex("crc32.hex")
    assert len(entries) == 64
    for entry in entries:
        data = entry & ((1 << 1024) - 1)
        sequence = (entry >> 1024) & 0xFFF
        vc = (entry >> 1036) & 7
        assert (entry >> 1039) & 1 == 0
        assert entry >> 1040 == bitwise_crc32(
            [((vc << 12 | sequence) >> p) & 1 for p in range(15, -1, -1)]
            + [(data >> p) & 1 for p in range(511, -1, -1)]
            + [(data >> p) & 1 for p in range(1023, 511, -1)])


def test_crc8_vectors():
    entries = parse_hex("crc8.hex")
    assert len(entries) == 80
    for index, entry in enumerate(entries):
        word = entry & ((1 << 64) - 1)
        crc = (entry >> 64) & 0xFF
        good = entry >> 72
        assert crc == model.crc8((word >> 8).to_bytes(7, "big"))
        assert good == int(word & 0xFF == crc)
        assert good == int(index < 64)


@pytest.mark.parametrize("suffix,router_ready", [("a", True), ("b", False)])
def test_receive_scenario_vectors(suffix, router_ready):
    frames = parse_hex(f"rx_frames_{suffix}.hex")
    expect = parse_hex(f"rx_expect_{suffix}.hex")
    assert len(frames) == 200 and len(expect) == 64
    count = expect[0]
    assert 0 < count <= 200
    assert all(entry == 0 for entry in frames[count:])

    receiver = model.Receiver(num_vc=8)
    naks = []
    accepted = [0] * 8
    seen = set()
    for entry in frames[:count]:
        data = entry & ((1 << 1024) - 1)
        sequence = (entry >> 1024) & 0xFFF
        vc = (entry >> 1036) & 7
        crc = (entry >> 1040) & 0xFFFFFFFF
        defect = (entry >> 1072) & 0xF
        outcome = (entry >> 1076) & 0xF
        gap = entry >> 1080
        if not router_ready:
            assert gap >= 32
        first = model.Beat(data & model.BEAT_MASK, model.beat_user(vc, sequence), False)
        second_sequence = sequence ^ 1 if defect == 3 else sequence
        second = model.Beat(data >> 512, model.beat_user(vc, second_sequence, crc), True)
        beats = [first, second]
        if defect == 4:
            beats = [model.Beat(first.data, model.beat_user(vc, sequence, crc), True)]
        waiting = receiver.waiting
        assert receiver.receive_beats(beats) == outcome
        seen.add(outcome)
        if receiver.waiting and not waiting:
            naks.append(receiver.expected)
        if outcome == model.RX_ACCEPT:
            accepted[vc] += 1
        if router_ready:
            receiver.deliver_all()

    statistics = receiver.statistics
    assert expect[1:6] == [statistics["ERR_FRAME_CRC"], statistics["ERR_SEQUENCE"], statistics["ERR_CREDIT"],
                           statistics["QUEUE_FULL_DROPS"], statistics["INIT_DROPS"]]
    assert expect[6] == receiver.expected
    assert expect[7] == (receiver.expected - 1) % 4096
    assert expect[8] == int(receiver.waiting)
    assert expect[9] == len(naks)
    assert expect[10:18] == accepted
    assert expect[18] == receiver.queued()
    assert expect[32:32 + len(naks)] == naks
    if router_ready:
        assert {0, 1, 2, 3, 4} <= seen
    else:
        assert {0, 1, 3, 4, 5, 6} <= seen
