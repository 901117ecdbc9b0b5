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
     - ca18687
     - synthesis at NUM_VC 4, 6, 8
     - none
     - none
     - none
     - none
     - none
     - 52,153 / 54,191 / 56,003
