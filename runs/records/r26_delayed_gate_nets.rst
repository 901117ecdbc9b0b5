Run 26: the last hold stage keeps hold cells off the delayed gates' register nets
=================================================================================

Run 26 continues run 25 (``runs/records/r25_gate_delays.rst``) in a copy of its build at commit
``96d278d``. Only the last hold stage (``flow/eco_hold_last.tcl``) changed, so the stages up to the ECO
clock stage are run 25's by content, and ``make signoff THREADS=8`` ran the last hold stage, the finish
stage, the views, the own checks and the sign-off run.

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

The own checks and the sign-off run of this layout had not finished when this record was written.
