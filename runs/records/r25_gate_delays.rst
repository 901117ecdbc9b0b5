Run 25: delay cells ahead of the link-clock gates, and splits of heavy tree nets
=================================================================================

Run 25 continues run 24 (``runs/records/r24_release_1_2.rst``) in a copy of its build. Only the ECO clock
stage (``flow/eco_clock.tcl``) changed, so the stages up to the ECO are run 23's by content. The stage ran
four times on the ECO's database (``eco_slew_route``), each judged by ``checks/clock_report.sh`` on its
routed and extracted result. The kept version is at commit ``329ff6e``; the last hold stage, the finish
stage and the hand-off views then ran on it with ``make signoff THREADS=8``, which was stopped during the
views once the finish stage read a setup miss (below). No sign-off run was made on this layout.

Causes
------

Gate crossings. Run 24's clock report failed on crossings from clk_fab registers to the enables of
clk_link clock gates: 120.2 ps at the slow corner, 39 paths. The gates are the statistics counters' gates
(32 registers each) and a few of the transmit path's. Each takes its clock from a leaf of the link tree
and feeds its registers through two buffer levels, so its clock pin arrived at 249 to 281 ps while the
clk_fab registers that launch its enable arrive at up to 369 ps. The gates' registers were the earliest of
clk_link (311 to 341 ps, against a latest sink at 375 ps). A session on run 24's final layout timed, for 18
of those gates, the paths from their registers to registers outside their own gate: at least 178 ps of setup
slack, except one transmit-path gate at 56.8 ps. So a gate and its registers can be made later together,
within the room that those slacks and the latest sink leave. The other gates were not timed that way; the
stage computes the room for each gate it delays.

Tree slew. The pins still over 63 ps after run 24 lie on nets driven by a BUFx24. On
``clknet_1_1__leaf__50976_`` (16 leaf buffers, 110 um of wire, 44 um of it on M4 and 56 um on M5) the
extracted net has 3.6 kOhm of wire and the timer's reduced model is 37.6 fF behind 0.85 kOhm: the driver's
output slew is 29.8 ps and its far loads see 101.8 ps. These nets are resistance-bound, and a stronger
driver cannot help them.

Trials
------

.. code-block:: text

   trial  edit                                                  delay  tree   clk_link  tree pins over  worst pin  gate crossings
                                                                cells  cells  spread    63 ps, slow     ps, slow   clk_fab, slow ps
   run 24 (kept version of run 24's stage)                          0     27   63.8              32      105.4           120.2
   1      gate delays (aim 70 ps), wires of the tree nets over        22     27   67.6              23      107.6            81.4
          the aim rerouted on M6 and M7 only
   2      gate aim 60 ps, repeater for near loads, splits of          -      -      -               -          -               -
          drivers already BUFx24 (stopped before routing: no
          driver was a BUFx24 on the routed slews, so nothing split)
   3      splits also of drivers that a swap alone left over          27     35  115.8              22      184.2            68.1
          (over 75 ps), three of them fed by ICGx2 gates
   4      as 3, splits only where a buffer feeds the driver           27     32   68.2              12      104.0            69.1

Trial 1 shows that the layer range does not take: the detailed router still put 24 um on M4 and 36 um on M5
of ``delaynet_2_clk_link``, and the worst pin moved from 105.4 to 107.6 ps. Its gate crossings were 81.4 ps
at ``_93433_``, a gate whose launches had lain within the aim on the ECO's database and moved by about 10 ps
with the tree edits; the aim fell to 60 ps. Trial 3's splits behind ICGx2 gates loaded the gates with a
second BUFx24 about 40 um away: the copies' input pins read 164 to 184 ps and the latest clk_link register
430.1 ps (mean 353.1 ps, over the 350 ps target), as in run 24's first trial. Trial 4 is kept.

The kept stage gives 27 gates a delay cell (BUFx2, HB1xp67, HB2xp67 or HB3xp67, L threshold) in front of
the clock pin, 16.5 to 54.7 ps at the slow corner (``build/flow/reports/eco_clock_gates.txt``), puts one
repeater on each of two near loads whose registers arrive early enough, and splits two buffer-fed BUFx24
drivers (``clkbuf_1_1__f__50976_``, 16 loads, and ``clkbuf_5_2__f_link_clock_regs``, 8 loads).

Stages
------

.. code-block:: text

   stage                                         corner  setup WNS ps  hold WNS ps
   eco-clock, routed, extracted                  fast         140.7        -17.9
   eco-hold, functional session                  fast         171.3          8.1
   eco-hold, functional session extracted        slow          -6.7         25.9
   eco-hold, shift session before repair         fast         199.1         -3.7
   eco-hold, shift session                       fast         199.1          8.0
   eco-hold, rerouted, extracted                 fast         171.0          8.1
   final (finish stage)                          slow         -15.1         27.2

``eco-clock`` took 2,933 s (one detailed-route attempt; trial 1 needed two, after ``DRT-1231`` on a scan
enable pin). The last hold stage added 106 cells in functional mode and 7 in shift mode (4 of them delay
cells at endpoint pins), and its reroute of 225 nets ended without violations.

Final layout
------------

The finish stage reads -15.1 ps of setup at the slow corner, on ``u_stats.sequence_errors[4]`` to
``u_stats.read_data[4]``: the launching register lies behind ``_93459_``, which the clock stage delayed by
43.7 ps, and the last hold stage's functional session put a new HB4xp67 (``hold19996``, 111.6 ps at the
slow corner) on its output net, between the register and ``rebuffer18792``, which run 24 drove from the
register directly. The session judges setup at the fast corner with data delays scaled to the slow one, and after its repair the
extracted slow corner already read -6.7 ps. The cell serves the hold check at the scan input of ``u_stats.replay_count[5]``
(48.9 ps of hold slack at the fast corner through it on the final layout), a register behind a gate that
was delayed more; ``rebuffer18792`` drives both that scan input and the read-data path, so the cell on the
shared net delays both. The setup miss is open; a hold stage that puts such a cell at the scan input pin, or checks setup at the
slow corner before it keeps a cell on a shared net, is the next step.

The clock report on the final layout (``checks/clock_report.sh`` on ``final.odb`` and ``final.spef``):

.. code-block:: text

   corner   mode   insertion ps (link/fab/cfg)  spread ps (link/fab/cfg)  register slew ps  tree pins over  worst pin ps  gate crossings, clk_fab / clk_cfg ps
   slow     func   340.4 / 335.1 / 346.3        68.2 / 61.5 / 31.7        57.4              12              104.0         69.1 / 30.2
   fast     func   219.5 / 209.1 / 218.0        47.9 / 55.3 / 22.4        49.7               7              103.1         55.2 / 19.6
   typical  func   262.0 / 253.4 / 263.5        55.0 / 56.7 / 25.6        51.7 (limit 60)   12              102.2         59.1 / 22.9

   crossings between registers, slow: at most 53.1 ps

Every crossing, at registers and at clock gates, now passes at every corner. The report's early-gate
damage case (``tests/cases/checks/clock_early_gates.tcl``, 52 gates moved onto one buffer beside the link
gate) still fails it on this layout (174.2 ps at the fast corner); its other damage cases were not run on
it. The tree pins over the limit
fell from 32 to 12 at the slow corner, on six nets: ``delaynet_2_clk_link`` (104.0 ps at
``clkbuf_branch_7/A``, a macro branch feed 85 um long, whose macros arrive too late to take a repeater),
the input net of the split ``clkbuf_1_1__f__50976_`` (77.9 ps), ``clknet_1_0__leaf__50976_`` (67.8 ps),
``clknet_0__50957_`` (65.3 ps), the fabric root gate's net (64.8 ps) and ``clknet_1_0__leaf_link_clock``
(64.8 ps). They are the tree builder's nets: its buffers stand up to 60 um apart
(``-distance_between_buffers 60``) and its wire estimate is the platform's, while the routed M4 and M5
wires carry about 30 ohm/um in the extraction. Mending them is the clock tree stage's work and needs a new
run from the tree.

Not done in this run: no sign-off run, no one-piece build from a clean checkout, and the views were not
finished.
