Runs
====

One row for each run that decided something. Timing is setup slack at the slow corner (SS, 5% derates,
the specification's uncertainties) with ideal clocks, so no hold, clock or routed figure exists yet.
Overflow is from a global route of the placed design. The records under ``records/`` give the causes
and fixes.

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
