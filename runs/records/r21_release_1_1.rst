Run 21: release 1.1, signed off in one piece
============================================

Run 21 was built by ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` in a clean clone of the repository
at commit ``65b0cac`` with an empty ``build/`` and an empty ``signoff/pending``, started at 01:29. Run 22,
the same commit at 6 threads, ran beside it from 02:46. Every stage from synthesis to the views, the project's own checks and
``signoff run signoff/llr.toml --record`` ran once, with that commit's scripts. ``signoff run
signoff/llr.toml --release`` followed on the same build in a run of its own.

The flow of ``65b0cac`` is that of run 20 (``8e41212``). The commits between them change the records,
the README, the release notes, the pictures, the pending list and ``runs/signoff.csv`` only, so run 21
is also the repeat of run 20 at the same thread count on the same machine.

Stages
------

Times on 8 threads: synthesis 61 s, floorplan and grid 60 s, scan 6 s, placement 283 s, clock tree
281 s, routing with the clock balance rounds 3,867 s, ECO 3,716 s, finish 82 s, views 320 s, the own
checks about 5 minutes and the sign-off step 64 minutes (its ``rtl`` check 3,858 s of it).

.. code-block:: text

   stage                              corner  setup WNS ps  hold WNS ps
   clock tree, placement estimate     slow           9.9          4.5
   hold repair                        fast         267.9         10.9
   hold repair, shift                 fast         292.8         10.9
   global route before repair         slow        -131.0         -8.7
   global route repaired              slow          26.1          6.2
   routed, extracted, clock round 0   slow         -22.8        -17.6
   ECO, slow session                  slow          17.5          9.5
   ECO, func hold                     fast         273.5         10.6
   ECO, shift hold                    fast         299.0         10.6
   ECO, rerouted, extracted           fast         239.4         -2.2
   ECO, threshold swaps (10)          slow          12.5         28.5
   ECO, hold swaps (13 func, 3 shift) fast         239.4          8.0
   ECO, hold swaps checked, shift     slow          45.3         11.2

The global route, before repair, left 59 overflow edges (32 on M4, 14 on M6, 12 on M2), and the
detailed router ended without violations. The clock balance
rounds on the routed and extracted layout took the clk_link spread from 90.5 to 82.1 and 66.3 ps and the
worst clock slew from 81.8 to 63.6 and 55.6 ps at the slow corner, and stopped after round 2 with no leaf
that stands out left to change. The ECO's first reroute needed three detailed-route attempts. It moved
wires of nets it was not asked to route and took hold to -2.2 ps at the fast corner, which the hold
swaps mended without a wire.

Final layout
------------

.. code-block:: text

   figure                                    run 11 (release 1.0)      run 21 (release 1.1)
   standard cells (no taps, decaps, fill)    65,437                    67,436
   hold buffers                              2,756                     2,730
   utilization                               59.4%                     60.0%
   setup, slow corner                        +6.5 ps                   +12.5 ps
   hold, fast corner, func / shift           +7.3 / +7.3 ps            +8.0 / +8.0 ps
   hold, shift, slow corner                  +3.8 ps                   +11.2 ps
   signal slew over 320 ps, slow corner      16 pins, 563.3 ps         none, 275.1 ps
   clock slew, typical corner                61.4 ps, 10 sinks over    51.5 ps, none over
   clk_link spread, slow / fast              111.3 / 94.5 ps           67.3 / 63.4 ps
   clk_fab spread, slow                      76.5 ps                   66.1 ps
   clk_cfg spread, slow                      85.9 ps                   13.1 ps
   worst crossing, slow                      96.8 ps (cfg to link)     50.2 ps (fab to link)
   clk_link port skew, slow                  passes                    36.1 ps of 47.1 ps
   IR drop VDD / VSS                         1.56% / 1.75%             1.53% / 1.46%
   power at the workload                     190.8 mW                  192.3 mW
   SLVT share                                2.10%                     2.07%
   sign-off                                  SIGNOFF OPEN, 26 passed   SIGNOFF PASS, 28 passed

Sign-off's worst paths:

.. code-block:: text

   setup/func/SS   0.012486 ns (at least 0), u_stats.address[8]/QN to u_stats.read_data[29]/D
   hold/func/FF    0.008013 ns (at least 0), u_tx_egress.s0_data[393]/QN to u_replay_buffer.u_sram_3.u_macro/wd_in[9]
   hold/shift/SS   0.011171 ns (at least 0), mac_rx_tdata[232] to u_rx_check.beat_data[232]/D
   port_skew/func/SS/clk_link  0.036074 ns (at most 0.047059), u_rx_check.beat_data[98]/CLK at 0.3721, mean 0.336
   slew/func/TT    51.466 ps (at most 60), u_tx_egress.s2_data[141]/CLK; 0 of 13596 pins over

The latest clk_link sink, ``u_rx_check.beat_data[98]``, arrives 36.1 ps after the domain's mean at the
slow corner. The widest crossing in the clock report runs from ``u_tx_ingress.pending[0]`` (clk_fab,
358.3 ps) to ``u_stats.idle_cycles[0][24]`` (clk_link, 308.1 ps), and the configuration registers sit
within 13.1 ps of each other. The shift-mode hold sessions added 340 cells at the clock tree and 148 in
the ECO (``make hold-classes-shift``), all on input-port paths or scan links.

Sign-off and own checks
-----------------------

The own checks in ``make signoff``: the floorplan check, the clock report, scan shift and the SLVT share
read the final layout; the divided-clock reset (the second ``CLOCKS PASS`` line) and the four-state
simulation (``XPROP PASS``) read the RTL:

.. code-block:: text

   FLOORPLAN CHECK PASS
   CLOCKS PASS                  (clock report, slow, fast and typical corners)
   CLOCKS PASS: 126 fabric and 65 configuration edges in phase with clk_link across 5 link resets
   SCAN PASS: 16 chains, 13596 registers, 1002 shift cycles
   XPROP PASS: 37 control outputs known for 400 link cycles after reset
   SLVT PASS: 2.07% of cells, limit 25.0%

The sign-off step, ``signoff run signoff/llr.toml --record`` with the empty pending list, ended at 05:02:

.. code-block:: text

   SIGNOFF PASS llr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``make signoff`` exited with status 0. The 15 figures that the run wrote to ``runs/signoff.csv`` are byte
for byte those of run 20's record, so the committed file did not change. The ``rtl`` check notes that 259
of 45,421 compare points rest on 20,000 random cycles rather than a proof, and the DRC deck ran on 78 of
the die's 390 windows; both are sign-off's own sampling.

``signoff run signoff/llr.toml --release --out build/signoff/release`` followed on the same build from
05:03, after run 21's record had been written, and ended at 06:07:

.. code-block:: text

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS llr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its report marks the run as a release run, with no check left unrun. Run 22 (below) ran beside it, so
its checks took longer than the first run's (power 723 s against 272 s).

Repeatability
-------------

Run 21 repeated run 20 exactly. Their synthesized netlists, the logs of placement, clock tree, routing
and ECO (apart from times and memory), the clock balance rounds, the final DEF, the hand-off netlist, LEF,
Liberty, SDC and DEF are equal, and their GDS and SPEF files differ only in time stamps (KLayout's layout
comparison finds the two GDS equal). The project's own checks, ``make integration-figures``, ``make
release-figures``, ``make hold-classes`` and the items of the two sign-off reports are equal line for line;
the only figure that differs is the RTL simulation time.

Run 22 built the same commit at 6 threads (``make views THREADS=6`` in another clean clone), started at
02:46 beside run 21 and kept as the first to go if memory ran out. It took 2 h 57 min to the views
(routing 4,823 s, ECO 4,896 s) and gave the same netlist, clock balance rounds, ECO log, DEF, views and
GDS as run 21, so the layout does not depend on the thread count at 6 and 8 threads. The project's own
checks and sign-off were not run on run 22's build, since its layout is run 21's.

Not checked
-----------

The SPEF comparison and the
SDC read-back of the views were not repeated (last done on run 8). The DRC deck of sign-off ran on 78 of
the die's 390 windows.
