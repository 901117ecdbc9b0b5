Run 14: configuration region, macro branches, clock balance on the routed layout, slew repair after the ECO
===========================================================================================================

Run 14 was built by ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` in a clean clone of the repository at
commit ``e4f5d43`` with an empty ``build/``. Every stage from synthesis to the views and the project's own
checks ran once, in one piece. Its sign-off step had read the pending list of that commit, which was still
run 11's and held a signal-slew row that run 14 no longer needs, so it was stopped a minute in; the
pending list was corrected from a sign-off run of the slack, clocks and electrical groups alone
(``ac9fac1``), and ``signoff run signoff/llr.toml --record`` then ran on the same build. The trials that
judged each change are in ``trials_for_run_14.rst``.

Run 15 was the same commit built by ``make signoff THREADS=6`` beside it. Every stage log, report and
view matched run 14's (netlist, DEF, abstract and fast-corner Liberty byte for byte, the slow-corner SPEF but for its date
line),
so its sign-off step was stopped. With the mirroring step in a fixed order, the flow now gives the same
layout at 6 and 8 threads.

Changes since run 13
--------------------

- **Configuration registers in a region** of 20.5 x 10.3 um beside the AXI4-Lite pins. The tree built no
  far leaf for them, and the clk_cfg spread is 23.4 ps at the slow corner (run 11: 85.9 ps).
- **Macro clock branches.** The pins of each clock that face one macro channel get a branch buffer and a
  leaf buffer each, fed from the tree net whose arrival leaves two stages to the domain's mean.
- **Clock balance on the routed layout** (``flow/route_clock.tcl``), before the ECO.
- **Shift-mode hold repair**: held inputs get the setup room of their functional budgets, and register
  paths are left to the functional session.
- **Slew repair after the ECO's reroute** (``flow/eco_slew.tcl``), with a second reroute before the
  threshold swaps.
- **Mirroring in a fixed order** (``mirror_cells``) and the thread count from ``THREADS``.

Stages
------

Times on 8 threads: synthesis 63 s, floorplan and grid 58 s, scan 6 s, placement 259 s, clock tree 278 s,
routing with two clock balance rounds 2,913 s, ECO 3,022 s, finish 94 s, views 353 s. The ECO's first
detailed route stopped once on a pin without an access point (``u_tx_egress.skid_data[4][411]/D``).

.. code-block:: text

   stage                              corner  setup WNS ps  hold WNS ps
   clock tree, placement estimate     slow           9.9          4.5
   hold repair                        fast         267.9         10.9
   hold repair, shift                 fast         292.8         10.9
   global route before repair         slow        -115.3        -39.5
   global route repaired              slow         -14.1          5.3
   routed, extracted                  slow          -1.6          5.5
   clock balance, round 1             slow          -1.6          6.0
   ECO, slow session                  slow          11.9          6.0
   ECO, func hold, before             fast         227.0        -25.7
   ECO, func hold                     fast         260.5         10.3
   ECO, shift hold, before            fast         246.8         -7.6
   ECO, shift hold                    fast         276.7         10.3
   ECO, rerouted, extracted           fast         224.0         -1.3
   ECO, slew repair, before           slow         -54.0         27.4
   ECO, slew rerouted, extracted      fast         223.3         -1.2
   ECO, threshold swaps (12)          slow           6.5         27.6

The global route read worse than in the trial on run 11's synthesis (-115.3 against -34.7 ps before
repair): its worst path after repair ran from the configuration register ``u_regs.nak_repeat[1]``, now in
the region on the west edge, to ``u_rx_check.nak_timer[4]``. The slew session found 7 pins over at the
slow corner after the first reroute, changed 43 cells and rerouted 79 nets, and left none.

The flow's own timing of the final database, one corner and mode a session with that corner's SPEF:

.. code-block:: text

   mode   corner   setup WNS ps  hold WNS ps  slew violators
   func   slow           6.5         27.6        0
   func   typical      155.4         15.7        0
   func   fast         223.3         -1.2        0
   shift  slow          26.7          6.3        0
   shift  typical      180.4         10.5        0
   shift  fast         252.5         -1.2        0

Cells: 67,441 standard cells without taps, decaps and fillers, 2,713 of them hold buffers; utilization
60.0%; SLVT share 2.00% (``make release-figures``).

Hold buffers of the shift sessions by class (``make hold-classes-shift``): the clock tree's shift session
added 340 cells (259 on clk_link input-port paths, 66 on fabric input-port paths, 1 on a configuration
input, 14 on scan links) and the ECO's 108 (50, 3 and 40 on input-port paths, 15 on scan links). Neither
put a cell on a path between registers or on a macro input.

Clock balance and the clock report
----------------------------------

.. code-block:: text

   round  clk_link spread  clk_fab spread  clk_cfg spread  worst clock slew  (slow corner, routed)
   0           89.2             68.4             23.2            66.3
   1           74.4             63.7             23.2            71.3

Round 0 gave 22 late leaves a nearer feed or moved them halfway to their feed. Round 1 stopped with
nothing done: ``clkbuf_leaf_13__50538_``, moved halfway in round 0, had its clock slew rise to 71.3 ps, and
the stage tried only a new feed or another move for a leaf whose input is late. Since ``ab26df1`` such a
leaf gets the larger buffer instead; on run 14's round-1 database that upsizes 8 leaves, which were not
routed again.

The project's clock report on the final layout meets every insertion, spread and crossing target at
every corner and fails only the clock slew of the 7 sinks behind that leaf:

.. code-block:: text

   corner   insertion ps (link / fab / cfg)   spread ps             clock slew      worst crossing
   slow     335.0 / 331.2 / 339.5             74.8 / 63.5 / 23.4    71.2 (7 over)   fab to link 49.4 ps
   fast     214.0 / 205.8 / 217.0             72.3 / 45.6 / 16.7    67.7 (4 over)   cfg to link -31.1 ps
   typical  256.7 / 249.5 / 260.1             72.6 / 46.5 / 19.1    67.8 (6 over)   cfg to link -33.9 ps

The hold miss
-------------

One endpoint misses hold at the fast corner in both modes by 1.2 ps: ``u_tx_egress.s3_data[385]/QN`` to
``u_tx_egress.skid_data[3][385]/D`` through one inverter, with the capture clock at 262.8 ps against a
launch at 192.5 ps. After the functional hold session every endpoint had at least +10.3 ps, and neither
net of the path nor any clock net was among the 1,604 nets that the ECO rerouted. Where the 11.5 ps went
was not traced; the capture register hangs on one of the late clk_link leaves that the balance stage
could not pull in.

Functional faults of the flow
-----------------------------

The layout is not equivalent to the synthesized netlist. Sign-off's equivalence check found 41 registers
whose next state differs, and the gate-level benches fail (configuration reads not accepted, transmit
beats with CRC bits set), so the activity for power and IR drop could not be taken. Two steps of the
flow changed the logic:

- **Scan restitching** (``flow/restitch.tcl``, in the clock tree stage). Traced back from a scan output,
  the last link of a chain ran through a repair buffer (``load_slew14656``) that also fed the logic of
  ``u_regs.read_pending``. The restitch moved that buffer's input to the chain's new last register,
  ``u_regs.read_address[0]``, and ``u_regs.read_response_valid`` lost ``read_pending``. Found by
  comparing the fan-in of ``read_response_valid`` in databases saved after each step of the clock tree
  stage: it changes at the restitch. The chain's last link now stops at the first net that also feeds
  logic, and the restitch fails if a functional pin's driver changes or a last link passes a shared
  buffer. On run 14's clock stage the new check fails with the old tracing and passes with the new, and
  the fan-in of ``read_response_valid`` matches synthesis again.
- **Clock balance** moved two leaves of a gated clk_link subtree (``clkbuf_leaf_14__50538_`` and
  ``clkbuf_leaf_26__50538_``, transmit skid bank 3) onto feeds of the ungated tree, and 40 registers lost
  their clock gate. A leaf now moves only to a feed below the same clock gate; on run 14's round-0
  database both leaves are moved halfway to their own feeds instead.

Runs 11 to 13 passed equivalence with the same restitch: the shared buffer at a chain's end came with
the configuration region's placement. Neither fix has been through a full run.

Sign-off
--------

``signoff run signoff/llr.toml --record`` on the build, with the corrected pending list, ended in SIGNOFF
FAIL with 21 checks passed: equivalence (with the synthesized netlist and with the RTL) and the gate-level
benches fail and power and IR drop could not run (above). Setup
passes at every corner in both modes (+6.5 ps at the slow corner), signal slew, capacitance and port skew
pass, and hold and clock slew are open under their pending rows:

.. code-block:: text

   OPEN  slack       hold/func/FF and hold/shift/FF: -1.2 ps, u_tx_egress.s3_data[385]/QN to
                     u_tx_egress.skid_data[3][385]/D; 1 of 29,068 endpoints
   OPEN  clocks      slew/func/TT and slew/shift/TT: 67.8 ps (at most 60), u_tx_egress.skid_data[3][357]/CLK,
                     6 of 13,596 pins
   FAIL  equiv       41 of 13,598 registers' next states differ from the synthesized netlist
   FAIL  rtl         the same 41 registers differ from the RTL
   FAIL  gatesim     12 of 24 items; every bench run on the final netlist fails
   ERROR power, ir   the workload fails on the final netlist
   PASS  lock, design, bench, placement, size, structure, grid, crossings, coverage, macros, parasitics,
         electrical, corners, mutants, lvs, routing, drc, constrained, exceptions, sdc, goals

Run 14's ``runs/signoff.csv`` was not taken into the repository, which keeps run 11's.
