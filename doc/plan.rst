Tetrahedrite-LLR Plan
=====================

Tetrahedrite-LLR is the link-layer retry and credit unit of one 400G scale-up Ethernet port. The training accelerator carries 18 such ports. The block sits between the fabric router and the MAC. The router hands it 1024-bit frames on up to eight virtual channels (VCs). Each frame leaves toward the MAC as two 512-bit beats that carry a 12-bit sequence number and a CRC-32, and a copy is kept in a replay buffer until the link partner acknowledges it. Frames from the partner are checked, held in a receive queue that all VCs share, and delivered to the router. Acknowledgements (ACK), negative acknowledgements (NAK), credit returns and link initialization travel on a separate 64-bit ordered-set channel in each direction. Replay is go-back-N.

The block is hardened flat in ASAP7 as one level, ``llr``, with a 1.0625 GHz link clock and 20 SRAM macros. The VC count is the top parameter ``NUM_VC``, 8 by default and accepted from 4 to 8. It changes only the per-VC vectors of the router ports, the credit state and the per-VC statistics. The VC tag is always 3 bits wide.

Port names, signal timing, the frame and ordered-set formats and the register map are given in the interface specification.

Units
-----

Every unit is one module in one file under ``rtl/``. SRAMs, clock gates, clock muxes and synchronizers are reached only through the wrappers at the end of the table.

.. list-table::
   :header-rows: 1
   :widths: 22 18 60

   * - Module
     - Clock
     - Function
   * - ``llr``
     - all
     - top level
   * - ``llr_clocks``
     - clk_link
     - test clock mux, three matched root clock gates, phase counter aligned by ``div_sync``, reset synchronizers and reset delay stages
   * - ``llr_tx_ingress``
     - clk_fab, clk_link
     - router boundary registers, per-VC ready, two-frame gearbox
   * - ``llr_tx_credit``
     - clk_link
     - per-VC used counters, shared-pool count, credit part of the admission grant
   * - ``llr_tx_launch``
     - clk_link
     - sequence numbers, replay window, launch grant, go-back-N replay, replay timer, link initialization
   * - ``llr_tx_egress``
     - clk_link
     - beat select, CRC-32 generation, AXI4-Stream skid buffer and output register
   * - ``llr_replay_buffer``
     - clk_link
     - four replay macros (256 beats of 512 bits) and the 128 x 3 VC tag file
   * - ``llr_crc32_512``
     - none
     - 512-bit CRC-32 step, split for two pipeline stages
   * - ``llr_rx_check``
     - clk_link
     - input registers, CRC-32 check, sequence check, accept, drop and NAK decision
   * - ``llr_rx_queue``
     - clk_link
     - free list, per-VC linked lists, delivered counts, delivery scheduler
   * - ``llr_rx_memory``
     - clk_link write, clk_fab read
     - sixteen receive-queue macros
   * - ``llr_rx_egress``
     - clk_fab
     - router output registers
   * - ``llr_os_tx``
     - clk_link
     - ordered-set builder with CRC-8
   * - ``llr_os_rx``
     - clk_link
     - ordered-set parser with CRC-8 check
   * - ``llr_stats``
     - clk_link
     - statistics counters and the counter read select
   * - ``llr_regs``
     - clk_cfg
     - AXI4-Lite slave and control registers
   * - ``llr_sram_256x128``
     - as instantiated
     - wrapper of fakeram_256x128
   * - ``llr_regfile_128x64``
     - as instantiated
     - wrapper of fakeregfile_128x64, write masks tied to ones
   * - ``llr_clock_gate``
     - as instantiated
     - latch and AND in RTL, mapped to the ICG cell by the flow
   * - ``llr_clock_mux``
     - as instantiated
     - functional or test clock
   * - ``llr_sync``
     - as instantiated
     - two flip-flops without reset

All protocol state lives in the link domain. The fabric domain holds the router boundary registers, the gearbox storage, the admission ready register and the read side of the receive queue. Router inputs are captured in clk_fab registers before any link-domain logic reads them, and router outputs leave from clk_fab registers. The configuration domain holds the AXI4-Lite slave and the control registers, which link logic reads directly.

Transmit path
-------------

A router transfer takes place when ``fab_tx_valid`` and ``fab_tx_ready[fab_tx_vc]`` are high at a clk_fab edge. Bit v of ``fab_tx_ready`` is the admission grant of VC v. It is high only when VC v has a credit that no admitted frame has reserved and the gearbox has room. Both conditions count a transfer at the current fabric edge, taken straight from the ports into the input of the ready register, so a last credit or a last gearbox place is never granted twice. A credit is reserved at admission and stays used until the partner returns it. An admitted frame does not wait for credit, and a VC without credit does not block another.

The gearbox holds two frames. It is written at fabric edges and read a beat at a time in the link domain. At 531.25 MHz the router can offer 1024 bits per fabric cycle, which equals the beat rate of one 512-bit beat per link cycle.

The launch grant starts a new frame when the gearbox holds one, the replay window has room, no replay is in progress or starting, the link is running, no INIT is pending and the egress has room. A launch is atomic. Both beats of a launched frame enter S0 on consecutive link cycles and both are written to the replay buffer, whatever happens meanwhile. A frame that a router transfer places in the gearbox at a fabric edge can enter S0 at the next link edge.

.. list-table::
   :header-rows: 1
   :widths: 10 15 75

   * - Stage
     - Link edge
     - Content
   * - S0
     - launch
     - beat selected from the gearbox, or replay address registered
   * - S1
     - +1
     - replay macro read, or new beat written to the replay macro
   * - S2
     - +2
     - read data registered beside the replay macros, or new beat registered
   * - S3
     - +3
     - CRC-32 partial sums
   * - S4
     - +4
     - CRC-32 final, into the skid buffer and the output register toward the MAC

The egress pipeline does not stall. The egress has room when at most five beats are committed in S0 to S3, the skid buffer and the output register. The count leaves out the beat that may be transferred in the current cycle, so ``mac_tx_tready`` does not reach the launch grant. The skid buffer holds six beats of 561 bits, one more than the count needs, to make up for the beat left out. The sequence number and VC tag ride on both beats and the CRC-32 on the last. The CRC covers the sequence number, the VC tag and the 1024-bit payload. The replay buffer keeps only payload. A frame's replay slot is its sequence number modulo 128, and its VC tag is kept in the tag file, so a replayed frame passes the same CRC stages as a new one.

Retry
-----

The transmitter keeps two 12-bit sequence numbers, base (the oldest unacknowledged frame) and next (the next new frame). All comparisons are modulo 4096. The window holds next minus base frames and is full at 128.

The receiver acknowledges cumulatively. An ACK names the last frame received in order. An ACK for s is valid when s minus base is less than next minus base, and then base becomes s + 1 and the slots up to s are freed. A NAK names the frame that the receiver expects and so acknowledges the frames before it. A NAK for s is valid when s minus base is at most next minus base. Then base becomes s, and if s differs from next a go-back-N replay of s to next - 1 starts, restarting any replay in progress, with the one exception given below. ACKs and NAKs that fail these tests are stale and ignored.

Every replay start, by NAK or by timer, withholds the frames that are in S0 to S3 or the skid buffer and not yet presented at ``mac_tx``. They are already in the replay buffer and are sent again with the replay. A frame whose first beat is presented at ``mac_tx`` (``tvalid`` high) or already transferred is completed first, because AXI4-Stream never withdraws a presented beat. The squash acts in the link cycle after the edge at which the NAK is sampled at ``os_rx``, and the first replayed beat enters S0 at the edge after that. With ``mac_tx_tready`` high it is transferred at ``mac_tx`` 7 link cycles after the NAK was sampled, and the specified bound is 8. The block records the worst such time and the sequence number of its NAK.

A replay, whether a NAK or the timer started it, waits from its start until its first beat is transferred at ``mac_tx``. A restart in that time would withhold the beat again, and a NAK repeated sooner than the first beat, or a short timer, would then keep every beat from being presented. While a replay waits, a valid NAK for the sequence number that it started from therefore starts no replay and does not restart the NAK-to-replay measurement. Such a NAK still sets base to s, where base already stands. A valid NAK for any other frame in the window restarts the replay, which is then measured from that NAK. Once the first beat is transferred, every valid NAK for a frame in the window restarts the replay again, since the receiver drops the duplicates.

A replay timer counts link cycles while base differs from next. It is cleared by every valid ACK or NAK and at every replay start, and it is held at 0 while a replay waits for its first beat. When it reaches ``REPLAY_TIMEOUT`` a replay from base starts. A NAK and a timer expiry in the same cycle start one replay, from the NAK. The compare with ``REPLAY_TIMEOUT`` is registered one cycle ahead to keep it off the launch path, so a new value takes effect one link cycle late. The receiver repeats its NAK every ``NAK_REPEAT`` link cycles while it waits. Together the two timers keep a lost ordered set from stopping the link. Neither can restart a replay before its first beat is transferred, and the frame of that beat is always completed, so values of ``REPLAY_TIMEOUT`` and ``NAK_REPEAT`` shorter than the round trip cause needless replays or NAKs but never stop the link.

Credit
------

Credits are counted in frames, one 128-byte receive slot each. There are 128 slots. VC v may hold one dedicated credit and any of the SHARED = 128 - NUM_VC shared credits. The transmitter keeps used[v], the frames of VC v admitted and not yet returned, and counts the first outstanding frame of a VC as dedicated and the rest as shared. VC v may be admitted when used[v] is 0 or when the shared use, the sum over all VCs u of max(used[u] - 1, 0), is below SHARED. The receiver needs no record of which kind of credit a frame used, because it applies the same rule to its own queue occupancy.

Ordered sets return credits as cumulative counts of frames delivered to the router, modulo 128, for four VCs at a time, with a bit that selects the group. The transmitter keeps the last count seen for each VC, and the return is the difference modulo 128. A VC holds at most 1 + SHARED credits, which is 125 at four VCs, so a 7-bit count cannot alias, and a lost or corrupted ordered set delays credits but never loses them. An ordered set goes out whenever one is pending and ``os_tx_ready`` is high, so returns are never held back to fill a threshold.

A credit group is pending when any of its counts differs from the value last sent, and also when the group has not been sent for 256 link cycles while the link is running. The second rule is needed because a lost ordered set may be the only one that carries a burst of returns. Without it nothing would send those counts again, and a VC that has used all its credits would stay blocked. Every group is therefore sent at least every 256 link cycles, and a lost ordered set only delays its returns.

The returns of an ordered set registered at ``os_rx`` reach the admission and launch grants in the next link cycle. The grant logic adds them to the counters combinationally, because a return that waits one more register stalls a VC or the window that sits at its limit once per return (CXL.mem Performance Implications, section 6). The CRC-8 check is made between the ``os_rx`` port and its input register, which holds the ordered set with a good bit and its decoded kind, so the window, credit and handshake logic start from registers. An ACK sampled at ``os_rx`` at edge t lets a new frame enter S0 at edge t + 1, and when the window was the only limit its first beat is transferred at ``mac_tx`` at edge t + 6. The exact cycle rule is given in the interface specification, section Credit bypass.

Link initialization
-------------------

Each side is in one of two modes, INIT or RUN. It keeps its own 4-bit epoch E, the partner's epoch P and a valid bit Pv. E is cleared only by ``rst_cfg_n`` and increments at every entry to INIT, including the one that ``rst_link_n`` causes. A side enters RUN only on an echo that it receives after it has transferred at least one INIT of its current epoch.

The epoch is kept through a link reset to guard against stale INIT ordered sets. If E returned to 0 at ``rst_link_n``, an INIT from the partner that still echoed the previous epoch 0 could arrive during the quiet time and take the side to RUN although the partner never flushed. A stale frame from the partner with sequence number 0 could then be accepted. A reset that asserts both ``rst_cfg_n`` and ``rst_link_n``, such as the power-on reset, restarts the epoch from 0, and this protection does not cover that case. For that case the interface specification, section Resets, sets a minimum length of ``rst_link_n`` that lets every such INIT arrive while the link is still in reset. A configuration reset alone also clears E, and the link keeps running.

INIT is entered after ``rst_link_n``, on a write of ``CTRL.reinit``, and when a RUN side sees that the partner has restarted. A ``CTRL.reinit`` in INIT restarts the handshake with a new epoch, and a ``CTRL.reinit`` together with a received INIT makes one INIT entry. Entry flushes all protocol state in one link cycle. The transmitter stops launching, drops the frames in the gearbox and counts them, returns to sequence 0 with an empty window, and clears the used counts and the credit baselines. The receiver sets its expected sequence number to 0, leaves the waiting state, flushes its queue and counts the frames flushed, clears the delivered counts and stops delivery to the router. Pv is cleared. INIT is entered at the edge after an INIT is sampled at ``os_rx``, or at the end of the link cycle in which ``CTRL.reinit`` acts, and the flush acts in the link cycle that follows. What the ``mac_tx`` and ``os_tx`` output registers load at the entry edge was built with the mode and epoch of before the entry and is sent unchanged, an INIT among them without a new quiet time. Frames transferred on ``fab_tx`` at or before the edge that starts the flush cycle are dropped with the gearbox and counted, and a frame transferred at the edge that ends it is kept.

Because the delivered counts and the baselines are all 0 at both ends once the queues are empty, the handshake carries no credit counts. An INIT ordered set carries the sender's epoch, an echo of the last partner epoch received with its valid bit, and a done bit. Below, INIT(e, f, fv, d) is an INIT with epoch e, echo f, echo valid fv and done d.

In INIT, every INIT ordered set waits until ``INIT_QUIET`` link cycles have passed since the last frame beat was transferred at ``mac_tx`` and since INIT was entered. The first one is sent as soon as the quiet time has passed. Until RUN is entered, the next one is transferred exactly ``INIT_REPEAT`` link cycles after the previous one when ``os_tx_ready`` is high, and a reply is sent where the table says so. An INIT sent in INIT mode is INIT(E, P, Pv, 0), and one sent in RUN is INIT(E, P, 1, 1). An INIT loaded into ``os_tx`` at the edge after an INIT is sampled at ``os_rx`` still carries the P and Pv of before that INIT, and the reply follows it.

.. list-table::
   :header-rows: 1
   :widths: 15 35 50

   * - Mode
     - INIT(e, f, fv, d) received
     - Action
   * - INIT
     - fv = 1 and f = E
     - P = e and Pv = 1, enter RUN, and if d = 0 send INIT(E, P, 1, 1)
   * - INIT
     - otherwise
     - P = e and Pv = 1, reply INIT(E, P, 1, 0)
   * - RUN
     - fv = 0, or e differs from P, or f differs from E
     - the partner has restarted: enter INIT with E + 1, then P = e and Pv = 1
   * - RUN
     - d = 0
     - send INIT(E, P, 1, 1), since the partner missed the done INIT
   * - RUN
     - d = 1
     - ignore

In RUN the receiver accepts only frames whose first beat arrived after RUN was entered, and frames in the check pipeline at the change of mode are discarded. A done INIT in RUN does not wait for the quiet time. New frames start only once ``INIT_QUIET`` link cycles have passed since RUN was entered and since the last INIT was transferred at ``os_tx``, and while no INIT is pending. Replays are not held by the quiet time. In INIT, the ACK, NAK and credit fields of received ordered sets are ignored, and received frames are discarded and counted as initialization drops. The router may still be granted admission in INIT. Admitted frames wait in the gearbox until the transmitter may launch.

Frames and ordered sets reach the partner on separate channels, so an INIT can overtake a frame sent before it. The MAC and the link partner must deliver a frame beat and an ordered set presented in the same cycle within ``INIT_QUIET`` - 1 link cycles of each other, in either order. With the quiet times above, no frame sent before an INIT reaches a receiver after it has entered RUN with the new sequence numbers.

Receive path
------------

``llr_rx_check`` registers each MAC beat, computes the CRC-32 in two stages and reaches a verdict at the last beat of the frame. The receiver keeps the expected sequence number X and a waiting bit W. The verdict is the first of these that applies:

1. The frame began before RUN was entered. It is discarded and counted as an initialization drop.
2. The frame is bad (CRC-32 or framing). It is counted in ``ERR_FRAME_CRC``, and if W is 0 a NAK is sent and W is set.
3. The frame is good and its sequence number s equals X. If it found no free slot when its first beat arrived, it is counted in ``QUEUE_FULL_DROPS`` and treated as bad. Otherwise, if VC v has no credit, it is counted in ``ERR_CREDIT`` and treated as bad. Otherwise it is accepted. Its slot joins the list of VC v, X becomes X + 1, W is cleared and an ACK is requested. Treated as bad means that X does not advance and, if W is 0, a NAK is sent and W is set.
4. The frame is good and older than X, that is X - s is between 1 and 2047. It is a duplicate, so it is dropped and an ACK is requested.
5. The frame is good and ahead of X. It is dropped, and if W is 0 it is counted in ``ERR_SEQUENCE``, a NAK is sent and W is set.

VC v has no credit when its occupancy occ[v], the frames queued for it, is at least 1 and the shared occupancy, the sum over all VCs u of max(occ[u] - 1, 0), has reached SHARED. A frame with a VC at or above NUM_VC is treated as a frame without credit.

While W is set the NAK is repeated every ``NAK_REPEAT`` link cycles after the last one requested, whether or not ``os_tx`` has transferred it. The repeat fires when the count since the last request is at least ``NAK_REPEAT``, so a value lowered below the running count fires at once. The NAK repeat is the recovery from a lost NAK, and an equality compare would miss such a change until the 16-bit count wrapped.

Each frame takes the slot at the head of the free list when its first beat is written, so the next frame gets the next slot before this one's verdict. Beat 0 is written into macros 0 to 7 and beat 1 into macros 8 to 15 at the same address. On acceptance the slot joins its VC's linked list, and on a drop it returns to the free list. A frame that finds the free list empty is not written. Because at most 128 credited frames can be outstanding, a credited frame finds no slot only while a duplicate or a bad frame awaiting its verdict holds one. Such a frame is treated as bad, so the transmitter sends it again once the slot is free.

The delivery scheduler picks, round robin, a VC with a queued frame and a recently seen ``fab_rx_ready`` bit, and reads the frame on a fabric edge. ``fab_rx_valid`` is not sticky. A frame is taken only when ``fab_rx_valid`` and ``fab_rx_ready[fab_rx_vc]`` are high at a fabric edge. A refused frame is presented again later from its VC's oldest unaccepted slot, and later frames of that VC already in the delivery pipeline are suppressed. Order within a VC therefore holds, and a stalled VC does not block another. The slot is freed, and the VC's delivered count incremented, only when the router takes the frame.

The ordered-set builder sends, in order of priority, an INIT, a NAK, an ACK, or an ACK that only returns credit. In INIT mode it sends only INITs. Every ACK or NAK carries one credit group, pending as described under Credit. When both groups are pending, or neither, the group after the one sent last is carried, so the groups alternate. With NUM_VC of 4 or less only group 0 is used. A NAK also clears a pending ACK, since it acknowledges the same frames. A NAK is loaded into the ``os_tx`` register only while W is set, so it always carries the X that the receiver waits for. A NAK still pending when W is cleared is dropped and is never sent with the advanced X. How ACKs are coalesced is otherwise free, because only their sequence numbers and their order matter.

The ordered set is built with its CRC-8 into the ``os_tx`` output register. Once ``os_tx_valid`` is high the register holds until the transfer, and a newer ordered set waits. An ACK or NAK already presented when INIT is entered is therefore still transferred.

Statistics and registers
------------------------

``llr_stats`` counts in link cycles. For each VC it keeps a credit-starved count (the router has a frame waiting for the VC and the VC has no credit) and an idle count (the VC has credit and the router has no frame for it). Telling the two apart is what separates a loop that lacks credit from a router with nothing to send (CXL.mem Performance Implications, section 13). The router reports waiting frames on ``fab_tx_pending``, because a valid/ready handshake shows only the VC that is offered. The block also counts replays, keeps the worst NAK-to-replay time with the NAK's sequence number, and counts frame CRC errors, sequence errors, ordered-set errors, credit violations, initialization drops and queue-full drops. All counters are 32 bits wide and saturate.

``llr_regs`` serves the counters on AXI4-Lite beside the control registers. A counter read sets the word address in the configuration domain. ``llr_stats`` registers that address in the link domain and then the selected counter, and ``llr_regs`` captures the counter at the next configuration edge, four link cycles after the address moved, so ``cfg_rvalid`` still rises one configuration cycle after the address handshake. Frames dropped at initialization reach ``INIT_DROPS`` through two pipeline registers, so they are added two link cycles after the drop, which keeps the 32-bit sum short. The register map is given in the interface specification.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 18 20 8 34 20

   * - Instance
     - Macro
     - Count
     - Organization
     - Clocks
   * - replay buffer
     - fakeram_256x128
     - 4
     - 256 beats of 512 bits, address {slot, beat}
     - clk_link
   * - receive queue
     - fakeregfile_128x64
     - 16
     - 128 slots of 1024 bits, macro k holds frame bits 64k + 63 to 64k
     - write clk_link, read clk_fab

Each memory holds 16 KB. The kit ships only typical Liberty views of both macros. Sign-off derates them by 10%, and any timing, power or IR-drop figure that rests on them is an estimate. The platform's Verilog model of fakeregfile_128x64 has the ports of a single-port macro, so the project keeps its own behavioural model of the two-clock macro for simulation.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 30 16 20 10

   * - SDC clock
     - Source
     - Period
     - Setup / hold uncertainty
     - Modes
   * - clk_link
     - port ``clk_link``, north edge centre
     - 941.176 ps
     - 30 / 10 ps
     - func
   * - clk_fab
     - fabric clock gate output
     - 1882.353 ps
     - 50 / 10 ps
     - func
   * - clk_cfg
     - configuration clock gate output
     - 3764.706 ps
     - 80 / 10 ps
     - func
   * - scan_clk
     - port ``scan_clk``, west edge
     - 10 ns
     - 200 / 10 ps
     - shift

The root clock is ``llr_clock_mux``, which selects ``scan_clk`` when ``scan_mode`` is high and ``clk_link`` otherwise. Three identical ``llr_clock_gate`` instances follow it, for the link clock (enable tied high), the fabric clock and the configuration clock. Their test enable is ``scan_en``. Because the three clocks share one root and one gate delay, their rising edges stay aligned.

A two-bit phase counter drives the gate enables. It runs freely and no functional reset touches it. At each root edge it loads 0 when ``div_sync`` is high and otherwise increments. The fabric gate is enabled when the phase is 1 or 3 and the configuration gate when the phase is 3, taken combinationally from the counter and held by the latch of the gate. clk_fab therefore rises at the edges where the phase goes from 1 to 2 and from 3 to 0, and clk_cfg where it goes from 3 to 0. Link logic that must act once per slower cycle uses ``fabric_edge_next`` (phase 1 or 3) and ``config_edge_next`` (phase 3), which are high in the link cycle that ends on such an edge.

clk_fab and clk_cfg are generated clocks on the gate outputs (``-edges {1 2 5}`` and ``{1 2 9}``). Their rising edges are clk_link edges, so every path between the three clocks is timed at the link period, with the larger setup uncertainty of the two clocks. No multicycle or false path is used inside or between the functional clocks.

Resets
------

Each reset input is asynchronous and passes an ``llr_sync`` in its own domain, which gives an active-high synchronous reset. All flip-flops use synchronous resets, because no ASAP7 scan flip-flop has an asynchronous one. No port accepts a transfer while the logic behind it is in reset. The minimum lengths and what each port shows are listed in the interface specification, section Resets.

.. list-table::
   :header-rows: 1
   :widths: 13 42 45

   * - Reset
     - Clears
     - The minimum length covers
   * - ``rst_link_n``
     - all link-domain state (transmit, receive, queue, credits, ordered sets, statistics) and the fabric-clocked registers that follow link state (gearbox write pointer, delivery valids). The own epoch is kept and steps by one. The router handshakes, ``mac_rx_tready``, ``mac_tx_tvalid`` and ``os_tx_valid`` are held low. The phase counter, the fabric boundary registers and the configuration domain keep running.
     - an assertion that misses a clock edge, and two fabric edges with the delayed reset high, because the fabric-clocked registers that it clears change only at a fabric edge
   * - ``rst_fab_n``
     - the router boundary registers. Admitted frames in the gearbox, queued frames and credits are kept.
     - a missed edge, two synchronizer stages, the fabric edge at which ready and valid fall, and the next one, at which the boundary registers clear
   * - ``rst_cfg_n``
     - the AXI4-Lite slave, the control registers, which return to their reset values, and the own epoch. Statistics are kept.
     - a missed edge, two synchronizer stages and one configuration edge with the synchronized reset high

The link reset passes two more flip-flops after its synchronizer. The synchronizer output closes the router handshakes two link cycles before the delayed reset starts to clear the link state, so ``fab_tx_ready`` and ``fab_rx_valid`` are low from at least one fabric edge before any fabric-clocked link state clears. No router transfer therefore completes into logic that is being reset. ``mac_rx_tready`` is low whenever the link state is in reset.

The fabric reset passes a third flip-flop after its synchronizer. The second stage forces ``fab_tx_ready`` and ``fab_rx_valid`` low at the next fabric edge, and the third clears the boundary registers (the registered credit, pending and admission flags and the sampled ``fab_rx_ready``) one fabric cycle later. A frame taken at the last edge before ready falls has moved into the gearbox by then, and a frame offered to the router at that edge and refused is presented again later, so no frame is lost or delivered twice. ``fab_rx_data`` and ``fab_rx_vc`` carry no meaning while ``fab_rx_valid`` is low and are not cleared.

A link reset never resets the AXI4-Lite slave, so an access in flight always completes, and a read of a link counter during a link reset returns the cleared counter. After ``rst_link_n`` the link initializes with the partner as described above.

When all three resets are asserted together every port is idle. They can be released in any order. ``div_sync`` must pulse at least once while all three are asserted, because the phase, and with it both divided clocks, is unknown until the first pulse. It may pulse only in a link cycle that ends on an edge where all three clocks rise, which leaves a correctly running counter unchanged.

Modes and scan
--------------

The modes are ``func`` and ``shift``. In shift mode ``scan_mode`` selects ``scan_clk`` at the root mux and ``scan_en`` opens all three clock gates, so the dividers are bypassed and all flip-flops shift on scan_clk. The block has 16 scan chains, each within one clock domain, on ``scan_in[15:0]`` and ``scan_out[15:0]``. ``scan_out`` is tied low in RTL and driven by the chains after scan insertion.

Floorplan
---------

The die is a 2.4:1 rectangle with the long side north. Its size is derived from the synthesized area for a utilization of 53%, counted as standard-cell and macro area over core area, with a core margin m of 2.16 um on every side:

.. math::

   (W - 2m)(H - 2m) = (A_{cells} + A_{macros}) / 0.53, \qquad W = 2.4 \, H

The macros take A_macros = 4 x 16.72 x 84.00 + 16 x 8.36 x 33.60 = 10,112 um2 by their LEF outlines. The first synthesis at NUM_VC = 8 gives A_cells = 7,962 um2, so the core must hold 18,074 / 0.53 = 34,102 um2. The core height is rounded up to whole rows of 0.270 um and the core width to whole sites of 0.054 um, which gives a die of 293.544 x 122.310 um and a core of 289.224 x 117.990 um, or 34,125.5 um2. Placement adds buffers and resizes cells, and the placed utilization is 57.6%. The floorplan script derives the die from the synthesized netlist at every run, so these figures follow the netlist. The figures of each run are kept in the run record (``runs/``).

Before synthesis the cell area was estimated from the register count. About 13,000 flip-flops (gearbox, boundary registers, pipelines, skid buffer, tag file, queue lists, statistics) make about 4,700 um2, and the two CRC-32 trees, control, hold buffers and growth at routing brought the estimate to about 9,000 um2. Synthesis found 13,017 registers.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - First synthesis, NUM_VC = 8
     - Count
     - Area (um2)
   * - standard cells
     - 54,107
     - 7,962
   * - without buffers and tie cells
     - 50,989
     -
   * - registers
     - 13,017
     -
   * - clock gates
     - 66
     -
   * - macros, Liberty area
     - 20
     - 9,907
   * - macros, LEF outline
     - 20
     - 10,112

The four replay macros stand in the south-west corner in two facing pairs with their pins toward a shared channel, under the transmit logic and the ``mac_tx_`` pins. They are 84 um tall, so H must leave room above them for the transmit logic. The sixteen receive-queue macros form a two-row array in the south-centre and south-east, in facing pairs, ordered along x by frame bit so that read data rises to the ``fab_rx_`` pins without crossing. A full-height logic column between the two arrays holds the receive check and the queue manager. Macros use only orientations R0 and MY, so that their M4 pins stay horizontal. Channels between facing macros are at least 8 um wide, which leaves room for about five hold buffers on each macro input. Macros are placed by script from their instance names, and pins from their bus names.

::

   north | mac_tx | mac_rx | os | clk_link div_sync | fab_tx            | fab_rx            |
         | MAC boundary, egress | RX check, OS  | ingress, gearbox  | delivery, egress  |
         | TX launch, credit    | queue manager |                                       |
         | [P][P]  [P][P]       | logic column  | [Q][Q] [Q][Q] [Q][Q] [Q][Q]           |
         | replay macros        |               | [Q][Q] [Q][Q] [Q][Q] [Q][Q]           |
   south | no pins (SerDes row)                                                          |

The north edge carries the MAC, ordered-set and router buses. From west to east they are ``mac_tx_``, ``mac_rx_``, ``os_tx_``, ``os_rx_``, ``clk_link`` and ``div_sync`` at the centre, ``fab_tx_`` and ``fab_rx_``. Within a group the signals follow the order of the port table in the interface specification, and each bus is in ascending bit order with bit 0 to the west. The west edge carries AXI4-Lite, the resets and scan. The south edge abuts the SerDes row and the east edge the next port, so neither carries pins. North pins are on M5 and M7, at most every other track. The west pins are on M4 and M6, the horizontal layers, because a pin on a vertical layer at a vertical edge has no access point for the router. Signal routing uses M1 to M7.

The power grid has M1 and M2 rails, M5 and M6 straps, and an M7, M8 and M9 mesh at an 8.1 um pitch whose M9 straps are the supply pins of the block. The M5 straps cross the macros and reach their M4 supply stripes. Every strap stops inside the core, short of the north pin band, so the pin tracks stay free. The strap pitches are set from the first IR-drop run against the specification's limit of 3% per rail, with 6 mW for each replay macro and 2.5 mW for each queue macro (64 mW in all). The block is one level, so the whole limit applies to it. Its IR-drop figures rest on the typical macro models and are estimates.

Clock tree
----------

The clock enters at the north centre. The test mux, the root buffer and the three root clock gates are placed together there, so the three clocks share one root and one gate delay. The trees are built as one skew group to one insertion target at or below 350 ps, and 420 ps is a ceiling for the divided clocks, not a target. Skew is held to 80 ps within each domain and between clk_link and each divided clock at both ends of every crossing path. Macro clock pins are sinks of the same group. Flip-flops, clock gates and the delay stages ahead of the root gates use LVT, and logic uses RVT and LVT. The tree is built of SLVT buffers (BUFx12 and BUFx16f), and SLVT is limited to 25% of cells.

The floorplan fixes the mux, its select inverter and the three gates side by side in the top row under the ``clk_link`` pin. The tree builder works from the mux output. It builds one register tree below each root gate and a small tree below each of the 64 enable gates, from SLVT BUFx12 buffers with wire delay estimated on M5. It clusters up to 20 registers within 40 um and places a buffer at least every 60 um of trunk, which keeps leaf and trunk wires short for the clock slew limit. The builder's own buffers on the short root net, and the delay chains it puts ahead of the fabric and configuration gates, are removed afterwards, and each root gate is delayed by LVT BUFx12 stages to the measured mean arrival of the slowest clock. The macro clock pins are taken off the tree before it is built, because the builder would otherwise give the macros a tree of their own that is clocked well ahead of the registers. The pins of each clock that face one macro channel then get a branch buffer at their centre and a leaf buffer each, and the branch is fed from the tree net whose arrival leaves two stages to the mean of the domain's registers. A leaf buffer whose latest sink arrives more than 30 ps after its domain's mean, and a macro branch whose latest macro pin arrives more than 10 ps after the mean of its domain's registers, becomes a BUFx16f. The 137 configuration registers are placed in a small region beside the AXI4-Lite pins, so that ordinary leaves of the clk_cfg tree serve them. Setup and hold are then repaired at the slow corner and hold at the fast corner, in the functional mode and then in shift mode, each corner in a session of its own.

Routing and ECO
---------------

Global routing uses M2 to M7 with a 25% capacity reserve, and setup and hold are repaired at the slow
corner on its estimate before detailed routing.

Routing moves the clock arrivals that the tree was balanced on, most of all where a leaf buffer hangs at the
end of a long feed wire. The routed layout is therefore extracted and every clock leaf is measured at the
slow corner against its domain's mean sink arrival, macro clock pins included. A leaf is changed when its
latest sink is more than 35 ps after that mean, which is half of the 70 ps spread aimed at, or when one of
its sinks sees more than 58 ps of clock slew. Where two or more leaves whose own inputs are late share a
feed, the feed's driver is the late stage: it moves to the centre of its leaves when it stands more than
10 um from it, and becomes a BUFx16f. A lone leaf whose input is late moves to the feed of a nearer leaf
that is on time below the same clock gate. Any other leaf, and a late leaf that cannot change its feed,
becomes a BUFx16f if it is a BUFx12, or moves to the centre of its sinks if it is a BUFx16f. Moving a late
leaf halfway towards its feed, tried in runs 14 and 17, lengthened its own wire and raised its clock slew
to as much as 93.6 ps for 3 ps less lateness, and is no longer made. Only the changed buffers are legalised,
their clock nets are routed again, and the layout is extracted and measured again, for at most three
rounds. A round that does not lower the spreads and the slew over their aims, or that leaves a DRC
violation, is dropped, and the ECO starts from the best round.

The ECO works on the routed and extracted layout in two
sessions. The first resizes cells for setup and inserts hold buffers at the slow corner, and the second
inserts hold buffers at the fast corner. The design is then routed again inside new global guides,
because a detailed route over the old wires did not converge. The new wires have not been seen by any
repair, so the slew is repaired once more at the slow corner on the extraction of the rerouted layout, and
the nets that this repair touches are routed again in the same way. Threshold swaps for the last setup
misses come last, because a swap keeps every pin and wire; they aim at 12 ps of setup slack at the slow
corner, so that sign-off reads at least 10 ps. Hold is mended last in the same way. Every reroute moves
wires of nets it was not asked to route (the detailed router rips up neighbours), which took 10 to 13 ps
of fast-corner hold from single endpoints in runs 14 and 17, and a hold buffer would need another reroute.
So for each endpoint under the 8 ps hold margin on the rerouted layout's extraction, the cells of its
worst path, from the launching register on, become their regular-threshold twins one at a time while the
endpoint gains and no pin of the cell falls under the margin (``flow/eco_hold_vt.tcl``, at the fast corner
in each mode); a swap whose cell then has a pin under 12 ps of setup slack at the slow corner is taken
back. On run 17's rerouted layout this made 19 swaps, all of them launching registers, and took hold at
the fast corner from -2.5 to +8.0 ps in both modes with setup unchanged at +8.1 ps.

A clock stage then works on the ECO's routed and extracted layout at the slow corner. A leaf whose
registers leave a clock pin over 60 ps of slew is split in two along its longer side. Above the leaves,
a net with a pin over 56 ps gets a chain of repeaters, one every 80 um or less, to each load more than
120 um from its driver (75 um behind a root gate or port, which cannot be made stronger), and a clock
buffer that still drives a pin over that aim becomes a BUFx24. A repeater costs about 28 ps at the slow
corner, more than the shorter wire saves below about 120 um, so shorter nets are left to the stronger
driver (run 24). A clock buffer that drives at least four loads and is already a BUFx24, or read over
75 ps before its swap, is split in two along its longer side where a buffer feeds it (a split behind a
clock gate loads the gate, run 25), and a near load over the aim gets one repeater where its registers
arrive at least 33 ps before the latest clk_link sink. A link-clock gate whose enable is launched by
clk_fab or clk_cfg registers more than 60 ps after its clock pin gets delay cells ahead of that pin, as
far as its registers' latest arrival below the latest clk_link sink and their setup slack to registers
outside the gate allow: a gate's clock pin lies a gate and two buffer levels ahead of its registers, so
without them the crossings that end at its enable reached 120 ps of skew (run 24). A last hold round follows at the fast corner, once in each mode, with the constraints'
variation derates in place, and puts a delay cell at the pin of each endpoint that the repair leaves under
the margin, so that no other load of its net is delayed. It keeps hold cells off the output nets of the
registers behind delayed gates, whose clock paths grow more from the fast to the slow corner than the
rest of the tree, so that their loads' hold misses get those endpoint delay cells instead (run 26). A new
cell whose net is over the slow corner's signal slew limit scaled to the fast corner (113 ps), or whose
farthest load lies more than 40 um away, is taken out again and its endpoints get those delay cells too,
since the stage's new nets carry no routed wire (run 27). The touched nets are routed again as in the ECO.
Between the two, a tree touch-up judges every tree net on the routed slews of the clock stage's result: a
net over 61.5 ps at the slow corner gets its driver moved towards its loads or its far buffer loads pulled
in, each move kept only where the placement estimate, scaled to the routed slews, shows the worst of the
nets it changes falling, a net it lengthens staying 12 ps under the aim and every clock's earliest and
latest sink within 2 ps; the moved nets are routed again resistance-aware, which keeps them on M6 and M7
(run 28).
Fill follows, and the database is written before the final extraction, which would drop the router's
patch wires.

Timing risks
------------

.. list-table::
   :header-rows: 1
   :widths: 32 18 50

   * - Path
     - Clocks
     - Plan
   * - 512-bit CRC-32 trees, transmit and receive
     - link
     - two pipeline stages each
   * - replay read to the MAC output
     - link
     - read data registered beside the macros before it travels north
   * - gearbox, 1024 to 512 bits
     - fab to link
     - storage read through a two-way select, placed between the router pins and the transmit logic
   * - ordered-set returns into the admission and launch grants
     - link to link and fab
     - CRC-8 check ahead of the input register, then one cycle from the register with 7-bit differences and compares
   * - ``mac_tx_tready`` into the launch grant
     - link
     - kept out of the grant by a sixth skid buffer entry
   * - replay timer and ``INIT_QUIET`` compares with the control registers
     - cfg to link
     - registered one cycle ahead
   * - router inputs
     - fab
     - captured in clk_fab registers beside the pins, never in link-domain registers
   * - queue read address into the two-clock macros
     - link to fab
     - registered in the link domain on the fabric edge
   * - register reads of link counters
     - cfg to link to cfg
     - read address and selected counter registered in the link domain
   * - router transfer into the next ready
     - fab
     - the ready register input takes the current transfer straight from the ports
   * - ``div_sync`` into the phase counter and gate enables
     - link
     - input delay of 0 to 376 ps against clk_link, checked at the slow and fast corners

The macro paths in this table are timed against the typical macro models, so their slack is an estimate.

Sizes and margins
-----------------

The buffers and the credit loop are sized as bandwidth times round trip (CXL.mem Performance Implications, section 14). The round trip of 300 ns is the whole credit loop, from a frame's admission to the return of its credit at the admission grant, and includes the pipelines of both blocks. Where a figure derived here differs from a target in the requirements, the target stands.

.. list-table::
   :header-rows: 1
   :widths: 30 25 45

   * - Item
     - Value
     - Derivation
   * - Link clock
     - 1.0625 GHz, 941.176 ps
     - lane rate / 100
   * - Beat rate
     - 544 Gb/s
     - 512 bits per link cycle
   * - Bandwidth-delay product
     - 15,000 bytes, 117.2 frames
     - 400 Gb/s x 300 ns, frames of 128 bytes
   * - Replay window
     - 128 frames, 256 beats
     - 16 KB of replay memory, 328 ns at 400 Gb/s
   * - Receive credits
     - 128 frames
     - 16 KB of queue memory in slots of 128 bytes
   * - Credits one VC can hold
     - 1 + (128 - NUM_VC), 121 at 8 VCs
     - 15,488 bytes, 310 ns at 400 Gb/s
   * - Sequence number
     - 12 bits
     - more than twice the window
   * - NUM_VC
     - 8, 4 to 8 accepted
     - 50,989 logic cells at the first synthesis, and one VC moves about 450 cells, so 8 comes nearest the estimate of 52,000 cells

Both memories cover 117.2 frames with room to spare at 400 Gb/s. At the beat rate, however, one frame leaves every 1.882 ns. The 121 credits of one VC then cover a loop of 121 x 1.882 = 228 ns, and the 128-frame window covers 241 ns of the shorter replay loop (launch to ACK). The credits bind first. Ordered sets return the two credit groups in turn and a return waits for a fabric edge, so one beat per link cycle on a single VC needs a loop of at most about 220 ns. The 100% beat-rate figures are therefore measured with a loop of at most 200 ns. A second run closes a 300 ns loop with ``mac_tx_tready`` paced to 400 Gb/s and must show no window or credit stall. The requirements ask for one beat per link cycle and for memories that cover 300 ns at 400 Gb/s. With the memory sizes that they fix, both cannot hold in the same loop, so one beat per link cycle is specified for a loop of up to about 220 ns and 400 Gb/s for a loop of 300 ns.

The block's own share of the loop is about 24 link cycles (23 ns), counted through the pipeline as built, with the router taking each frame at the first fabric edge it is offered and with the fabric-edge waits at their average. The rest of the 300 ns belongs to the MACs, the SerDes and the wire.

.. list-table::
   :header-rows: 1
   :widths: 55 25 20

   * - Step
     - Unit
     - Link cycles
   * - router transfer into the gearbox, beat 0 into S0 at the next link edge
     - ``llr_tx_ingress``, ``llr_tx_launch``
     - 1
   * - S1 to S4, beat 0 in the output register
     - ``llr_tx_egress``
     - 4
   * - both beats transferred at ``mac_tx``
     - ``llr_tx_egress``
     - 2
   * - input register, two CRC-32 stages and the verdict at the partner
     - ``llr_rx_check``
     - 3
   * - queue append, arbitration in the link cycle before a fabric edge, read address to the queue macros at that edge
     - ``llr_rx_queue``
     - 3.5
   * - macro read at the next fabric edge, data into the ``fab_rx_`` registers at the one after
     - ``llr_rx_memory``, ``llr_rx_egress``
     - 4
   * - router take at the next fabric edge and delivered count
     - ``llr_rx_egress``, ``llr_rx_queue``
     - 3
   * - ordered set built with CRC-8 into the ``os_tx_`` register and transferred
     - ``llr_os_tx``
     - 2
   * - return from the ``os_rx_`` input register into the ready register at the next fabric edge
     - ``llr_os_rx``, ``llr_tx_credit``, ``llr_tx_ingress``
     - 1.5
   * - total
     -
     - 24

The north edge carries 3,339 pins at NUM_VC = 8: 563 each for ``mac_tx_`` and ``mac_rx_``, 66 for ``os_tx_``, 65 for ``os_rx_``, 2 for ``clk_link`` and ``div_sync``, 1,044 for ``fab_tx_`` (including the 8 ``fab_tx_pending`` pins) and 1,036 for ``fab_rx_``. Pins on alternate tracks give one pin per 0.096 um on M5 and one per 0.128 um on M7, 18.2 pins per micron together, so the pins span 183 um. The router buses need 114 um of the east half and the MAC and ordered-set buses 69 um of the west half, so the die must be at least 229 um wide. The edge is 183 / W full, which is 62% at W = 293.5 um. The requirements expect roughly 70%. A wider die stays within the density rule and only lowers the fill.

Protocol models
---------------


``make model`` checks two Murphi models with rumur. ``llr_link.m`` carries frames from one end to the other and ordered sets both ways, with loss and corruption on both channels and link resets, port resets and CTRL.reinit at either end at any time (frames flow one way only, since the two directions share nothing but initialization and the ordered-set channel, which the model keeps). It checks that no frame is lost, repeated, reordered within a VC or accepted from before an INIT, that every credit and replay slot is held exactly once, and that after the last fault the link drains and every credit returns, with each timer expiring only when nothing else can move. ``llr_pipeline.m`` steps the transmit path one link cycle at a time, from admission with the credit bypass through the gearbox, launch, S0 to S4, the replay buffer and the skid buffer, with ACK, NAK and credit returns in any cycle, a replay timer that may expire in any cycle in which the RTL lets it, and ``mac_tx_tready`` random. It checks that the replay buffer never holds a mixed frame, that beats leave as whole frames in order, that no credit or gearbox slot is granted twice, that the skid buffer never overflows and never stalls a launch at full rate, and the NAK-to-replay limit.

============================================  ==========  ======
Run (window 2, sequence numbers mod 8)        States      Time
============================================  ==========  ======
link, 1 VC and 1 shared credit, 2 faults      17.0 M      52 s
link, 2 VCs of 1 credit, 2 losses             12.7 M      53 s
pipeline, 2 VCs, 1 shared credit, skid 6      2.2 M       55 s
============================================  ==========  ======

Times are for 15 threads. ``make model-wide`` adds three faults, two VCs with resets, and two VCs sharing one credit (without faults, and with two lost ordered sets), each under 4 minutes. ``make model-counterexamples`` runs the earlier rules below and expects each to fail. Credit groups hold one VC and the epoch two bits, no side re-initializes three times while one of its ordered sets is in flight, and in the message model the replay, NAK and refresh timers expire only with nothing in flight, as they do when every timeout is longer than the loop. Shorter replay timeouts are covered by the pipeline model's timer.

The models had to fix these rules. Every ACK or NAK carries a credit group, the pending one or else the next in turn. A gearbox entry is freed when its second beat is read. A launch needs ``mac_tx_tready`` high and room in the six-entry skid buffer for two beats beyond those in S0 to S4 and the skid buffer after this cycle's transfer. Six entries keep a full-rate stream, and five stall it. The worst time from a NAK at ``os_rx`` to its first replayed beat is 7 link cycles.

An ACK during a replay frees the slots that it covers and leaves the replay pointer where it is, so frames that it covers and that have not yet been replayed are still sent, and the partner drops them as duplicates. Both models instead move the pointer to the new base when an ACK passes it, which ends a one-frame replay that the RTL would still send.

Counterexamples, with the fix that the models and the RTL now carry. The bench does not replay these traces cycle by cycle: ``ordered_sets`` checks that every credit returns after runs of lost ordered sets, ``reinit`` re-initializes from either end at any time, and ``nak_sweep`` sends a NAK at every offset from a launch with ``mac_tx_tready`` high. No bench run yet sends a NAK while ``mac_tx_tready`` is low, so the third trace rests on the pipeline model alone. The fourth is caught by bench runs ``short_timeout`` and ``nak_repeat_short``.

1. Epoch reused after ``rst_link_n``. B answers A's INIT twice. A enters RUN, sends its done INIT and frame 0, and B accepts frame 0. A link reset returns A to epoch 0, and B's second INIT (echo 0) takes A straight back to RUN at sequence 0. B never sees an INIT with echo_valid 0, so it still expects 1: A's next frame 0 is dropped as a duplicate and then freed by B's ACK, and is lost. In a second trace B resets while A's done INIT is in flight, enters RUN on it, and accepts A's replayed frame 0 twice. Fix: ``rst_link_n`` does not clear the epoch, which advances at every INIT entry including the one after a link reset. Only ``rst_cfg_n`` clears it (a port reset asserts all three resets), and such a reset must outlast the loop and any done INIT that the partner still holds. The model takes this as an assumption and does not prove it.
2. Credit return lost. B's router takes a frame and the credit-only ordered set with the new count is corrupted. No later ordered set carries that group, because its count equals the last value sent, so the credit never returns and a VC at its limit never sends again. Fix: while running, every credit group is sent again at least once every 256 link cycles, even when its counts have not changed. The model has this refresh as a timer that expires only when nothing else can move.
3. Half frame after a NAK. A NAK registered while ``mac_tx_tready`` is low, with a frame's first beat waiting in the skid buffer and its second in S3, sends the first beat alone if beats are withheld by stage. Fix: a NAK withholds every beat not yet transferred, in S0 to S4 and the skid buffer, except the second beat of a frame whose first beat has been transferred. The RTL also completes a frame whose first beat is presented but not yet taken, because AXI4-Stream never lets tvalid fall before a transfer. The model checks the narrower rule.
4. Replay restarted before its first beat. A NAK sampled in every cycle, or a replay timer that expires a few cycles after a replay starts, restarts the replay every 5 cycles, just before its first beat reaches the skid buffer, so no beat is ever presented and the link stops. Fix: a replay waits from its start until its first beat is transferred at ``mac_tx``, and meanwhile the timer is held and a NAK for the frame that the replay starts from is ignored. The pipeline model finds the trace with either half of the rule switched off (``cx_repeated_nak`` and ``cx_replay_timer``, against a limit of 16 cycles so that the restart is seen to repeat). The message model cannot show it, because no restart takes back a frame that it has put on the channel.

The earlier faults DR2 (a launch that is not atomic), and a ready register that does not count the current transfer, are found again. Left out: data in the second direction, the receive pipeline that takes a slot at beat 0 before the verdict, frames cut short by a reset (covered by corruption), delivery to the router and the statistics.
