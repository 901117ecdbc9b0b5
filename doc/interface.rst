Tetrahedrite-LLR Interface
==========================

Toward the MAC the block has a 512-bit AXI4-Stream frame channel and a 64-bit ordered-set channel in each direction. Toward the router it has a 1024-bit valid/ready frame channel with a VC tag in each direction, with per-VC ready vectors. A 32-bit AXI4-Lite slave gives access to the control registers and the statistics. This document gives everything that can be seen at these ports. The protocol rules behind it are described in the plan.

Ports
-----

Every input and output delay lies between 0 and the budget, measured against the clock in the table at the block boundary. Scan ports are timed in shift mode only. ``NUM_VC`` is the top parameter, 8 by default.

.. list-table::
   :header-rows: 1
   :widths: 20 8 9 12 11 40

   * - Port
     - Dir
     - Width
     - Clock
     - Budget
     - Use
   * - ``clk_link``
     - in
     - 1
     -
     -
     - link clock, 1.0625 GHz
   * - ``div_sync``
     - in
     - 1
     - clk_link
     - 0 to 376 ps
     - loads phase 0 into the clock divider
   * - ``rst_link_n``
     - in
     - 1
     - async
     -
     - link reset, active low
   * - ``rst_fab_n``
     - in
     - 1
     - async
     -
     - fabric reset, active low
   * - ``rst_cfg_n``
     - in
     - 1
     - async
     -
     - configuration reset, active low
   * - ``scan_clk``
     - in
     - 1
     -
     -
     - scan shift clock, 100 MHz
   * - ``scan_en``
     - in
     - 1
     - scan_clk
     -
     - shift enable, also the test enable of the clock gates
   * - ``scan_mode``
     - in
     - 1
     -
     -
     - selects ``scan_clk`` at the clock root
   * - ``scan_in``
     - in
     - 16
     - scan_clk
     -
     - chain inputs
   * - ``scan_out``
     - out
     - 16
     - scan_clk
     -
     - chain outputs, low in RTL before scan insertion
   * - ``mac_tx_tdata``
     - out
     - 512
     - clk_link
     - 376 ps
     - beat data
   * - ``mac_tx_tuser``
     - out
     - 48
     - clk_link
     - 376 ps
     - CRC-32, sequence number and VC
   * - ``mac_tx_tlast``
     - out
     - 1
     - clk_link
     - 376 ps
     - high on the second beat of a frame
   * - ``mac_tx_tvalid``
     - out
     - 1
     - clk_link
     - 376 ps
     -
   * - ``mac_tx_tready``
     - in
     - 1
     - clk_link
     - 376 ps
     -
   * - ``mac_rx_tdata``
     - in
     - 512
     - clk_link
     - 376 ps
     - beat data
   * - ``mac_rx_tuser``
     - in
     - 48
     - clk_link
     - 376 ps
     - CRC-32, sequence number and VC
   * - ``mac_rx_tlast``
     - in
     - 1
     - clk_link
     - 376 ps
     - ends a frame
   * - ``mac_rx_tvalid``
     - in
     - 1
     - clk_link
     - 376 ps
     -
   * - ``mac_rx_tready``
     - out
     - 1
     - clk_link
     - 376 ps
     - high except while the link domain is in reset
   * - ``os_tx_data``
     - out
     - 64
     - clk_link
     - 376 ps
     - ordered set
   * - ``os_tx_valid``
     - out
     - 1
     - clk_link
     - 376 ps
     -
   * - ``os_tx_ready``
     - in
     - 1
     - clk_link
     - 376 ps
     -
   * - ``os_rx_data``
     - in
     - 64
     - clk_link
     - 376 ps
     - ordered set
   * - ``os_rx_valid``
     - in
     - 1
     - clk_link
     - 376 ps
     - no ready, an ordered set is taken in every cycle in which valid is high
   * - ``fab_tx_data``
     - in
     - 1024
     - clk_fab
     - 941 ps
     - frame, beat 0 in [511:0] and beat 1 in [1023:512]
   * - ``fab_tx_vc``
     - in
     - 3
     - clk_fab
     - 941 ps
     - VC of the frame offered
   * - ``fab_tx_valid``
     - in
     - 1
     - clk_fab
     - 941 ps
     -
   * - ``fab_tx_ready``
     - out
     - NUM_VC
     - clk_fab
     - 941 ps
     - admission grant per VC
   * - ``fab_tx_pending``
     - in
     - NUM_VC
     - clk_fab
     - 941 ps
     - VCs with a frame waiting in the router
   * - ``fab_rx_data``
     - out
     - 1024
     - clk_fab
     - 941 ps
     - frame, beat 0 in [511:0] and beat 1 in [1023:512]
   * - ``fab_rx_vc``
     - out
     - 3
     - clk_fab
     - 941 ps
     - VC of the frame presented
   * - ``fab_rx_valid``
     - out
     - 1
     - clk_fab
     - 941 ps
     - not sticky
   * - ``fab_rx_ready``
     - in
     - NUM_VC
     - clk_fab
     - 941 ps
     - per VC
   * - ``cfg_awaddr``
     - in
     - 12
     - clk_cfg
     - 2.07 ns
     - byte address
   * - ``cfg_awvalid``
     - in
     - 1
     - clk_cfg
     - 2.07 ns
     -
   * - ``cfg_awready``
     - out
     - 1
     - clk_cfg
     - 2.07 ns
     -
   * - ``cfg_wdata``
     - in
     - 32
     - clk_cfg
     - 2.07 ns
     -
   * - ``cfg_wstrb``
     - in
     - 4
     - clk_cfg
     - 2.07 ns
     - byte enables
   * - ``cfg_wvalid``
     - in
     - 1
     - clk_cfg
     - 2.07 ns
     -
   * - ``cfg_wready``
     - out
     - 1
     - clk_cfg
     - 2.07 ns
     -
   * - ``cfg_bresp``
     - out
     - 2
     - clk_cfg
     - 2.07 ns
     - OKAY (00) or SLVERR (10)
   * - ``cfg_bvalid``
     - out
     - 1
     - clk_cfg
     - 2.07 ns
     -
   * - ``cfg_bready``
     - in
     - 1
     - clk_cfg
     - 2.07 ns
     -
   * - ``cfg_araddr``
     - in
     - 12
     - clk_cfg
     - 2.07 ns
     - byte address
   * - ``cfg_arvalid``
     - in
     - 1
     - clk_cfg
     - 2.07 ns
     -
   * - ``cfg_arready``
     - out
     - 1
     - clk_cfg
     - 2.07 ns
     -
   * - ``cfg_rdata``
     - out
     - 32
     - clk_cfg
     - 2.07 ns
     -
   * - ``cfg_rresp``
     - out
     - 2
     - clk_cfg
     - 2.07 ns
     - OKAY (00) or SLVERR (10)
   * - ``cfg_rvalid``
     - out
     - 1
     - clk_cfg
     - 2.07 ns
     -
   * - ``cfg_rready``
     - in
     - 1
     - clk_cfg
     - 2.07 ns
     -

clk_fab and clk_cfg are made inside the block from ``clk_link``. They run at a half and a quarter of the link rate, and each of their rising edges is a clk_link edge. A clk_fab port is sampled or changes only at a clk_fab edge, and a clk_cfg port only at a clk_cfg edge.

While ``scan_mode`` is high, ``scan_clk`` takes the place of ``clk_link``. With ``scan_en`` low the block runs on it as on ``clk_link``, dividers included, and the edge counts of this document hold in ``scan_clk`` edges. With ``scan_en`` high all three clocks are ``scan_clk``.

MAC frame channel
-----------------

A frame is exactly two beats, with ``tlast`` on the second. Both directions use the same ``tuser`` layout.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - tuser bits
     - Field
   * - 31:0
     - CRC-32 of the frame on the last beat, zero on beat 0
   * - 43:32
     - sequence number, on both beats
   * - 46:44
     - VC, on both beats
   * - 47
     - reserved, sent as 0 and ignored on receive

On ``mac_tx`` a beat is transferred when ``mac_tx_tvalid`` and ``mac_tx_tready`` are high at a link edge. Once ``mac_tx_tvalid`` is high, it and the beat stay unchanged until the transfer, so a withheld frame is never one whose first beat is already presented. The two beats of a frame are normally sent back to back, and a gap appears only while ``mac_tx_tready`` is low.

On ``mac_rx`` a beat is taken when ``mac_rx_tvalid`` and ``mac_rx_tready`` are high at a link edge. ``mac_rx_tvalid`` may drop between the beats of a frame. A beat with ``tlast`` high ends a frame. A frame that is not two beats long, or whose second beat carries a sequence number or VC other than those of its first beat, is a bad frame and is counted with the CRC errors. Beats after the second and before the one with ``tlast`` are ignored. The header of a received frame is taken from the ``tuser`` of its first beat, and the CRC from the ``tuser`` of its last beat.

CRC-32
------

The frame CRC is CRC-32/BZIP2: polynomial 0x04C11DB7, initial value 0xFFFFFFFF, neither input nor output reflected, final XOR 0xFFFFFFFF. Its check value, over the ASCII string "123456789", is 0xFC891918.

The message is 1040 bits long. Its first 16 bits are the header {1'b0, vc[2:0], seq[11:0]}, from bit 15 down. Beat 0 follows from ``tdata[511]`` down to ``tdata[0]``, and then beat 1 in the same order. As bytes, the header is two bytes big-endian, followed by beat 0 as 64 bytes with byte 0 = ``tdata[511:504]``, and then beat 1 in the same way. The result goes into ``tuser[31:0]`` of the last beat with bit 31 as the coefficient of x^31. A receiver recomputes the CRC with the header from the first beat and finds the frame good when the result equals ``tuser[31:0]`` of the last beat.

.. list-table::
   :header-rows: 1
   :widths: 12 8 50 30

   * - Sequence
     - VC
     - Payload
     - tuser[31:0]
   * - 0x000
     - 0
     - all zero
     - 0x40FC7A1B
   * - 0x123
     - 5
     - byte i of beat 0 is i and byte i of beat 1 is 0x40 + i, for i from 0 to 63
     - 0x6BBEE680

Ordered sets
------------

An ordered set is 64 bits wide.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Field
   * - 63:62
     - kind: 00 ACK, 01 NAK, 10 INIT, 11 reserved
   * - 61:50
     - sequence number: for an ACK the last frame received in order (expected - 1), for a NAK the expected frame, for an INIT 0
   * - 49
     - credit group: 0 for VCs 0 to 3, 1 for VCs 4 to 7, 0 in an INIT
   * - 48:21
     - cumulative delivered count modulo 128 for each VC of the group, 7 bits each, VC 4g + i in bits 27 + 7i to 21 + 7i, 0 in an INIT
   * - 20:8
     - INIT fields, 0 in an ACK or NAK
   * - 7:0
     - CRC-8 over bits 63:8

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - INIT bits
     - Field
   * - 11:8
     - epoch of the sender
   * - 15:12
     - echo, the last partner epoch received
   * - 16
     - echo valid
   * - 17
     - done
   * - 20:18
     - reserved, sent as 0

The CRC-8 is CRC-8/I-432-1: polynomial 0x07, initial value 0x00, not reflected, final XOR 0x55. Its check value over "123456789" is 0xA1. It covers bits 63:8 taken as seven bytes big-endian, byte 0 being bits 63:56.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Ordered set
     - Value
   * - INIT, epoch 0, no echo
     - 0x8000_0000_0000_00DF
   * - INIT, epoch 3, echo 5, echo valid, done
     - 0x8000_0000_0003_535E
   * - ACK 0x7FF, group 0, counts 1, 2, 3, 4 for VCs 0 to 3
     - 0x1FFC_1018_2020_00A3
   * - NAK 0x005, group 1, count 127 for VC 7, others 0
     - 0x4017_FC00_0000_00CE

On ``os_tx`` an ordered set is transferred when ``os_tx_valid`` and ``os_tx_ready`` are high at a link edge. Once ``os_tx_valid`` is high, ``os_tx_data`` is held unchanged until the transfer, and a newer ordered set waits. The priority is INIT, then NAK, then ACK, then an ACK that only returns credit. A NAK also clears a pending ACK. A NAK is loaded into the output register only while the receiver waits (``STATUS`` bit 1), and one requested but not yet loaded when the wait ends is dropped. In INIT mode only INIT ordered sets are built, but an ACK or NAK loaded at or before the edge at which INIT is entered is still transferred. The cycles of an INIT entry are given in the plan, section Link initialization.

An ACK or NAK carries one credit group. A group is pending when any of its counts differs from the value last sent, or when the group has not been sent for 256 link cycles while the link is running. When both groups are pending, or neither, the group after the one sent last is carried. With NUM_VC of 4 or less only group 0 is sent, and counts of VCs at or above NUM_VC are sent as 0. How ACKs are coalesced is not specified, and only their sequence numbers and their order can be relied on.

On ``os_rx`` an ordered set is taken in every link cycle in which ``os_rx_valid`` is high. An ordered set with a bad CRC-8 or the reserved kind is discarded and counted in ``ERR_ORDERED_SET``. Reserved INIT bits and the INIT fields of an ACK or NAK are ignored. With NUM_VC of 4 or less the fields of group 1 are ignored, and so are the counts of VCs at or above NUM_VC. In INIT mode the sequence number and credit fields of an ACK or NAK are ignored.

Router channels
---------------

On ``fab_tx`` a frame is transferred when ``fab_tx_valid`` and ``fab_tx_ready[fab_tx_vc]`` are high at a clk_fab edge. A frame offered with a VC at or above NUM_VC is never transferred. At an edge without a transfer the router may change ``fab_tx_vc`` and ``fab_tx_data`` or lower ``fab_tx_valid``, so it can offer a VC whose ready bit is high.

``fab_tx_ready[v]`` is the admission grant of VC v. It is never high when VC v has no credit, and it is low while the gearbox is full. Credit for VC v means that used[v] is 0 or that the shared use, the sum over all VCs u of max(used[u] - 1, 0), is below SHARED = 128 - NUM_VC. used[v] counts the frames of VC v transferred and not yet returned by the partner. The ready register counts a transfer at the current edge, so a ready bit that is high always allows a transfer at the next fabric edge. The router may rely on a high ready bit and need not hold any other state.

``fab_tx_pending[v]`` is high in every fabric cycle in which the router holds at least one frame for VC v that has not been transferred. It feeds only the ``STARVED`` and ``IDLE`` counters and has no effect on any transfer.

On ``fab_rx`` a frame is taken only when ``fab_rx_valid`` and ``fab_rx_ready[fab_rx_vc]`` are high at a clk_fab edge. ``fab_rx_valid`` is not sticky. It may fall, and ``fab_rx_vc`` and ``fab_rx_data`` may change, without a transfer. A frame that is not taken is presented again later. Every frame accepted from the partner is taken by the router exactly once, and the frames of one VC are taken in the order in which they were accepted. The router may change ``fab_rx_ready`` at any fabric edge. The block picks among VCs round robin and acts on ready bits a few fabric cycles old, so a VC whose ready is low does not stop the others.

Credit bypass
-------------

An ordered set sampled at ``os_rx`` at link edge t is counted in the state that sets ``fab_tx_ready`` at every fabric edge at or after link edge t + 1, and at no fabric edge before. A credit return and an admission of the same VC at the same fabric edge are both counted, so used[v] after the edge is used[v] plus the transfer less the return.

An ACK sampled at link edge t frees replay slots for a launch whose first beat enters S0 at edge t + 1. When the window was the only limit and ``mac_tx_tready`` is high, the first new beat is transferred at ``mac_tx`` at edge t + 6. A NAK sampled at link edge t that starts a replay has its first replayed beat transferred at ``mac_tx`` no later than edge t + 8 while ``mac_tx_tready`` is high, and the block takes 7 link cycles.

Registers
---------

Addresses are byte addresses with word access, and ``addr[1:0]`` is ignored. RW fields honour ``wstrb``. Bits outside the listed fields read 0 and ignore writes. A read of an unmapped address returns 0 with SLVERR. A write to an unmapped address or to a read-only register has no effect and returns SLVERR. Every other access returns OKAY.

.. list-table::
   :header-rows: 1
   :widths: 11 18 9 12 50

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ID
     - RO
     - 0x4C4C5201
     -
   * - 0x004
     - CONFIG
     - RO
     - NUM_VC
     - [3:0] NUM_VC
   * - 0x008
     - CTRL
     - RW
     - 0
     - [0] reinit, write 1 to re-initialize the link. [1] stats_clear, write 1 to clear all statistics. Both bits clear themselves and read 0.
   * - 0x00C
     - STATUS
     - RO
     -
     - [0] link running (RUN mode). [1] receiver waiting, a NAK sent and not yet answered. [2] replay in progress.
   * - 0x010
     - REPLAY_TIMEOUT
     - RW
     - 1024
     - [15:0] link cycles without progress before a timer replay
   * - 0x014
     - NAK_REPEAT
     - RW
     - 512
     - [15:0] link cycles between repeated NAKs
   * - 0x018
     - INIT_QUIET
     - RW
     - 32
     - [7:0] link cycles of quiet before an INIT and before the first frame in RUN
   * - 0x01C
     - INIT_REPEAT
     - RW
     - 1024
     - [15:0] link cycles between repeated INITs
   * - 0x020
     - REPLAY_COUNT
     - RO
     - 0
     - replays started, by NAK or by timer
   * - 0x024
     - NAK_REPLAY_MAX
     - RO
     - 0
     - [15:0] worst NAK-to-replay time in link cycles
   * - 0x028
     - NAK_REPLAY_SEQ
     - RO
     - 0
     - [11:0] sequence number of the NAK of that time
   * - 0x02C
     - ERR_FRAME_CRC
     - RO
     - 0
     - bad frames (CRC-32 or framing)
   * - 0x030
     - ERR_SEQUENCE
     - RO
     - 0
     - frames ahead of the expected one that raised a NAK
   * - 0x034
     - ERR_ORDERED_SET
     - RO
     - 0
     - ordered sets discarded (CRC-8 or reserved kind)
   * - 0x038
     - ERR_CREDIT
     - RO
     - 0
     - in-order frames with no credit for their VC
   * - 0x03C
     - INIT_DROPS
     - RO
     - 0
     - frames dropped at initialization, from the gearbox and the queue at INIT entry and received while not running
   * - 0x040
     - QUEUE_FULL_DROPS
     - RO
     - 0
     - in-order good frames that found no free slot
   * - 0x100 + 8v
     - STARVED[v]
     - RO
     - 0
     - link cycles with ``fab_tx_pending[v]`` high and no credit for VC v
   * - 0x104 + 8v
     - IDLE[v]
     - RO
     - 0
     - link cycles with credit for VC v and ``fab_tx_pending[v]`` low

``STARVED[v]`` and ``IDLE[v]`` exist for v below NUM_VC, and the addresses of higher VCs are unmapped. Credit for VC v has the meaning given under Router channels, without the gearbox condition. The pending bit and the credit state are the values registered at the last fabric edge, the credit state counting the transfer and the returns of that edge as ``fab_tx_ready`` does. A link cycle with pending high and credit available counts in neither.

Every statistic is a 32-bit counter that saturates at 0xFFFFFFFF and stays there until it is cleared. Statistics are cleared by ``rst_link_n`` and by ``stats_clear``, never by ``rst_cfg_n``. Counters of events increment once for each event, and ``INIT_DROPS`` by the number of frames dropped, two link cycles after the drop.

``NAK_REPLAY_MAX`` measures from the link edge at which a NAK is sampled at ``os_rx`` to the edge at which the first replayed beat is transferred at ``mac_tx``, with any cycles of low ``mac_tx_tready`` included. Only a NAK that starts a replay is measured. Until a replay's first beat is transferred, a NAK for the sequence number that the replay started from starts no replay, and a running measurement goes on from the NAK that started the replay. A replay restarted by a NAK for another sequence number before its first beat is sent is measured from that NAK, and a timer replay is not measured. A first replayed beat transferred at the edge that ends the link cycle in which a NAK for another sequence number restarts the replay counts as sent, so that replay is measured from its own NAK. Both registers change only when a new time exceeds the stored one, and the time saturates at 65,535.

The control registers are read directly by the link logic, which uses a new value from the link cycle after the write takes effect. ``REPLAY_TIMEOUT`` and ``INIT_QUIET`` are compared one cycle ahead, so a new value of either takes effect one link cycle later. A timer fires when its count reaches or passes the register value, so a value written below the running count fires it at once. The replay timer counts link cycles while frames are unacknowledged. It restarts from 0 at every valid ACK or NAK and every replay start, and it is held at 0 from a replay start until the first replayed beat is transferred at ``mac_tx``. While the partner stays silent, INIT ordered sets are transferred exactly ``INIT_REPEAT`` link cycles apart when ``os_tx_ready`` is high, and NAKs are requested every ``NAK_REPEAT`` link cycles while the receiver waits. Values shorter than the round trip cause needless replays or NAKs but lose no frame and never stop the link.

The slave handles one write and one read at a time. Its ready outputs depend only on registers. When it is idle, ``cfg_awready``, ``cfg_wready`` and ``cfg_arready`` are all high, so a write address, write data and a read address can be taken at the same edge. The write address and data may come in either order or together. A write takes effect at the configuration edge at which the later of its two handshakes completes, and ``cfg_bvalid`` then rises and stays high until ``cfg_bready``. ``cfg_rvalid`` rises one configuration cycle after the read address handshake and stays high, with its data, until ``cfg_rready``.

A read address taken at the same edge as part of a write waits until that write has taken effect and then returns the new value. Its ``cfg_rvalid`` rises one configuration cycle after the write completes, which is one cycle after the read address handshake when both write parts came at that edge. No new write address or data is taken while a read is pending or ``cfg_rvalid`` is high, or while ``cfg_bvalid`` is high. No read address is taken while part of a write is held or ``cfg_bvalid`` is high. A statistic is sampled in the link domain between the read address handshake and the rise of ``cfg_rvalid``, through a read select that is registered twice in the link domain.

A ``reinit`` or ``stats_clear`` acts once in the link domain, in the last link cycle of the configuration cycle that follows the write. A read whose address handshake is at or after the configuration edge that ends that cycle sees the cleared counters, plus any later events.

Collisions and ordering
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - Case
     - Outcome
   * - AXI write and read of one register in the same cycle
     - the write is served first and the read returns the new value
   * - AXI read of a statistic whose address is taken at the same edge as the write of ``stats_clear``
     - the clear goes first and the read returns 0
   * - ``stats_clear`` in the same link cycle as an increment
     - the counter becomes 0 and the event of that cycle is not counted
   * - ``reinit`` and ``stats_clear`` written together
     - both act in the same link cycle. ``INIT_DROPS`` adds its frames two link cycles late, so the frames dropped by that INIT entry are counted after the clear
   * - ACK and NAK requested in the same cycle
     - the NAK is sent and clears the pending ACK, since it acknowledges the same frames
   * - ACK or NAK that fails the window test
     - stale and ignored, nothing counted
   * - NAK while a replay is in progress
     - the replay restarts from the NAK's sequence number and ``REPLAY_COUNT`` increments. Until the replay's first beat is transferred at ``mac_tx``, a NAK for the sequence number that the replay started from does not restart it or increment ``REPLAY_COUNT``, and otherwise acts as a valid NAK
   * - NAK and replay timeout in the same cycle
     - one replay, from the NAK's sequence number, counted once
   * - ACK during a replay
     - the slots it covers are freed. Frames that it covers and that have not yet been replayed are still sent, and the partner drops them as duplicates
   * - NAK that starts a replay, sampled at link edge t while frames are launched
     - no new frame enters S0 after edge t. A frame whose first beat is presented (``mac_tx_tvalid`` high) or already transferred at ``mac_tx`` is completed, and every frame not yet presented is withheld and replayed. A timer replay withholds in the same way
   * - credit return and admission of one VC at one fabric edge
     - both counted, as given under Credit bypass
   * - ACK sampled at link edge t and a launch that needs its slot
     - the launch may enter S0 at edge t + 1
   * - INIT from a restarted partner during traffic
     - INIT entry, in the cycles given in the plan, section Link initialization. A frame whose first beat is presented or already transferred at ``mac_tx`` is completed, and the other launched frames are withheld. The partner discards frames from before the handshake either way. Every received frame held by the block is either delivered to the router or counted in ``INIT_DROPS``, never both
   * - frame whose first beat is taken at ``mac_rx`` at the link edge at which the INIT that completes the handshake is sampled at ``os_rx``
     - discarded. A frame is accepted only when its first beat is taken at a later link edge
   * - ``reinit`` during INIT
     - the handshake restarts with a new epoch, and the state is flushed again
   * - ``reinit`` and a received INIT in the same cycle
     - one INIT entry with a new epoch. The received INIT sets P and Pv, and a reply INIT follows after the quiet time
   * - INIT received in INIT mode before the quiet time has passed
     - the reply waits until ``INIT_QUIET`` link cycles have passed since the last frame beat
   * - duplicate or bad frame holding the last free slot when an in-order credited frame arrives
     - the in-order frame is not written, is counted in ``QUEUE_FULL_DROPS`` and is treated as bad, so it is replayed
   * - write of a timer register while the timer counts
     - the count is kept and compared with the new value from the next link cycle, or the one after for ``REPLAY_TIMEOUT`` and ``INIT_QUIET``. A value at or below the count fires the timer at once. While a replay waits for its first beat, the replay timer stays at 0 and cannot fire, whatever the value
   * - ``rst_cfg_n`` during an AXI transaction
     - the transaction is abandoned without a response
   * - ``rst_link_n`` during an AXI read of a statistic
     - the read completes and may return the cleared value
   * - newer ordered set pending while one is presented at ``os_tx`` with ``os_tx_ready`` low
     - the presented one is held until it is taken, and the newer one follows
   * - INIT received in INIT mode with echo valid and the own epoch, before an INIT of that epoch was transferred
     - P and Pv are set and a reply is sent, but RUN is not entered

Resets
------

Each reset input is asynchronous and active low. A transfer may be presented from the first cycle after a reset input rises, and it completes once the port's handshake allows it.

.. list-table::
   :header-rows: 1
   :widths: 12 18 40 30

   * - Reset
     - Minimum assertion
     - Ports while asserted
     - After release
   * - ``rst_link_n``
     - 8 link cycles
     - ``mac_tx_tvalid``, ``os_tx_valid``, ``mac_rx_tready``, ``fab_tx_ready`` and ``fab_rx_valid`` low. Ordered sets at ``os_rx`` are ignored. Statistics read 0 and STATUS reads 0. The AXI4-Lite slave and the control registers work normally. A ``CTRL.reinit`` that acts meanwhile only steps the own epoch once more.
     - the link initializes with the next epoch. Frames flow after the handshake, and ``fab_tx_ready`` follows the credit rule with every credit free
   * - ``rst_fab_n``
     - 4 fabric cycles (8 link cycles)
     - ``fab_tx_ready`` and ``fab_rx_valid`` low. The MAC channels, the ordered sets and the registers work normally. ``fab_tx_pending`` reads as low and no VC counts as having credit, so ``STARVED`` and ``IDLE`` do not count.
     - admitted and queued frames and all credits are kept, so transmit and delivery continue where they stopped
   * - ``rst_cfg_n``
     - 4 configuration cycles (16 link cycles)
     - ``cfg_awready``, ``cfg_wready``, ``cfg_arready``, ``cfg_bvalid`` and ``cfg_rvalid`` low. Every other port works normally.
     - the control registers hold their reset values, the own epoch is 0 and the statistics are unchanged

The edges below are counted from the first edge of the reset's own clock that samples the input low, which is edge 1. An input that falls too close to an edge may be sampled one edge later.

.. list-table::
   :header-rows: 1
   :widths: 14 56 30

   * - Reset
     - Port change
     - After edge
   * - ``rst_link_n``
     - ``fab_tx_ready`` and ``fab_rx_valid`` low
     - the first fabric edge from link edge 3 on
   * - ``rst_link_n``
     - ``mac_rx_tready`` low
     - link edge 4
   * - ``rst_link_n``
     - link state cleared, ``mac_tx_tvalid`` and ``os_tx_valid`` low
     - link edge 5
   * - ``rst_fab_n``
     - ``fab_tx_ready`` and ``fab_rx_valid`` low
     - fabric edge 3
   * - ``rst_fab_n``
     - fabric boundary registers cleared
     - fabric edge 4
   * - ``rst_cfg_n``
     - AXI4-Lite readies and valids low
     - configuration edge 2
   * - ``rst_cfg_n``
     - control registers cleared
     - configuration edge 3
   * - ``rst_cfg_n``
     - own epoch cleared
     - the link edge after configuration edge 2

Every port named for ``rst_link_n`` is therefore in the state of the table from link edge 6 on. The router handshakes are closed two link cycles before the link reset takes effect, and at least one fabric edge before any fabric-clocked link state clears, so no router transfer completes into logic that is being reset. A frame transferred on ``fab_tx`` at the fabric edge at which ``fab_tx_ready`` falls enters the gearbox and is then lost with the rest of the link state, like every frame that the block holds at a link reset. In a fabric reset the handshakes close one fabric cycle before the boundary registers clear, and no frame is lost or delivered twice. ``fab_rx_data`` and ``fab_rx_vc`` carry no meaning while ``fab_rx_valid`` is low, and neither reset clears them.

A port follows its normal rules again no later than the fifth edge of its own clock after the input rises. After ``rst_link_n`` rises, ``mac_rx_tready`` is high again after link edge 4, counting the first edge that samples the input high as edge 1.

The own epoch is kept through ``rst_link_n`` and steps by one as the link reset starts, and only ``rst_cfg_n`` clears it. A reset of both ``rst_cfg_n`` and ``rst_link_n`` therefore restarts the epoch from 0, as the plan describes in section Link initialization. The partner may then still have an INIT on the wire that echoes epoch 0 from the last handshake. If it arrives after the block has transferred its first INIT, it completes the new handshake while the partner still runs with its old sequence numbers and credits.

To avoid this, whenever ``rst_cfg_n`` and ``rst_link_n`` are asserted together while the partner may be running, ``rst_link_n`` must be held for at least the ordered-set round trip of the link plus 16 link cycles. The round trip runs from a transfer at ``os_tx`` through the partner to the arrival of its reply at ``os_rx``, and includes the wire and MAC delays of both directions and the partner's reply time. For the 300 ns round trip of the requirements, 335 link cycles are always enough. Every INIT that the partner sent in reply to the old epoch then arrives while the link state is in reset and is ignored. A running partner sees only INITs without a valid echo after that, so it restarts and flushes before it answers. At power-on, when the partner has received nothing from the block since its own reset, the minimum length is enough.

When the resets are asserted together, every port named in the table is in its reset state, and the resets can be released in any order. ``div_sync`` must pulse at least once while all three are asserted, as given in the integration notes.
