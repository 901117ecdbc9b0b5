Run 30: release 1.2, signed off in one piece
============================================

Run 30 was built by ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` in a clean clone of the repository
at commit ``018f329`` with an empty ``build/``, started at 17:47. Every stage from synthesis to the views,
the project's own checks and ``signoff run signoff/llr.toml --record`` ran once, with that commit's
scripts. The commit's ``signoff/pending`` held one row of the project's own (``clock_report_tree_slew``,
the clock report's tree pins), which sign-off does not judge; the same ``make signoff``'s clock report
closed it. ``signoff run signoff/llr.toml --release`` ran on the same build in a run of its own, from a
second clean clone at commit ``58e5e6a`` (records, README, release notes and the emptied pending list
only since ``018f329``), started when the views were written and run beside the record run.

The flow of ``018f329`` is that of run 28 (``c3e71f4``), whose stages up to the clock stage after the ECO
had come from runs 23 to 25 by content. Run 30 is the first build of this flow from the sources in one
piece.

Stages
------

Times on 8 threads: synthesis 69 s, floorplan and grid 58 s, scan 6 s, placement 330 s, clock tree
286 s, routing with the clock balance rounds 3,900 s, ECO 3,833 s, ECO clock stage 1,619 s, clock tree
touch-up 2,229 s, last hold stage 1,203 s, finish 102 s, views 419 s, the own checks about 8 minutes and the sign-off
step 64 minutes (its ``rtl`` check 3,902 s of it), run beside the release run. The whole ``make signoff``
ended at 22:53, 5 h 6 min after it started.

The global route before repair left 164 overflow edges (79 on M6, 63 on M4, 17 on M2), and every
detailed route ended without violations. The tree touch-up moved 14 buffers and rerouted 23 nets; the
last hold stage added or resized 142 cells in its functional session (15 delay cells at endpoint pins)
and 41 in its shift session. The finish stage reads +5.9 ps of setup and +24.1 ps of hold at the slow
corner.

Repeatability
-------------

Run 30 repeats run 28 (``runs/records/r28_tree_touch_up.rst``) exactly. Every stage's input stamp is
equal to run 28's, the logs of every stage from synthesis to the views are equal apart from times,
memory and one pair of detailed-route progress lines that came out in the other order, and the changes
lists of the clock stage and the tree touch-up are equal. ``final.def`` and the hand-off netlist, LEF,
Liberty models, SDC and DEF are equal byte for byte, the SPEF files differ only in their date line, and
KLayout's layout comparison finds the two GDS files equal. So run 28's sign-off runs, its own checks and
its figures are those of this layout too; run 30's own were run again and are given below.

Own checks
----------

The own checks in ``make signoff``: the floorplan check, the clock report, scan shift and the SLVT share
read the final layout; the divided-clock reset (the second ``CLOCKS PASS`` line) and the four-state
simulation (``XPROP PASS``) read the RTL:

.. code-block:: text

   FLOORPLAN CHECK PASS
   CLOCKS PASS                  (clock report, both modes, slow, fast and typical corners)
   SCAN PASS: 16 chains, 13609 registers, 1003 shift cycles
   SLVT PASS: 2.21% of cells, limit 25.0%
   CLOCKS PASS: 126 fabric and 65 configuration edges in phase with clk_link across 5 link resets
   XPROP PASS: 37 control outputs known for 400 link cycles after reset

The clock report is equal line for line to run 28's:

.. code-block:: text

   slow corner, functional mode
   clock      sinks  mean ps  min ps  max ps  spread ps
   clk_link   10341    338.9   309.0   384.0       74.9
   clk_fab     3167    327.6   308.5   363.6       55.1
   clk_cfg      137    346.9   320.9   353.5       32.6
   worst tree pin slew   61.1 ps slow (limit 63), 57.2 ps fast (63), 57.1 ps typical (60), same in shift mode
   crossings             registers at most 61.1 ps (clk_cfg to clk_link), gates at most 59.3 ps (clk_fab to clk_link)
   shift mode, scan_clk  13645 sinks, mean 503.2 ps slow, spread 75.5 ps

Sign-off
--------

The sign-off step, ``signoff run signoff/llr.toml --record``, ended at 22:53:

.. code-block:: text

   SIGNOFF PASS llr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``make signoff`` exited with status 0. The run wrote its 15 figures to ``runs/signoff.csv`` (setup
+5.9 ps, hold +4.5 ps, 56,084 cells synthesized, 10,832.2 um2 of cells, 942,641 um of wire, 192.3 mW),
which replaces release 1.1's record. Every item of its report equals the same item of run 28's sign-off
run apart from the paths of its folders, and its figures differ only in the RTL simulation time.

``signoff run signoff/llr.toml --release --out build/signoff_release`` ran on the same build from a
second clean clone at ``58e5e6a`` from 21:41, when the views had been written, and ended at 22:46:

.. code-block:: text

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS llr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its report marks the run as a release run, with no check left unrun. Its record check compared the run
with release 1.1's record, since the new one was being written beside it.

Sign-off's worst paths:

.. code-block:: text

   setup/func/SS   0.005858 ns (at least 0), u_tx_egress.skid_head[0]/QN to _93408_/ENA
   hold/func/FF    0.007543 ns (at least 0), u_tx_ingress.frame_data[0][280]/QN to u_tx_egress.s0_data[280]/D
   hold/shift/SS   0.004465 ns (at least 0), os_rx_data[26] to u_os_rx.set_body[5]/D
   port_skew/func/SS/clk_link  0.039535 ns (at most 0.047059), u_tx_launch.quiet_count[1]/CLK at 0.3785, mean 0.3389
   slew/func/TT    51.705 ps (at most 60), u_tx_egress.skid_data[5][253]/CLK; 0 of 13609 pins over
   slew/func/SS    0 pins over; worst output13573/A 0.2778 ns (at most 0.32)
   IR drop         VDD 1.28% (8.99 mV), VSS 1.29% (9.04 mV)

``make pictures``, ``make release-figures`` and ``make integration-figures`` (with the release run's power,
whose per-instance file equals the record run's) ran on the build; their output equals run 28's, and the
pictures, the README, the release notes and the integration notes are from them.

Not checked
-----------

The SPEF comparison with sign-off's own extraction and the read-back of the hand-off SDC were last done
on run 8 and were not repeated. The ``rtl`` check rests 259 of 45,460 compare points on 20,000 random
cycles rather than a proof, and the DRC deck ran on 78 of the die's 390 windows; both are sign-off's own
sampling.
