Runs
====

One row for each run that decided something. Timing is at the slow corner (SS, 5% derates, the
specification's uncertainties). Up to run 4 it is setup slack with ideal clocks at placement; from run 6
it is the final layout with extracted parasitics and propagated clocks, hold at the fast corner (FF).
Overflow is from the global route of that run. The records under ``records/`` give the causes and fixes.
Until run 13 the flow ran at 8 threads whatever ``THREADS`` said; from run 14 it runs at ``THREADS``, and
runs 14 and 15 (8 and 6 threads) gave the same layout, runs 17 and 18 the same logs as far as run 18 went, and
runs 20, 21 and 22 (8, 8 and 6 threads) the same layout, and run 30, built in one piece, the layout of run 28.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS clk_link / clk_fab / clk_cfg (ps)
     - TNS (ps)
     - Hold
     - Overflow
     - DRC
     - Cells, standard-cell area
   * - 1
     - 6b0dc42
     - synthesis
     - none
     - none
     - none
     - none
     - none
     - 54,300, 7,912 um2
   * - 2
     - 6b0dc42
     - placement
     - -360.7 / -255.4 / +231.7
     - -246,290
     - not run
     - not run
     - not run
     - 54,300 synthesized, 57.7% placed
   * - 3
     - ca18687 and the tree before it
     - synthesis at NUM_VC 4, 6, 8
     - none
     - none
     - none
     - none
     - none
     - 52,153 / 54,191 / 56,089
   * - 4
     - 9a4d2b3
     - placement, trial global route
     - +19.0 / +31.1 / +546.1
     - 0
     - not run
     - 0
     - not run
     - 56,089, 57.5% placed
   * - 5
     - before ca18687
     - clock tree, global route; detailed route stopped at pin access
     - setup -56.1 (slow, after global route)
     - not recorded
     - -29.0 fast, -135.1 slow
     - 775
     - none (stopped)
     - +4.1% area in hold buffers
   * - 6
     - d105fd5 (ECO and finish by hand)
     - detailed route, GDS, first full sign-off run
     - setup -32.1; hold -40.9 (FF)
     - -373 setup
     - -40.9 ps, 616 endpoints (FF)
     - 1 edge
     - 0 router; 21,519 M2 minimum-area markers at sign-off
     - 69,489 cells, 60.5%
   * - 7
     - 00ed125 to route, ECO and finish at 818fd04
     - ECO, GDS, views, full sign-off run
     - setup -62.1; hold +0.9 (FF)
     - -1,936 setup
     - +10.5 ps (SS), +0.9 ps (FF)
     - 1 edge
     - 0 router
     - 71,566 cells, 61.0%
   * - 8
     - 665b754 to route, ECO at ae895e0
     - GDS and views by ``make views``; sign-off of layout and timing only
     - setup -62.4; hold -6.6 (FF)
     - -984 setup
     - +12.3 ps (SS), -6.6 ps (FF)
     - 1 edge
     - 0 router
     - IR drop 1.27% (VDD), 1.24% (VSS)
   * - 9
     - 9869f9e to the ECO, finish and views at 33dfc78
     - GDS and views by ``make signoff``, full sign-off run with ``--record``
     - setup -62.9; hold -17.0 (FF)
     - -2,759 setup
     - +5.1 ps (SS), -17.0 ps (FF), -18.4 ps (FF, shift)
     - 3 edges
     - 0 router
     - 65,443 cells, 59.4%; IR 1.49% / 1.70%
   * - 10
     - bf91a69 to routing, ECO at 1d013d3 (resumed), finish, views and sign-off at 1d013d3
     - GDS and views by ``make signoff``, full sign-off run with ``--record``
     - setup +13.0; hold +7.8 (FF); sign-off passes both
     - 0 setup
     - +4.7 ps (SS), +7.8 ps (FF); shift -13.9 ps (FF, sign-off)
     - not read
     - 0 router
     - 65,032 cells, 59.3%
   * - 11
     - 588ac49, in one piece; the run of record
     - GDS and views by ``make signoff``, full sign-off run with ``--record``, run again with its own
       pending list
     - setup +6.5; hold +7.3 (FF); sign-off passes both, shift hold too
     - 0 setup
     - +28.0 ps (SS), +7.3 ps (FF); shift +3.8 ps (SS), +7.3 ps (FF)
     - 25 (global route after repair)
     - 0 router
     - 65,437 cells, 59.4%; 16 slew pins; clock report fails
   * - 12
     - ec418d1, in one piece (pending list moved forward before sign-off)
     - GDS and views by ``make signoff``, full sign-off run with ``--record``
     - setup -43.4; hold +6.2 (FF)
     - -396 setup (16 endpoints, sign-off)
     - +14.2 ps (SS), +6.2 ps (FF); shift +2.7 ps (SS), +6.2 ps (FF)
     - 16 (global route after repair)
     - 0 router
     - 66,092 cells, 59.5%; 3 slew pins; clock report passes
   * - 13
     - df3158f, in one piece
     - GDS and views by ``make signoff``, full sign-off run with ``--record``
     - setup -35.3; hold +7.9 (FF)
     - -90 setup (3 endpoints, sign-off)
     - +14.4 ps (SS), +7.9 ps (FF); shift +7.1 ps (SS), +7.9 ps (FF)
     - 8 (global route after repair)
     - 0 router
     - 65,759 cells, 59.4%; 1 slew pin; clock report fails
   * - 14
     - e4f5d43, in one piece at 8 threads; sign-off run again on the same build with its corrected
       pending list (ac9fac1)
     - GDS and views by ``make signoff``, full sign-off run with ``--record``
     - setup +6.5; hold -1.2 (FF, one endpoint)
     - 0 setup
     - +27.6 ps (SS), -1.2 ps (FF); shift +6.3 ps (SS), -1.2 ps (FF)
     - 81 (global route before repair)
     - 0 router
     - 67,441 cells, 60.0%; 0 slew pins; clock report fails on 7 sinks' clock slew; not equivalent to its netlist (two flow faults)
   * - 15
     - e4f5d43 at 6 threads, beside run 14
     - views; sign-off step stopped
     - identical to run 14
     - identical to run 14
     - identical to run 14
     - identical to run 14
     - identical to run 14
     - same netlist, DEF and abstract as run 14
   * - 16
     - 5543e14, at 8 threads
     - routing; stopped with its session, nothing kept
     - global route -131.0 before and +26.1 after repair
     - not measured
     - not measured
     - not measured
     - not measured
     - clock stage identical to run 17's
   * - 17
     - e76f007 (flow of 5543e14, empty pending list), in one piece at 8 threads
     - GDS and views by ``make signoff``, full sign-off run with ``--record``
     - setup +8.1; hold -2.5 (FF, one endpoint)
     - 0 setup
     - +27.1 ps (SS), -2.5 ps (FF) in both modes
     - 59 (global route before repair)
     - 0 router
     - 67,495 cells, SLVT 2.06%; SIGNOFF FAIL, 26 passed (hold at FF, clock slew 77.5 ps at TT, clk_link port skew 48.3 ps); equivalent again; clock report fails (clk_link spread 91.7 ps, clock slew 82.3 ps slow)
   * - 18
     - e76f007 at 6 threads, beside run 17
     - stopped in the clock balance round 0
     - identical to run 17 up to there
     - identical to run 17 up to there
     - not reached
     - identical to run 17
     - not reached
     - same logs as run 17 up to the stop
   * - 19
     - 7c13c37, at 8 threads
     - first detailed route, stopped by the out-of-memory killer
     - global route as run 17
     - not reached
     - not reached
     - as run 17
     - not reached
     - nothing kept
   * - 20
     - 8e41212, in one piece at 8 threads, ``--release --record``
     - GDS, views and own checks by ``make signoff``; its sign-off step refused ``--release`` with ``--record``, and ``signoff run --record`` on the same build ended in SIGNOFF PASS (28 checks)
     - setup +12.5 (flow's own timing, final); hold +8.0 (FF, ECO's last session)
     - 0 setup (flow)
     - +28.5 ps (SS), +8.0 ps (FF) in both modes, flow's own timing
     - as run 17
     - not known
     - 67,436 cells, SLVT 2.07%; clock report passes at every corner (clk_link spread 67.3 ps, clock slew 56.0 ps slow); SIGNOFF PASS: setup +12.5 ps, hold +8.0 ps (FF), clock slew 51.5 ps (TT), port skew 36.1 ps
   * - 21
     - 65b0cac (flow of 8e41212, empty pending list), in one piece at 8 threads
     - GDS, views, own checks and sign-off with ``--record`` by ``make signoff``; then ``signoff run --release``
     - setup +12.5 (sign-off, SS); hold +8.0 (FF)
     - 0 setup
     - +28.5 ps (SS), +8.0 ps (FF) in both modes
     - 59 (global route before repair)
     - 0 router
     - 67,436 cells, SLVT 2.07%; clock report passes at every corner (clk_link spread 67.3 ps, clock slew 56.0 ps slow); SIGNOFF PASS, 28 checks, and with ``--release`` SIGNOFF PASS, 29 checks; release 1.1
   * - 22
     - 65b0cac at 6 threads, ``make views``, beside run 21
     - views
     - identical to run 21
     - identical to run 21
     - identical to run 21
     - identical to run 21
     - identical to run 21
     - same netlist, DEF, views and GDS as run 21; not signed off on its own
   * - 23
     - d189a65 at 8 threads, continued in the same build at bdd2506 and 18435a4 (9e9ae88 for its last stage)
     - GDS and views by ``make views``; stopped before at the clock tree (STA-0100) and in the ECO (RSZ-3003); no sign-off run
     - setup +13.9 (flow's own timing, SS, after the ECO's threshold swaps)
     - 0 setup (flow)
     - +7.6 ps (FF, func), -27.8 ps (FF, shift), flow's own timing
     - 164 (global route before repair)
     - 0 router
     - 56,084 cells synthesized; one wide clock leaf split after the ECO (register clock slew 57.5 ps slow); clock report on the final layout fails on tree pin slew (297.4 ps) and gate crossings (108.6 ps)
   * - 24
     - c9550fd, continuing run 23's build from its ECO database (``eco-clock``, ``eco-hold``, finish, views)
     - ``make signoff``: SIGNOFF PASS (29 checks); the target fails on the project's clock report
     - setup +8.7 (sign-off, SS)
     - 0 setup (sign-off)
     - +7.9 ps (FF, both modes), +4.2 ps (SS, shift), sign-off
     - 164 (run 23's global route)
     - 0 router, sign-off clean
     - 56,084 cells synthesized, 68,446 placed; tree pins above the leaves up to 105.4 ps (32 over 63 ps) and clk_fab to clk_link gate crossings 120.2 ps in the clock report
   * - 25
     - 329ff6e, continuing run 24's build from the ECO database (``eco-clock`` in four trials, ``eco-hold``, finish); stopped in the views
     - finish stage; no sign-off run
     - setup -15.1 (flow's own timing, SS, ``u_stats.sequence_errors[4]`` to ``u_stats.read_data[4]``)
     - not measured
     - +8.1 ps (FF, func, flow's own timing after the reroute; shift +8.0 ps in its session)
     - 164 (run 23's global route)
     - 0 router
     - 56,084 cells synthesized; delay cells ahead of 27 link-clock gates: every crossing passes in the clock report (clk_fab to clk_link gates 69.1 ps); tree pins above the leaves up to 104.0 ps (12 over 63 ps)
   * - 26
     - 96d278d, continuing run 25's build from the ECO clock stage's database (``eco-hold``, finish, views, own checks, sign-off)
     - ``make signoff``: SIGNOFF FAIL (28 passed, electrical failed at 2 pins); the clock report fails on tree pins
     - setup +6.5 (sign-off, SS)
     - 0 setup (sign-off)
     - +8.1 ps (FF, both modes), +4.7 ps (SS, shift), sign-off
     - 164 (run 23's global route)
     - 0 router, sign-off DRC clean
     - 56,084 cells synthesized, 68,393 placed; run 25's clock tree and gate delays; no hold cell on the delayed gates' register nets (776 nets); signal slew 337.5 ps at 2 pins behind a hold cell (limit 320 ps)
   * - 27
     - 08bb186's flow, continuing run 26's build from the ECO clock stage's database (``eco-hold``, finish, views, own checks, sign-off at 4a921e9)
     - ``signoff run``: SIGNOFF PASS (29 checks); ``make signoff`` fails on the clock report's tree pins
     - setup +7.5 (sign-off, SS)
     - 0 setup (sign-off)
     - +8.1 ps (FF, both modes), +4.5 ps (SS, shift), sign-off
     - 164 (run 23's global route)
     - 0 router, sign-off DRC clean
     - 56,084 cells synthesized, 68,393 placed; run 25's clock tree and gate delays; the last hold stage's cells within 40 um of their loads; signal slew 277.9 ps worst (SS); a tree touch-up trial after routing came out worse (137.7 ps) and was taken out
   * - 28
     - c3e71f4's flow, continuing run 26's build from the ECO clock stage's database (``eco-tree``, ``eco-hold``, finish, views, own checks; sign-off again at 018f329 in a run of its own)
     - own checks all pass, the clock report in both modes at every corner among them; ``signoff run``: SIGNOFF PASS (29 checks)
     - setup +5.9 (sign-off, SS)
     - 0 setup (sign-off)
     - +7.5 ps (FF, both modes), +4.5 ps (SS, shift), sign-off
     - 164 (run 23's global route)
     - 0 router, sign-off DRC clean
     - 56,084 cells synthesized, 68,462 placed; clock tree touch-up: 14 buffers moved, worst tree pin 61.1 ps (SS), clk_link spread 74.9 ps
   * - 30
     - 018f329 (flow of c3e71f4), in one piece at 8 threads; ``--release`` at 58e5e6a on the same build
     - GDS, views, own checks and sign-off with ``--record`` by ``make signoff``; ``signoff run --release`` in a run of its own
     - setup +5.9 (sign-off, SS)
     - 0 setup (sign-off)
     - +7.5 ps (FF, both modes), +4.5 ps (SS, shift), sign-off
     - 164 (global route before repair)
     - 0 router, sign-off DRC clean
     - 56,084 cells synthesized, 68,462 placed, SLVT 2.21%; the layout of run 28 byte for byte (GDS and SPEF apart from time stamps); clock report passes in both modes at every corner (worst tree pin 61.1 ps SS, clk_link spread 74.9 ps); SIGNOFF PASS, 28 checks (record written), and with ``--release`` SIGNOFF PASS, 29 checks; release 1.2
