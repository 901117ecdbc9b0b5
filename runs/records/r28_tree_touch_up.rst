Run 28: a clock tree touch-up after the ECO clock stage
=======================================================

Run 28 continues run 26's build (``runs/records/r26_delayed_gate_nets.rst``) in a copy of it, with the
flow files of commit ``c3e71f4``: the stages up to the ECO clock stage are run 25's by content. ``make
eco-tree THREADS=8`` ran the new clock tree touch-up stage (``flow/eco_tree.tcl``), and ``make signoff
THREADS=8`` then ran the last hold stage, the finish stage, the views, the own checks and ``signoff run
signoff/llr.toml``. The stage is
the fourth of the trials in run 27's record (``runs/records/r27_hold_cell_reach.rst``).

Cause and change
----------------

Runs 25 to 27 left 12 tree pins above the leaves over 63 ps at the slow corner (104.0 ps at
``clkbuf_branch_7/A``), on nets that the ECO clock stage could not mend or whose loads its own edits had
changed. The stage judges every tree net on the routed slews of the clock stage's result. A net over
61.5 ps at the slow corner gets its driver moved towards the centre of its loads, or its far buffer loads
pulled towards the driver. Each move is judged on the placement estimate of the nets it changes, scaled
net by net to their routed slews. It is kept only where the worst of those nets falls, no net under the
aim goes over it, a net that the move lengthens stays 12 ps under the aim, and no clock's earliest or
latest sink moves more than 2 ps. The moved cells are legalized with every other cell locked, and their
nets are routed again with a resistance-aware global route. Without that route the global router gave the
moved clock nets guides on M2 and M3 (run 27's record).

Stages
------

The stage moved 14 buffers and rerouted 23 nets without violations in 1,841 s. The last hold stage then
added or resized 142 cells in its functional session (15 delay cells at endpoint pins) and 41 in its
shift session. Its screen removed 8 new hold cells there, and 18 delay cells went to endpoint pins. The
reroute of 364 nets ended without violations. The stage took 1,035 s, the finish stage 101 s and the
views 365 s. The finish stage reads +5.9 ps of setup at the slow corner (run 27: +7.5 ps) and no signal
slew over the limit.

Own checks
----------

Every own check passed in ``make signoff``:

- On the final layout: the floorplan check, scan shift (16 chains, 13,609 registers, 1,003 shift cycles)
  and the SLVT share (2.21%, 1,511 of 68,462 cells).
- On the RTL: the divided-clock reset and the four-state simulation.
- The clock report (``checks/clock_report.sh`` on ``final.odb`` and ``final.spef``), in both modes at the
  slow, fast and typical corners, with no pin over the clock slew bar.

.. code-block:: text

   slow corner, functional mode
   clock      sinks  mean ps  min ps  max ps  spread ps
   clk_link   10341    338.9   309.0   384.0       74.9
   clk_fab     3167    327.6   308.5   363.6       55.1
   clk_cfg      137    346.9   320.9   353.5       32.6
   worst tree pin slew   61.1 ps slow (limit 63), 57.2 ps fast (63), 57.1 ps typical (60), same in shift mode
   crossings             registers at most 61.1 ps (clk_cfg to clk_link), gates at most 59.3 ps (clk_fab to clk_link)

Sign-off
--------

``signoff run signoff/llr.toml`` inside ``make signoff`` was stopped in the RTL match check before it
ended: 26 checks had passed by then and none had failed. The same command was then
run again on the run's build at commit ``018f329``, whose flow files equal ``c3e71f4``'s, in a run of its
own (``--out build/signoff_r28``). It ended in **SIGNOFF PASS** with 29 checks passed (the RTL match
check took 3,234 s), the record check among them against release 1.1's record:

.. code-block:: text

   setup   +5.9 ps SS func, +28.9 ps SS shift, +115.6 ps TT, +172.1 ps FF
   hold    +7.5 ps FF both modes, +4.5 ps SS shift, +24.1 ps SS func
   cells   56,084 synthesized, 68,462 placed, utilization 60.7% (sign-off's count)
   clocks  port skew 42.1 ps, clock slew at the sinks 51.7 ps (TT), mean clk_link arrival 338.9 ps (SS)
   power   192.3 mW at the workload, IR drop 1.29%
   DRC, LVS and routing clean; wire length 942,641 um, 862,468 vias

``signoff run signoff/llr.toml --release`` then ran on the same build in a run of its own, at
``018f329`` with the pending list of ``76589aa`` (no row), and ended in **SIGNOFF PASS** with the same 29
checks and the same figures. The run was not built in one piece from a clean checkout.
