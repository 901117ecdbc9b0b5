Run 5: first clock tree and global route, stopped at pin access
===============================================================

The clock, hold, route, ECO and finish stages (``flow/clock.tcl``, ``hold.tcl``, ``route.tcl``,
``eco.tcl``, ``finish.tcl``) were run for the first time, straight through openroad with 6 threads, on a
placed database of the RTL before commit ``ca18687`` (its credit-grant rework differs by about 90 cells).
They are not yet part of a passing ``make final``.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - clock tree and setup repair (slow corner)
     - 246 s with hold
     - setup +9.6 ps
   * - hold repair (fast corner)
     -
     - -29.0 ps after 11,583 hold buffers (+4.1% area), stopped with RSZ-0064
   * - global route
     - 185 s
     - overflow 775 (M3 391, M5 226, M7 147); setup -56.1 ps and hold -135.1 ps at the slow corner
   * - detailed route
     - about 7 min
     - stopped at pin access (DRT-0074): 37 west-edge pins have no access point

Mean clock arrival at the registers and its spread:

.. list-table::
   :header-rows: 1

   * - Clock
     - Slow mean
     - Slow spread
     - Fast mean
     - Fast spread
   * - clk_link
     - 460 ps
     - 98 ps
     - 276 ps
     - 59 ps
   * - clk_fab
     - 454 ps
     - 100 ps
     - 270 ps
     - 57 ps
   * - clk_cfg
     - 455 ps
     - 37 ps
     - 273 ps
     - 29 ps

The tree builder's latency balancing put about 22 buffers ahead of each divided-clock gate and left
clk_fab about 300 ps late, so ``clock.tcl`` removes those chains and adds BUFx12 stages ahead of the
lagging gates until the three mean arrivals agree (within 6 ps). Insertion delay is still over the
350 ps target and the link and fabric spread over 80 ps.

Causes found and not yet fixed:

- West-edge pins are on M5 and M7, which run vertically, so pins on a vertical edge get no access
  point. Placed on M4 and M6 in a scratch session, every west pin had access. The specification asks
  for pins on M5 and M7, which suits only the north edge.
- ``scan_en`` drives 13,612 pins unbuffered (175 ns slew), because the root gates' SE nets are
  ``dont_touch`` and case analysis hides the net from repair. It needs its own buffer tree.
- With both corners loaded in one session, the fast corner takes the slow latency up to the divided-clock
  gates and shows 10,611 false hold misses, so each stage loads one corner.
- Setup after global route and hold at the slow corner (a clk_cfg scan path with about 210 ps of clock
  skew) are not repaired yet.
