Run 24: clock tree nets and the last hold round on run 23's ECO
===============================================================

Run 24 continues run 23 (``runs/records/r23_release_1_2.rst``) in a copy of its build, so that only the
stages whose inputs changed ran again: the clock stage after the ECO (``eco-clock``), which now mends
long and heavy clock nets above the leaves as well as wide leaves, and the new last hold stage
(``eco-hold``), then the finish stage, the hand-off views and ``make signoff THREADS=8`` at commit
``c9550fd``. Every stage up to the ECO was up to date by content, so its databases are run 23's; a clean
build of ``c9550fd`` runs them again from the sources.

Cause of run 23's shift-mode hold miss
--------------------------------------

Run 23 left shift-mode hold at -27.8 ps at the fast corner on ``cfg_awaddr[6]`` to
``u_regs.write_address[4]``, where its ECO's shift session had reported +9.0 ps. The session's closing
report comes after ``unset_timing_derate``, which takes back the session's own late data derate and also
the constraints' 5% variation derates (``set_timing_derate -early 0.95`` and ``-late 1.05``). Without them
the session read the launch reference at 343.1 ps and the capture clock at 385.2 ps; the rerouted layout,
timed with them, read 328.4 and 407.3 ps. The derates alone give 325.9 and 404.5 ps, within 3 ps of those,
so they account for the 15 and 22 ps that run 23 took for moved clock arrivals. A session on run 23's
final layout with the shift constraints read -27.9 ps at that pin. The repair itself ran with the variation derates and stopped
with ``RSZ-0064``: that endpoint's input net also leads to a clock gate enable, and the shift session keeps
such nets free of hold buffers, so no cell could go on it. The ECO's hold sessions are unchanged (a change
there runs the whole ECO again); their closing report still drops the derates, which is listed in the
README. The new stage ``eco-hold`` judges and repairs hold with the constraints' derates in place, and
puts a delay cell at the pin of any endpoint that the repair leaves under the margin.

Clock stage trials
------------------

The clock report on run 23's final layout had 60 tree pins over 63 ps at the slow corner. The stage
``eco-clock`` ran three times on run 23's ECO database, each judged by ``checks/clock_report.sh`` on its
routed and extracted result (slow corner, functional mode):

.. code-block:: text

   trial  edit                                            cells  clk_link spread  clk_fab spread  tree pins over  worst pin ps
   run 23 none (wide leaf split only)                         2             61.8            38.0              60         297.4
   1      chains beyond 50 um, drivers split in groups       59            126.3            86.1               -         177.0
   2      chains beyond 75 um every 60 um, buffer swaps      30             94.2            77.4              26         102.9
   3      chains beyond 120 um (75 um behind a gate or       27             63.8            60.4              32         105.4
          port) every 80 um, buffer swaps

Trial 1 split drivers into copies fed from their own input nets. Four of those drivers sit behind clock
gates (ICGx2), which then drove two copies 40 um away each: their pins reached 177.0 ps, the latest clk_link
register 437.5 ps and the clk_link mean 354.0 ps, over the 350 ps target. Trial 2 dropped the splits for
in-place swaps to BUFx24 and put repeaters on every load beyond 75 um. A repeater costs about 28 ps at the
slow corner, more than the shorter wire saves on nets up to about 120 um: three on the 206 um macro branch
feed took the latest macro clock pin from 374.6 to 405.5 ps, and one on a 97.5 um fabric leaf feed took the
latest clk_fab register from 363.6 to 391.1 ps. Trial 3, kept, chains only the configuration root net
(161 um, two repeaters), the fabric root gate's far load (116 um, one), the macro branch feed (206 um, two)
and the scan clock's input net (155 um, one), and swaps 21 clock buffers to BUFx24. It meets the insertion
and spread targets, takes the worst tree pin from 297.4 to 105.4 ps, and brings the crossings from clk_cfg
to clk_link gates within the limit (74.5 ps), because the configuration tree now arrives about 30 ps
earlier. The pins still over are on nets that the tree builder made long or heavy, where neither a
repeater nor a larger buffer pays: ``clkbuf_branch_7/A`` (105.4 ps, 85 um from its BUFx24 driver) and the
leaf buffers of a BUFx24 that drives 16 of them (103.8 ps).

Last hold round
---------------

On trial 3's routed layout, with the constraints' derates, hold at the fast corner read -19.3 ps in
functional mode and -11.3 ps in shift mode. The functional session added 187 delay cells and the shift
session 11, each ending at +8.1 ps, and the repair left no endpoint under the margin, so no delay cell went
to an endpoint pin. The reroute of 385 nets ended without violations and kept the clock wires (the clock
spreads at the fast corner are the same as before it, to 0.1 ps).

Stages
------

.. code-block:: text

   stage                                         corner  setup WNS ps  hold WNS ps
   eco-clock, routed, extracted                  fast         139.6        -19.3
   eco-hold, functional session before repair    fast         170.2        -19.3
   eco-hold, functional session                  fast         170.2          8.1
   eco-hold, functional session extracted        slow           8.4         22.3
   eco-hold, shift session before repair         fast         198.4        -11.3
   eco-hold, shift session                       fast         198.4          8.1
   eco-hold, rerouted, extracted                 fast         169.5          7.9
   final (finish stage)                          slow           8.7         27.9

Final layout
------------

The finish stage reads +8.7 ps of setup at the slow corner (run 23: +13.8 ps) and 165,429 instances with
fill, and the router ended without violations.
The project's own checks in ``make signoff`` on the final layout: the floorplan check passes, and the
clock report (``checks/clock_report.sh`` on ``final.odb`` and ``final.spef``) reads:

.. code-block:: text

   corner   mode   insertion ps (link/fab/cfg)  spread ps (link/fab/cfg)  register slew ps  tree pins over  worst pin ps  gate crossings, clk_fab / clk_cfg ps
   slow     func   339.5 / 335.0 / 345.9        63.8 / 60.4 / 30.7        57.7              32              105.4         120.2 / 74.4
   fast     func   220.0 / 209.0 / 217.3        58.6 / 53.9 / 21.3        50.0              26              105.3          83.9 / 44.9
   typical  func   262.1 / 253.3 / 262.9        59.6 / 55.4 / 24.6        52.0 (limit 60)   34              103.8          96.4 / 55.6

   crossings between registers, slow: at most 58.0 ps

Insertion, spread, the register and macro clock pins and the crossings between registers pass at every
corner, and the crossings from clk_cfg to clk_link gates pass. The tree pins above the leaves and the
crossings from clk_fab to clk_link gates fail, and ``signoff/pending`` lists both. The gate crossings fail
because a gate's clock pin lies a gate and two buffer levels ahead of the registers that it feeds: the
gates take their clock at about 249 ps at the slow corner and the launching clk_fab registers arrive at up
to 369.2 ps. Mending that needs a tree whose gates sit nearer their registers' arrival, which the clock
tree stage does not build.

Sign-off
--------

``make signoff THREADS=8`` at ``c9550fd`` ran the finish stage and the views (the stages before them
were up to date), the own checks and then ``signoff run signoff/llr.toml``, which ended in **SIGNOFF PASS** with 29 checks passed (frozen, antenna,
rebuilt, levels and faults not applicable), the record check among them against release 1.1's
``runs/signoff.csv``. The target failed on the clock report alone; the floorplan check, scan shift (16
chains, 13,609 registers, 1,003 shift cycles), the SLVT share (2.20%, 1,507 cells), the divided-clock
reset and the four-state simulation passed. Sign-off's figures:

.. code-block:: text

   setup, slow    func +8.7 ps (mac_tx_tready to u_tx_launch.quiet_done)    shift +26.9 ps
   hold, fast     func +7.9 ps (u_stats.idle_cycles[7][14] to u_stats.read_data[14])    shift +7.9 ps
   hold, slow     func +27.9 ps    shift +4.2 ps (os_rx_data[25] to u_os_rx.set_body[4])
   signal slew    0 pins over, worst 278 ps at the slow corner
   clock slew     51.96 ps at the register pins, typical corner
   port skew      clk_link 30.2 ps, clk_fab 38.7 ps, clk_cfg 24.4 ps at the slow corner
   IR drop        1.28% VDD, 1.28% VSS
   cells          56,084 synthesized, 68,446 placed; utilization 60.7%
   power          192.3 mW at the workload
   DRC, LVS, routing: no violation

Not done in this run: the run was not built in one piece from a clean checkout, and ``signoff run
--release`` was not run, since the project's own clock report fails and the layout is not released.
