Run 26: the last hold stage keeps hold cells off the delayed gates' register nets
=================================================================================

Run 26 continues run 25 (``runs/records/r25_gate_delays.rst``) in a copy of its build at commit
``96d278d``. Only the last hold stage (``flow/eco_hold_last.tcl``) changed, so the stages up to the ECO
clock stage are run 25's by content, and ``make signoff THREADS=8`` ran the last hold stage, the finish
stage, the views, the own checks and ``signoff run signoff/llr.toml``.

Cause and change
----------------

Run 25's setup miss (-15.1 ps at the slow corner, ``u_stats.sequence_errors[4]`` to
``u_stats.read_data[4]``) came from a hold cell that the last hold stage's functional session put on the
output net of a register behind a delayed clock gate, for the scan input of ``u_stats.replay_count[5]``.
The session judges setup at the fast corner with data delays scaled to the slow one. The clock paths of
the two registers do not scale alike: the delayed gate's register clocked 21 ps before the read-data
register at the fast corner and 85 ps after it at the slow one, because the gate's delay cell and the gate
grow more from the fast to the slow corner than the tree's SLVT buffers. The stage now keeps the output
nets of every register behind a delayed gate free of hold cells in both sessions (776 nets), and the hold
misses of their loads get delay cells at the endpoint pins, where the setup check is the endpoint's own.

Stages
------

.. code-block:: text

   stage                                         corner  setup WNS ps  hold WNS ps
   eco-clock, routed, extracted (run 25's)       fast         140.7        -17.9
   eco-hold, functional session                  fast         171.3          8.1
   eco-hold, functional session extracted        slow           6.5         25.9
   eco-hold, shift session before repair         fast         199.1         -3.7
   eco-hold, shift session                       fast         199.1          8.0
   eco-hold, rerouted, extracted                 fast         171.0          8.1
   final (finish stage)                          slow           6.5         27.3

The functional session added or resized 106 cells, 18 of them delay cells at endpoint pins (run 25: 0),
and the shift session 8 (4 at endpoint pins). The reroute of 226 nets ended without violations. The stage
took 1,718 s, the finish stage 182 s and the views 696 s. The finish stage reads +6.5 ps of setup at the
slow corner (run 25: -15.1 ps; run 24: +8.7 ps).

Own checks and sign-off
-----------------------

``make signoff THREADS=8`` at ``96d278d`` failed. The own checks: the floorplan check, scan shift (16
chains, 13,609 registers, 1,003 shift cycles) and the SLVT share (2.21%, 1,511 of 68,393 cells) passed on
the final layout, and the divided-clock reset and the four-state simulation on the RTL. The clock report
(``checks/clock_report.sh`` on ``final.odb`` and ``final.spef``) reads the same as on run 25's final
layout, since the tree did not change: every crossing passes at every corner (clk_fab to clk_link gates
69.1 / 55.2 / 59.1 ps at the slow, fast and typical corners), and the tree pins above the leaves fail,
12 over 63 ps at the slow corner, worst 104.0 ps at ``clkbuf_branch_7/A``. The report's four damage cases
(``make check-clocks-fails``) each failed it as expected on this layout.

``signoff run signoff/llr.toml`` ended in **SIGNOFF FAIL**: 28 checks passed, the record check among them
against release 1.1's ``runs/signoff.csv``, and ``electrical`` failed at two pins at the slow corner in
both modes: ``hold20033/Y`` (334.8 ps) and its load ``u_os_rx.set_body[14]/D`` (337.5 ps), against
Liberty's 320 ps. ``hold20033`` is an HB4xp67 that the last hold stage's shift session added; it drives
14.1 fF. The stage's sessions work at the fast corner, where that slew is about half, and nothing after
them repairs slew at the slow corner. Run 24's stage made the same kind of cells and left 278 ps.

.. code-block:: text

   setup, slow    func +6.5 ps (mac_tx_tready to u_tx_launch.quiet_done)    shift +26.3 ps
   hold, fast     func +8.1 ps (u_tx_ingress.frame_data[0][283] to u_tx_egress.s0_data[283])    shift +8.1 ps
   hold, slow     func +27.3 ps    shift +4.7 ps (os_rx_data[25] to u_os_rx.set_body[4])
   signal slew    2 pins over 320 ps at the slow corner (above); typical and fast pass
   clock slew     51.7 ps at the register pins, typical corner
   port skew      clk_link 42.2 ps (u_tx_launch.quiet_count[1], behind a delayed gate), clk_fab 39.5 ps,
                  clk_cfg 25.3 ps at the slow corner
   IR drop        1.28%
   cells          56,084 synthesized, 68,393 placed; utilization 60.7%
   power          192.4 mW at the workload
   DRC, LVS, routing: no violation

Not done in this run: the run was not built in one piece from a clean checkout, and ``signoff run
--release`` was not run. The slow-corner slew of the last hold stage's cells is open (a slew limit scaled
to the fast corner in its sessions, or a slew repair at the slow corner after it, is the next step), and
so are the tree pins above the leaves.
