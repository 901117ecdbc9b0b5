Tetrahedrite-LLR Integration Notes
==================================

Tetrahedrite-LLR is delivered as one hard port tile, and the training accelerator places 18 of them side by side along the SerDes row. Each tile abuts the SerDes row on its south edge, has the next port to its east beyond a routing channel, and connects to its MAC and to the fabric router through pins on its north edge. The chip provides the link clock, a divider alignment pulse, three resets and the configuration bus, and its neighbours must follow the rules below. Port names, timing budgets and protocol behaviour are given in the interface specification.

Run 30 is the run of record of release 1.2. It was built by ``make signoff`` on 8 threads from a clean checkout at commit 018f329, and its sign-off run ended in SIGNOFF PASS with 28 checks passed, and the release run on the same build (``signoff run --release``) with 29. The tables and figures below are from its final database, its views and its sign-off runs (the power by clock from the release run, whose per-instance power equals the first run's). The make targets named with them rebuild them for another layout, given its final database, parasitics and sign-off run in ``CHECKS_FINAL_DB``, ``CHECKS_FINAL_SPEF`` and ``CHECKS_POWER_RUN`` (``CHECKS_CLOCK_DB`` and ``CHECKS_CLOCK_SPEF`` for the clock report). ``make integration-figures`` runs all of them but the clock report.

The outline, the pins by edge and layer and the supply grid of release 1.2 are those of releases 1.0 and 1.1, while its clock arrivals, port margins, scan chains, IR drop and power differ. The figures of release 1.1 (run 21, commit 65b0cac) remain in the history of this file, in its version of commit 76589aa, and those of release 1.0 (run 11, commit 588ac49) in its version of commit ed4eaad.

Tiling
------

The tile is 296.19 um wide and 123.39 um tall, and it is placed in orientation R0 only. The north pins of every copy must follow the order in which the MAC and the router place theirs, and only the unmirrored tile gives that order.

.. list-table::
   :header-rows: 1
   :widths: 18 62 20

   * - Orientation
     - Effect
     - Allowed
   * - R0
     - as designed
     - yes
   * - MY
     - The north order runs ``fab_rx_``, ``fab_tx_``, ``div_sync`` and ``clk_link``, ``os_rx_``, ``os_tx_``, ``mac_rx_``, ``mac_tx_`` from west to east, every bus with its highest bit to the west, so the router buses stand where the MAC expects its own and every bus would cross its neighbour's. The west pins move to the east edge.
     - no
   * - MX, R180
     - The north pins face the SerDes row.
     - no

The abstract obstructs M1 to M7 over the whole outline, so the west pins (AXI4-Lite, resets and scan) can only be reached from outside the tile. Above M7 it blocks only the M8 straps and the M9 supply pins, and the chip may route over the tile between them. In a row of abutted copies the west edge of every copy but the westmost faces the east edge of its neighbour, and no route can reach those pins. The row must therefore leave a routing channel west of every copy. Routed on every other track of M5 and M7, as the pins are, a channel carries 18.2 signals per um, and the 144 west pins need at least 7.9 um. A copy pitch of 307.8 um (38 pitches of the M9 supply straps) gives an 11.61 um channel and keeps the supply straps of all copies on one grid (see Power). The north pins stay 4.04 um from the west corner and 4.08 um from the east corner, so a channel can be entered from the north, provided the MAC and router neighbours leave it open. The SerDes row and the north neighbours must follow the same copy pitch.

Clocks and div_sync
-------------------

``clk_link`` comes from the MAC PLL at 1.0625 GHz and enters at the centre of the north edge. The tile makes clk_fab (531.25 MHz) and clk_cfg (265.625 MHz) from it with clock gates, so the router and the configuration master must run synchronously to these clocks, in the same phase.

The phase of both divided clocks is set by ``div_sync``. The chip must drive it from one source to every port tile and to the router, so that all of them share one phase. It must meet these rules:

* It is launched from clk_link and arrives at every port with an input delay between 0 and 376 ps against ``clk_link`` at that port's boundary. This budget is in the SDC of the tile and is checked at the slow and fast corners.
* It pulses for exactly one link cycle at least once while all three resets of the tile are asserted. Until that pulse the phase is unknown.
* It is high only in a link cycle that ends on an edge at which clk_fab and clk_cfg rise in every port and in the router. A pulse at such an edge leaves a running divider unchanged. A pulse at any other edge moves the divided clocks and is not allowed once any reset has been released.

``scan_clk`` enters on the west edge and is used only in shift mode, at 100 MHz.

The chip balances ``clk_link`` at each port against the insertion delay below. The port budgets are counted from the mean arrival at the tile's registers, so the MAC and router registers of a port must see ``clk_link`` with that mean delay added. The Liberty models carry the spread as their minimum and maximum clock tree paths.

.. list-table:: clk_link insertion delay in ps, run 30
   :header-rows: 1
   :widths: 16 14 14 14 21 21

   * - Corner
     - Mean
     - Minimum
     - Maximum
     - Liberty minimum (rise)
     - Liberty maximum (rise)
   * - slow
     - 338.9
     - 309.0
     - 384.0
     - 299.5
     - 390.6
   * - typical
     - 260.0
     - 234.8
     - 289.3
     - 229.5
     - 293.7
   * - fast
     - 217.2
     - 194.4
     - 242.7
     - 190.9
     - 246.0

The rows are from the clock report (``checks/clock_report.sh``, run by ``make check-clocks``) over the 10,341 clk_link sinks, and the Liberty columns from the models of ``make views``. Run 30 meets the specification's insertion target of 350 ps at the slow corner with its mean arrival. Its latest clk_link sink arrives 45.1 ps after the mean at the slow corner, and at every corner the Liberty minimum and maximum enclose the earliest and the latest arrival of the clock report.

``div_sync`` is checked against its window of 0 to 376 ps after the ``clk_link`` edge at each port's boundary. The margins that run 30 leaves inside the window are the port budget figures of the ``div_sync`` group: 191.0 ps late and 101.4 ps early at the slow corner, 362.9 ps late and 43.2 ps early at the fast corner. The chip's distribution must bring the one pulse to all 18 ports and the router within the window, in the same link cycle.

The tile must leave at least 5 ps of hold margin at every port at the fast corner, because the same paths timed flat in the chip's netlist read a few ps worse than in the tile's own run. Run 30 leaves at least 26.9 ps at every port group at the fast corner (the ``os_`` inputs) and 27.1 ps or more at the others (see Port budgets).

Reset sequencing
----------------

The resets are asynchronous inputs, synchronized inside the tile, and all flip-flops have synchronous resets. ``clk_link`` must therefore run while any reset is asserted and before any reset is released. At power-up:

1. Start ``clk_link`` with ``rst_link_n``, ``rst_fab_n`` and ``rst_cfg_n`` low and with ``scan_mode`` and ``scan_en`` low.
2. Pulse ``div_sync`` once as described above.
3. Hold each reset for at least its minimum length while the clock runs: 8 link cycles for ``rst_link_n``, 4 fabric cycles (8 link cycles) for ``rst_fab_n`` and 4 configuration cycles (16 link cycles) for ``rst_cfg_n``.
4. Release the resets in any order.

After ``rst_link_n`` is released the tile initializes the link with its partner by itself. Any one reset may later be asserted alone during traffic, with the same minimum length. The interface specification lists what each port shows during and after each reset.

The tile's link epoch is kept through ``rst_link_n`` and cleared only by ``rst_cfg_n``, so that a stale INIT from the partner cannot complete a new handshake after a link reset. A reset of both ``rst_cfg_n`` and ``rst_link_n`` restarts the epoch from 0, and a stale INIT of epoch 0 could then complete the handshake while the partner still runs. Whenever the chip asserts both while the link partner may be running, it must therefore hold ``rst_link_n`` for at least the ordered-set round trip of the link plus 16 link cycles, as the interface specification gives in section Resets. At power-on, when the partner has received nothing from the tile since its own reset, the minimum lengths of step 3 are enough.

MAC and link partner
--------------------

The MAC carries frames as two-beat AXI4-Stream packets and ordered sets on a separate 64-bit channel. ``mac_tx_tready`` may be low in any cycle, and a MAC running at 400 Gb/s lowers it on about a quarter of the cycles. ``os_tx`` is a valid/ready channel, and an ordered set presented on it is held until ``os_tx_ready`` takes it. ``os_rx`` has no ready, and the MAC may present one ordered set in each cycle. The partner at the far end of the link must be another Tetrahedrite-LLR.

Because frames and ordered sets travel on separate channels, the MAC and the link partner must bound their skew. A frame beat and an ordered set presented in the same cycle at the partner's transmit ports must reach this tile's receive ports within ``INIT_QUIET`` - 1 link cycles of each other, in either order. ``INIT_QUIET`` resets to 32 link cycles. Where the path skews more, a larger ``INIT_QUIET`` must be written at both ends and the link re-initialized with ``CTRL.reinit``.

One beat per link cycle is sustained in each direction when the whole credit loop, from admission at one tile to the credit's return at its admission grant, is at most about 220 ns. At 300 ns the tile sustains 400 Gb/s. The derivation is in the plan, section Sizes and margins.

Router
------

The router offers one frame at a time on ``fab_tx`` and may pick any VC whose ``fab_tx_ready`` bit is high. It must drive ``fab_tx_pending[v]`` high in every fabric cycle in which it holds a frame for VC v that has not been transferred, because the credit-starved and idle counters rely on it. On ``fab_rx`` the router must accept that ``fab_rx_valid`` is not sticky, and it signals per VC on ``fab_rx_ready`` whether it can take a frame. ``fab_rx_data`` and ``fab_rx_vc`` are meaningful only while ``fab_rx_valid`` is high, and no reset clears them. Both router handshakes close before the logic behind them is reset. The router ports are timed against clk_fab with a budget of 941 ps.

Configuration bus
-----------------

The configuration master connects through AXI4-Lite with 12-bit byte addresses, 32-bit data and no protection signals. It runs on clk_cfg with a budget of 2.07 ns. A link reset leaves the bus working, so software can read the statistics while the link restarts.

Port budgets
------------

Every port is timed against the budget of the interface specification, written as input and output delays in the functional SDC against the mean clock arrival. The table gives the worst slack left in each port group at each corner, from ``make port-budgets`` on the final database with its extracted parasitics, one corner per session. A positive figure is margin that the chip may use. The ``fab_`` group is the router, ``cfg_`` the AXI4-Lite bus, and ``div_sync`` has no outputs.

.. list-table:: Worst slack at the ports in ps, run 30
   :header-rows: 1
   :widths: 16 16 17 17 17 17

   * - Group
     - Corner
     - Input setup
     - Input hold
     - Output setup
     - Output hold
   * - ``mac_``
     - slow
     - 6.4
     - 36.3
     - 91.4
     - 107.8
   * - ``mac_``
     - typical
     - 115.6
     - 37.0
     - 234.5
     - 73.9
   * - ``mac_``
     - fast
     - 172.1
     - 27.1
     - 320.0
     - 55.1
   * - ``os_``
     - slow
     - 13.0
     - 27.1
     - 224.6
     - 78.8
   * - ``os_``
     - typical
     - 134.9
     - 30.2
     - 332.0
     - 48.4
   * - ``os_``
     - fast
     - 200.4
     - 26.9
     - 393.3
     - 31.0
   * - ``fab_``
     - slow
     - 71.3
     - 81.9
     - 470.4
     - 103.6
   * - ``fab_``
     - typical
     - 319.5
     - 53.7
     - 605.9
     - 71.1
   * - ``fab_``
     - fast
     - 459.5
     - 35.3
     - 678.8
     - 52.5
   * - ``cfg_``
     - slow
     - 869.1
     - 114.2
     - 1049.2
     - 88.1
   * - ``cfg_``
     - typical
     - 1122.2
     - 72.3
     - 1235.6
     - 56.1
   * - ``cfg_``
     - fast
     - 1258.3
     - 48.4
     - 1338.9
     - 37.1
   * - ``div_sync``
     - slow
     - 191.0
     - 101.4
     -
     -
   * - ``div_sync``
     - typical
     - 304.2
     - 64.4
     -
     -
   * - ``div_sync``
     - fast
     - 362.9
     - 43.2
     -
     -

Run 30 meets every port budget at every corner. The least margins are 26.9 ps of hold at the ``os_`` inputs at the fast corner and 6.4 ps of setup at the ``mac_`` inputs at the slow corner.

Pins
----

The north edge carries the MAC, ordered-set and router buses, with pins on M5 and M7 at most on every other track. The neighbours place their own pins in the same order, so the buses run straight across. From west to east:

.. list-table::
   :header-rows: 1
   :widths: 8 16 60 16

   * - Order
     - Group
     - Signals, west to east
     - Pins
   * - 1
     - ``mac_tx_``
     - tdata, tuser, tlast, tvalid, tready
     - 563
   * - 2
     - ``mac_rx_``
     - tdata, tuser, tlast, tvalid, tready
     - 563
   * - 3
     - ``os_tx_``
     - data, valid, ready
     - 66
   * - 4
     - ``os_rx_``
     - data, valid
     - 65
   * - 5
     - centre
     - ``clk_link``, ``div_sync``
     - 2
   * - 6
     - ``fab_tx_``
     - data, vc, valid, ready, pending
     - 1,044
   * - 7
     - ``fab_rx_``
     - data, vc, valid, ready
     - 1,036

Every bus is in ascending bit order, bit 0 to the west. The pin counts are for NUM_VC = 8. The MAC and ordered-set groups lie in the west half and the router groups in the east half. The west edge carries the AXI4-Lite bus, the three resets and the scan ports (144 pins), on M4 and M6 at most on every other track. The south and east edges carry no pins. Exact pin positions are given by the LEF abstract.

.. list-table:: Pins by edge and layer, run 30
   :header-rows: 1
   :widths: 25 25 25 25

   * - Edge
     - Layer
     - Pins
     - Direction of the layer
   * - north
     - M5
     - 1,913
     - vertical
   * - north
     - M7
     - 1,426
     - vertical
   * - west
     - M4
     - 82
     - horizontal
   * - west
     - M6
     - 62
     - horizontal

The supply pins are 36 VDD and 36 VSS straps on M9 (see Power). On the north edge a pin may stand on every other track of M5 and M7, which gives 5,400 places over the 296.19 um edge.

.. list-table:: North edge fill, run 30
   :header-rows: 1
   :widths: 22 16 16 14 16 16

   * - Part
     - Pins
     - Places
     - Fill
     - First pin (um)
     - Last pin (um)
   * - west half
     - 1,258
     - 2,700
     - 46.6%
     - 4.044
     - 147.948
   * - east half
     - 2,081
     - 2,700
     - 77.1%
     - 148.112
     - 292.112
   * - whole edge
     - 3,339
     - 5,400
     - 61.8%
     - 4.044
     - 292.112

The pins are spread evenly over each half, so they reach from 4.04 um to 292.11 um while filling 61.8% of the places. The tables are printed by ``make pin-table``.

Scan
----

The tile has 16 scan chains on ``scan_in[15:0]`` and ``scan_out[15:0]``, each within one clock domain. For shift, ``scan_mode`` and ``scan_en`` are held high and ``scan_clk`` runs at up to 100 MHz. ``scan_mode`` then selects ``scan_clk`` at the clock root, and ``scan_en`` holds every clock gate open, the three root gates included, and selects the scan input of every register. The dividers are therefore bypassed and all flip-flops shift on ``scan_clk``. In functional mode both are held low, and the functional SDC holds ``scan_clk`` and ``scan_in`` at 0. In shift mode ``scan_in`` and ``scan_out`` have 2 ns of the 10 ns period outside the tile, and the tester holds ``clk_link`` low and the functional inputs still. The shift-mode SDC gives the held ``fab_`` and ``cfg_`` inputs the latest arrivals of their functional budgets at the clk_fab and clk_cfg periods. Release 1.1's shift-mode view computed them at twice those periods, and must not be used with release 1.2.

Chain N runs from ``scan_in[N]`` to ``scan_out[N]``. The chains hold 13,609 registers, 10,321 on clk_link, 3,151 on clk_fab and 137 on clk_cfg, and the longest chain takes 939 shift cycles, 9.39 us at 100 MHz. The table is printed by ``make scan-table``, which traces each chain in the final database from ``scan_out`` back to ``scan_in`` and finds each register's clock at its root gate. The RTL of release 1.2 has 13 more clk_link registers than release 1.1's, and the chains hold other registers in another order, so scan patterns made for an earlier release do not apply to release 1.2.

.. list-table:: Scan chains, run 30
   :header-rows: 1
   :widths: 8 12 10 35 35

   * - Chain
     - Clock
     - Length
     - First register (after ``scan_in``)
     - Last register (before ``scan_out``)
   * - 0
     - clk_link
     - 938
     - ``u_tx_egress.out_data[10]``
     - ``u_tx_egress.skid_data[4][16]``
   * - 1
     - clk_fab
     - 788
     - ``u_tx_ingress.frame_data[0][6]``
     - ``u_tx_ingress.frame_data[1][44]``
   * - 2
     - clk_link
     - 939
     - ``u_tx_egress.skid_data[3][68]``
     - ``u_tx_egress.skid_data[2][27]``
   * - 3
     - clk_link
     - 938
     - ``u_tx_egress.skid_data[2][85]``
     - ``u_tx_egress.s3_data[30]``
   * - 4
     - clk_fab
     - 788
     - ``u_tx_ingress.frame_data[1][20]``
     - ``u_tx_ingress.frame_data[0][32]``
   * - 5
     - clk_link
     - 938
     - ``u_tx_egress.skid_data[0][24]``
     - ``u_tx_egress.skid_data[3][51]``
   * - 6
     - clk_link
     - 938
     - ``u_tx_egress.skid_data[4][40]``
     - ``u_tx_egress.s2_data[123]``
   * - 7
     - clk_fab
     - 787
     - ``u_tx_ingress.frame_data[1][0]``
     - ``u_tx_ingress.frame_data[1][105]``
   * - 8
     - clk_cfg
     - 137
     - ``u_regs.write_address[4]``
     - ``u_regs.read_address[5]``
   * - 9
     - clk_link
     - 939
     - ``u_tx_egress.skid_data[3][36]``
     - ``u_tx_egress.skid_data[5][254]``
   * - 10
     - clk_link
     - 938
     - ``u_tx_egress.skid_data[3][254]``
     - ``u_tx_egress.s1_data[105]``
   * - 11
     - clk_link
     - 938
     - ``u_tx_egress.s1_data[79]``
     - ``u_tx_egress.s1_data[69]``
   * - 12
     - clk_link
     - 938
     - ``u_tx_egress.s1_data[73]``
     - ``u_tx_egress.s1_data[46]``
   * - 13
     - clk_link
     - 939
     - ``u_tx_egress.s1_data[37]``
     - ``u_tx_egress.s1_data[24]``
   * - 14
     - clk_fab
     - 788
     - ``u_clocks.u_sync_fabric.sync_stage1``
     - ``u_rx_egress.fab_rx_data[44]``
   * - 15
     - clk_link
     - 938
     - ``u_tx_egress.s1_data[22]``
     - ``u_tx_egress.s1_data[136]``

Power
-----

The power grid has rails on M1 and M2, straps on M5, M6 and M7, and a mesh on M8 and M9 whose M9 straps are the tile's supply pins, 36 for VDD and 36 for VSS. The figures below are printed by ``make grid-edges`` from the final database.

.. list-table:: Supply grid, run 30
   :header-rows: 1
   :widths: 10 14 12 22 10 10 22

   * - Layer
     - Direction
     - Width (um)
     - Pitch of each net (um)
     - From x (um)
     - To x (um)
     - Use
   * - M1
     - horizontal
     - 0.018
     - 0.54
     - 2.16
     - 294.03
     - cell rails
   * - M2
     - horizontal
     - 0.018
     - 0.54
     - 2.16
     - 294.03
     - cell rails
   * - M5
     - vertical
     - 0.120
     - 5.4, and 2.7 over the macros
     - 2.40
     - 292.28
     - straps, macro supply bars
   * - M6
     - horizontal
     - 0.288
     - 5.4
     - 2.40
     - 292.28
     - straps
   * - M7
     - vertical
     - 0.544
     - 8.1
     - 3.89
     - 288.73
     - straps
   * - M8
     - horizontal
     - 1.6
     - 8.1
     - 3.36
     - 290.46
     - mesh
   * - M9
     - vertical
     - 1.6
     - 8.1
     - 3.36
     - 290.46
     - mesh and supply pins

No rail or strap reaches the outline. Every one stops inside the core, which ends 2.16 um from each edge, so two copies never share a supply wire and each copy is fed through its own M9 straps. The horizontal layers lie at the same heights in every copy. The vertical straps repeat every 8.1 um, and 296.19 um is 36.57 pitches, so with abutted copies the pattern moves 4.59 um from one copy to the next and the same-net M9 straps on either side of a joint stand 12.69 um apart. At the copy pitch of 307.8 um named under Tiling the joint becomes 24.3 um, three pitches, and the M9 straps of all 18 copies fall on one 8.1 um grid that the chip's grid above them can follow.

.. list-table:: Vertical straps at the west and east edges, run 30
   :header-rows: 1
   :widths: 12 12 38 38

   * - Layer
     - Net
     - First strap centre from the west edge (um)
     - Last strap centre from the east edge (um)
   * - M5
     - VSS
     - 2.460
     - 4.166
   * - M5
     - VDD
     - 2.652
     - 3.974
   * - M7
     - VSS
     - 4.160
     - 8.530
   * - M7
     - VDD
     - 4.960
     - 7.730
   * - M9
     - VSS
     - 4.160
     - 8.530
   * - M9
     - VDD
     - 6.160
     - 6.530

The chip must feed every M9 strap of both nets over its whole length, from y = 2.151 um to 121.239 um. The IR analysis assumed this feed, because the sign-off feeds a net over all its block pins on their highest layer and the configuration names no other source points. Fewer or shorter connections give a larger drop than the figures below.

.. list-table:: Static IR drop at the typical corner (0.70 V), run 30
   :header-rows: 1
   :widths: 12 22 66

   * - Rail
     - Drop
     - Worst place
   * - VDD
     - 1.28% (8.99 mV)
     - ``place9184`` at (197.775, 50.49) um
   * - VSS
     - 1.29% (9.04 mV)
     - ``clkbuf_macro_21`` at (251.478, 34.02) um

The figures are from the ``ir`` check of the sign-off run of run 30 (its logs and voltage maps in ``ir/``), at the workload power of 192.3 mW with 6 mW for each replay macro and 2.5 mW for each queue macro added to the macros' own power. They rest on typical-only macro models, so they are estimates. The chip's drop down to the pins adds to the tile's own, and the specification's limit of 3% per rail is shared between the two levels. Run 30 uses at most 1.29% of it (VSS), which leaves 1.71% (12.0 mV) for the chip's grid down to the M9 straps.

The power at the workload comes from the same sign-off run. Its ``power`` check ran the bench's sustained workload (``test=workload``, 5,278 ns) on the final database with the parasitics that it extracted, in the functional mode at the typical corner, with the activity of all 232,092 pins, and wrote the power of every instance to ``power/instances.tsv``. ``make power-domains`` reads that file and sorts each instance by clock in the final database. A cell on a clock tree counts with the clock that it carries, and any other cell with the clocks that launch the data at its outputs. The workload makes only a few AXI4-Lite accesses, so the configuration domain shows little more than its clock tree. Leakage is 2.69 mW in all, 2.58 mW of it in the macros.

.. list-table:: Power at the workload by clock, run 30
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Part
     - Cells
     - Internal (mW)
     - Switching (mW)
     - Total (mW)
   * - clk_link logic and registers
     - 49,606
     - 16.56
     - 13.53
     - 30.13
   * - clk_link tree
     - 891
     - 4.16
     - 3.77
     - 7.98
   * - clk_fab logic and registers
     - 8,891
     - 2.54
     - 1.62
     - 4.18
   * - clk_fab tree
     - 212
     - 0.58
     - 0.59
     - 1.18
   * - logic between clk_fab and clk_link
     - 5,214
     - 0.39
     - 0.94
     - 1.33
   * - clk_cfg logic and registers
     - 691
     - below 0.01
     - below 0.01
     - below 0.01
   * - clk_cfg tree
     - 47
     - 0.03
     - 0.02
     - 0.05
   * - logic between clk_cfg and the other clocks
     - 1,271
     - below 0.01
     - below 0.01
     - below 0.01
   * - replay and queue macros
     - 20
     - 80.10
     - 0.75
     - 83.43
   * - fill, taps and ties
     - 98,611
     -
     -
     - below 0.01
   * - standard cells and macros by Liberty
     -
     - 104.37
     - 21.23
     - 128.29
   * - fixed macro power added
     -
     -
     -
     - 64.00
   * - tile
     -
     -
     -
     - 192.29

.. list-table:: Macro power at the workload, run 30
   :header-rows: 1
   :widths: 34 10 18 18 20

   * - Macro
     - Count
     - Liberty (mW)
     - Fixed (mW)
     - Total (mW)
   * - fakeram_256x128 (replay)
     - 4
     - 12.42
     - 24.00
     - 36.42
   * - fakeregfile_128x64 (queue)
     - 16
     - 71.01
     - 40.00
     - 111.01

The fixed macro power is the specification's figure for the analysis, which the sign-off adds to each macro's Liberty power. Both rest on typical-only models, so the macro rows are estimates.

Hand-off views
--------------

``make views`` builds every view into ``views/`` of the flow's build folder, from the final database of a clean checkout's flow. None of them is kept in the repository. Each corner's parasitics and timing model are written in an OpenROAD session of their own (``flow/views.tcl`` with ``VIEW_CORNER`` set to slow, typical or fast), because with several corners loaded the fast model takes slow delays. The slow session also writes the netlist, the abstract, the DEF and the GDS. A session of its own then reads the abstract and the models back and checks them (``flow/views_check.tcl``, which ``make views-check-fails`` shows failing on a moved pin and on a pin that turned direction), and each mode's constraints are written in a session of their own (``flow/views_sdc.tcl`` with ``VIEW_MODE``).

.. list-table::
   :header-rows: 1
   :widths: 14 20 33 33

   * - View
     - File
     - Content
     - Checked by
   * - Netlist
     - ``llr.v``
     - scan-inserted Verilog netlist of the routed tile, without fill, taps and decaps
     - ``make check-slvt`` on the file for run 30 (68,462 cells, 1,511 of them SLVT, 2.21%)
   * - LEF
     - ``llr.lef``
     - abstract with the outline, every signal pin as placed, blockages over the whole outline on M1 to M7 and over the straps on M8, and the supply pins on the M9 straps
     - ``flow/views_check.tcl`` reads the LEF back and compares every pin's layer and box with the final database, and the supplies' layer with M9
   * - Liberty
     - ``llr_slow.lib``, ``llr_typical.lib``, ``llr_fast.lib``
     - timing model of the functional mode at each corner, from the functional SDC without port driving cells (the clock port included) and the corner's SPEF, with VDD and VSS as supply pins at the corner's voltage. Paths through the macros rest on typical-only models and are estimates.
     - ``flow/views.tcl`` fails if a driving cell is left in the constraints, and ``flow/views_check.tcl`` reads the three models back and compares their pins and directions with the abstract
   * - SPEF
     - ``llr_slow.spef``, ``llr_typical.spef``, ``llr_fast.spef``
     - parasitics extracted at each corner. The kit's rule file has one RC model, so the three files carry the same parasitics.
     - compared once, for run 8, with the sign-off's own extraction, which they equal apart from the date line
   * - SDC
     - ``llr_func.sdc``, ``llr_shift.sdc``
     - constraints of the two modes as signed off, resolved against the built tree, port driving cells and loads included
     - read back once, for run 8, with the final database and SPEF in place of the source constraints, which gives the same worst setup and hold slack at the slow corner (-62.4 and 12.3 ps in ``func``, 220.8 and 17.5 ps in ``shift``)
   * - DEF
     - ``llr.def``
     - routed layout, written before extraction, as the finish stage leaves it
     - not checked as a view
   * - GDS
     - ``llr.gds``
     - layout of the tile
     - DRC and LVS of the sign-off run of run 30 on ``final.gds``, which ``cmp`` finds equal to the view byte for byte. The DRC deck ran on 78 of the 390 windows of the die.

The SPEF comparison and the SDC read-back were last done on run 8 and were not repeated for runs 21 or 30. The check of the abstract and the timing models in ``flow/views_check.tcl`` is part of ``make views`` and so runs in every build, run 30 included.
