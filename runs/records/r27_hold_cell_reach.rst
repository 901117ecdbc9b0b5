Run 27: the last hold stage keeps its cells within reach of their loads
=======================================================================

Run 27 continues run 26 (``runs/records/r26_delayed_gate_nets.rst``) in a copy of its build. Only the
last hold stage (``flow/eco_hold_last.tcl``) changed, so the stages up to the ECO clock stage are run 26's
(and run 25's) by content, and ``make signoff THREADS=8`` ran the last hold stage, the finish stage, the
views, the own checks and ``signoff run signoff/llr.toml``. The run's flow files are those of commit
``08bb186``.

Cause and change
----------------

Run 26's sign-off failed on signal slew at the slow corner at ``hold20033/Y`` (334.8 ps) and its one load
``u_os_rx.set_body[14]/D`` (337.5 ps), against Liberty's 320 ps. ``hold20033`` is an HB4xp67 that the last
hold stage's shift session placed beside its driver, 70 um from that load, and its routed net is 14.1 fF.
The stage works at the fast corner, where the kit's cells allow the same 320 ps, and on placement
estimates for the nets it creates.

The stage now holds its new cells to the slow corner's limit scaled to the fast corner: 320 ps less the
slew repair's 15% margin, over a slow-to-fast slew ratio of 2.4 taken from the kit's tables for
HB4xp67_ASAP7_75t_R (256.2 against 108.1 ps at 11.5 fF, 497.6 against 208.5 ps at 23 fF), which is
113.3 ps. A first trial with that limit alone (commit ``2ce7383``) left ``hold20033`` in place: the
session reads 14.5 ps on its new net, the slew of an HB4xp67 that drives little more than one pin, since
the net's wire is not in the session's parasitics. So a new cell whose farthest
load lies more than 40 um away is removed too (about 7.5 fF of routed wire at that net's 0.19 fF/um), and
the endpoints it served get delay cells at their own pins, as the stage already does for the endpoints
that the repair leaves under its margin.

Stages
------

.. code-block:: text

   stage                                         corner  setup WNS ps  hold WNS ps
   eco-clock, routed, extracted (run 25's)       fast         140.7        -17.9
   eco-hold, functional session                  fast         171.3          8.1
   eco-hold, functional session extracted        slow           6.5         25.9
   eco-hold, shift session before repair         fast         199.1         -3.7
   eco-hold, shift session                       fast         199.1          8.0
   eco-hold, rerouted, extracted                 fast         171.2          8.1
   final (finish stage)                          slow           7.5         27.9

The functional session added 88 hold cells and 18 delay cells at endpoint pins, and removed none (no new
cell over the scaled limit or beyond the reach). The shift session's repair added 4 hold cells; the
screen removed one, ``hold20033`` (HB4xp67_ASAP7_75t_R, farthest load 70.0 um), and its endpoint
``u_os_rx.set_body[14]/D`` got an HB3xp67_ASAP7_75t_R at its pin (hold -27.4 to +9.8 ps at the fast
corner, setup 380.4 ps in the session), among 5 endpoint delay cells. The reroute of 226 nets ended
without violations. The stage took 1,523 s and the finish stage 138 s. The finish stage lists no slew
violation at the slow corner (run 26: the two pins above) and reads +7.5 ps of setup there (run 26:
+6.5 ps).

Trial: a clock tree touch-up stage
----------------------------------

A stage between the ECO clock stage and the last hold stage (``flow/eco_tree.tcl`` at commit
``be007a4``, taken out again at ``08bb186``) was tried on a second copy of run 26's build, for the 12
tree pins above the leaves that run 26 leaves over 63 ps. On the routed slews of the clock stage's result
it found 12 tree nets over an aim of 59 ps and moved 19 buffers: a net's driver towards the centre of its
loads, or far buffer loads towards the driver. Each move was judged on the placement estimate of the nets
it changes, scaled net by net by the ratio of routed to estimated slew before any move, and declined where
a clock's earliest or latest sink moved more than 2 ps on the estimate. It predicted one net over the aim
(``fabric_clock``, 61.9 ps). Once the moved cells' nets were routed again, the clock report on the
stage's database (slow and typical corners, functional mode) read worse than run 26:

.. code-block:: text

   pin                                   predicted net slew   routed, slow corner
   clkbuf_leaf_1_link_clock/A            56.9 ps              137.7 ps
   clkbuf_3_2_0_link_clock_regs/A        45.0 ps              124.7 ps
   clkbuf_0__50976_/A (ICGx2 net)        49.8 ps               72.7 ps
   clkbuf_3_6_0_link_clock_regs/A        54.2 ps               64.5 ps
   clkbuf_tree_3/A                       61.9 ps               64.0 ps
   clk_link skew                                              116.4 ps (latest sink 419.7 ps, behind
                                                              clkbuf_leaf_0__50976_), limit 80 ps

The net ``clknet_1_0_0_link_clock_regs``, whose driver was pulled 17.8 um towards its own driver, had
run 0.9 um on M2 and 0.6 um on M3 and the rest on M4 to M7 (139.5 um); rerouted, it ran 23.6 um on M2 and
44.8 um on M3 of 155.5 um. The stage's global route guides for it already held about 56 um of M2 boxes and
about 55 um of M3 boxes (lengths summed along the boxes), so that global route did not keep the net to
the clock layers (M4 to M7) that the session sets. The scale taken from the old wires does not hold for
such a reroute. The trial stopped at the last hold stage, and the stage was taken out.

A session on the clock stage's database that removed the wires of that net and of
``clknet_0_link_clock_regs`` and ran the same global route gave the first net about 14 um of M2 and 53 um
of M3 guide boxes, the same with and without the functional constraints loaded (the router found 1,151 clock nets with them), and with
``-critical_nets_percentage 1``; with ``-resistance_aware`` both nets' guides lay on M6 and M7 apart from
their pin stacks. A second trial of the stage, with its global route resistance-aware and nothing else
changed, moved the same 19 buffers, and the clock report on its rerouted database (functional mode) reads:

.. code-block:: text

   corner    worst clock slew                          clk_link sinks, earliest to latest
   slow      60.9 ps at clkbuf_0__50976_/A, none over   298.0 to 383.5 ps, spread 85.5 ps: FAIL (80 ps)
   typical   54.7 ps, none over 60 ps                   passes

Every crossing passed at the slow corner (clk_fab to clk_link gates 57.8 ps). The rerouted nets run mostly
on M6 and M7 (``clknet_1_0_0_link_clock_regs`` 107.3 of 125.3 um, ``delaynet_2_clk_link`` 55.7 of 65.0 um)
and are faster than before: the earliest clk_link sink moved from 314.4 to 298.0 ps while
the latest stayed (382.6 to 383.5 ps), which the placement estimate that judged the moves did not show.
A third trial raised the aim to 61.5 ps at the slow corner, so that nets already under both corners' bars
(the slow corner's tree slews run 1.8 to 5.0% above the typical corner's on run 26's layout) are left as
they are; it moved 14 buffers. Its clock report (functional mode) reads:

.. code-block:: text

   corner    worst clock slew                                   clk_link spread
   slow      64.9 ps at clkbuf_0__50976_/A, 1 pin over 63 ps    308.6 to 383.9 ps, 75.3 ps: passes
   typical   57.0 ps, none over 60 ps                           62.7 ps: passes
   fast      57.2 ps, none over 63 ps                           56.5 ps: passes

The one pin left is on the ICGx2 gate's net ``_50976_``, which the move of its buffer lengthened: the
estimate gave it 49.8 ps, and it was routed at 60.9 ps in the second trial and 64.9 ps in the third.
A fourth trial also requires a net that a move lengthens to stay 12 ps under the aim on the estimate; it
moved 14 buffers (that gate's buffer 23.0 um instead of 28.8 um). Its clock report passes in functional
mode at every corner:

.. code-block:: text

   corner    worst clock slew                                   clk_link spread
   slow      61.1 ps at clkbuf_1_0_0_link_clock_regs/A          308.8 to 383.7 ps, 74.9 ps
   typical   57.1 ps                                            54.5 ps
   fast      57.2 ps                                            48.3 ps

Its shift mode was not reported, and its layout had not been through the last hold stage or sign-off when
this record was written. None of these trials is in the flow, and the tree pins stay open.

Own checks and sign-off
-----------------------

``make signoff THREADS=8`` ran on the branch commit of the run, whose flow files are those of ``08bb186``,
and failed. The own checks: the floorplan check, scan shift (16 chains, 13,609 registers, 1,003 shift
cycles) and the SLVT share (2.21%, 1,511 of 68,393 cells) passed on the final layout, and the divided-clock
reset and the four-state simulation on the RTL. The clock report (``checks/clock_report.sh`` on
``final.odb`` and ``final.spef``) reads as on run 26's layout, since the tree is the same: every crossing
passes at every corner (clk_fab to clk_link gates 69.1 ps at the slow corner), and 12 tree pins above the
leaves are over 63 ps at the slow corner, worst 104.0 ps at ``clkbuf_branch_7/A``.

The sign-off run inside the target started with run 26's ``signoff/pending`` and failed its
``electrical`` check only on the two slew rows, which it read as stale ("nothing fails under the pending
row"); its 28 other checks passed. The clone's checkout was moved to commit ``4a921e9``, which drops those
rows and the gate crossing row, while that run went on; the flow files are the same at both commits.
``signoff run signoff/llr.toml --out build/signoff_final`` at ``4a921e9`` on the same build then ended in
**SIGNOFF PASS** with 29 checks, the record check among them against release 1.1's ``runs/signoff.csv``.

.. code-block:: text

   setup, slow    func +7.5 ps    shift +26.1 ps
   hold, fast     func +8.1 ps    shift +8.1 ps
   hold, slow     func +27.9 ps   shift +4.5 ps (sign-off's hold figure)
   signal slew    worst 277.9 ps at the slow corner (output13573/A), limit 320 ps
   IR drop        1.28% VDD, 1.28% VSS
   cells          56,084 synthesized, 68,393 placed; utilization 60.2% without taps, decaps and fillers
   power          192.4 mW at the workload
   DRC, LVS, routing: no violation

Not done in this run: the run was not built in one piece from a clean checkout, ``signoff run --release``
was not run, and the tree pins above the leaves are open.
