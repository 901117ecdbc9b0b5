Runs 17 to 20: the scan and clock-gate fixes in a full run, feed-level clock balance, hold by threshold swaps
============================================================================================================

Run 17 is the first full run of the fixes that run 14's equivalence failure called for (``5543e14``): the
scan restitch that stops a chain's last link at a net that also feeds logic, and the clock balance stage
that moves a leaf only below its own clock gate. It was built by ``make signoff THREADS=8
SIGNOFF_ARGS=--record`` in a clean clone at commit ``e76f007`` (the flow of ``5543e14``, with an empty
pending list) and ran in one piece. Its layout is equivalent again; what it still missed led to two flow
changes, each judged on run 17's own databases before it went into a full run.

Run 17
------

Times on 8 threads: synthesis 67 s, floorplan and grid 65 s, scan 7 s, placement 370 s, clock tree 293 s,
routing with the clock balance rounds 3,129 s, ECO 3,459 s, finish 87 s, views 312 s.

.. code-block:: text

   stage                              corner  setup WNS ps  hold WNS ps
   global route before repair         slow        -131.0         -8.7
   global route repaired              slow          26.1          6.2
   routed, extracted (clock round 0)  slow         -22.8         -4.3
   ECO, slow session                  slow          15.6          5.8
   ECO, func hold                     fast         272.5         10.5
   ECO, shift hold                    fast         298.8         10.5
   ECO, rerouted, extracted           fast         236.5         -2.5
   ECO, slew rerouted                 fast         236.3         -2.5
   ECO, threshold swaps (8)           slow           8.1         27.1

Cells: 67,495 in the final netlist (LVT 20,663, RVT 45,440, SLVT 1,392; SLVT share 2.06%).

**Clock balance.** Round 0 read clk_link spread 90.5 ps and a worst sink clock slew of 81.8 ps at the slow
corner. It moved 18 late leaves halfway towards their feeds and upsized 4; round 1 read 79.2 ps of spread
but 93.6 ps of clock slew, the excess over the aims rose from 44.3 to 44.8 ps, and round 0 was kept, so
the tree went into the ECO as routed. The halfway moves lengthened each leaf's own wire: clock slew rose
from 32.3 to 93.6 ps at ``clkbuf_leaf_69_link_clock_regs`` and from 33.9 to 86.8 ps at
``clkbuf_leaf_56_link_clock_regs``, and the 18 moved leaves were on average 3 ps less late. The four
upsized leaves all improved (``clkbuf_leaf_27__50539_`` from 81.8 to 30.5 ps of clock slew).

The late leaves were not late on their own. All ten leaves of ``clkbuf_5_8__f_link_clock_regs``, a BUFx12
at (64, 46) um driving leaves 40 um to its west, were 33 to 37 ps late at their inputs, and so were the
leaves of three other level-5 feeds and of the gated transmit skid bank's feed
``clkbuf_2_3__f__50538_``.

**The project's clock report** fails at every corner: clk_link spread 91.7 / 80.8 / 83.9 ps (slow / fast /
typical, against 80 ps), latest sink behind ``clkbuf_leaf_9_link_clock_regs``, and clock slew 82.3 ps at
the slow corner and 77.5 ps at the typical corner (4 sinks over 60 ps) behind ``clkbuf_leaf_27__50539_``.
Insertion delay and every crossing pass (at most 49.7 ps). The divided-clock reset, scan shift (16 chains,
13,596 registers), four-state, floorplan and SLVT checks pass.

**Hold.** The ECO's hold sessions left at least +10.5 ps at the fast corner in both modes, and the reroute
took the worst endpoint to -2.5 ps: ``u_rx_check.frame_sequence[1]`` to ``u_rx_check.stage_sequence[1]``,
launch clock 183.6 ps and capture clock 226.7 ps.

Sign-off
--------

``signoff run --record`` in the ``make signoff`` step, with the empty pending list of ``e76f007``, ended in
SIGNOFF FAIL with 26 checks passed:

.. code-block:: text

   PASS  lock, design, placement, bench, size, structure, coverage, crossings, macros, parasitics,
         electrical, corners, equiv, rtl, lvs, power, gatesim, ir, drc, routing, mutants, constrained,
         exceptions, sdc
   FAIL  slack       hold/func/FF and hold/shift/FF: -2.5 ps, u_rx_check.frame_sequence[1]/QN to
                     u_rx_check.stage_sequence[1]/D, 1 of 29,068 endpoints; setup +8.1 ps (SS)
   FAIL  clocks      slew/func/TT and slew/shift/TT: 77.5 ps (at most 60), u_tx_egress.skid_data[2][142]/CLK,
                     4 of 13,596 pins; port_skew/func/SS/clk_link: 48.3 ps (at most 47.1),
                     u_rx_check.beat_data[30]/CLK at 386.1 ps against a mean of 337.7 ps, 3 of 1,297

Gate-level simulation, power and IR drop, which run 14's faults had stopped, pass: the flow's two
functional faults are gone.

Trials on run 17's databases
----------------------------

**Clock balance by feed** (``7c13c37``), on run 17's routed database before its clock rounds, in a
scratch build at 6 threads. Where two or more late leaves share a feed whose own input is late, the
feed's driver moves to the centre of its leaves (when more than 10 um from it) and becomes a BUFx16f; a
lone late leaf takes a nearer on-time feed below the same gate or becomes a BUFx16f; the halfway move is
gone. Slow corner, routed and extracted:

.. code-block:: text

   round  clk_link spread  clk_fab spread  clk_cfg spread  worst clock slew  action
   0           90.5             64.9            11.6            81.8         4 feeds, 5 leaves
   1           82.1             64.9            11.5            63.6         3 feeds, 15 leaves
   2           66.3             64.9            11.6            55.6         none left to change

``clkbuf_5_8__f_link_clock_regs`` moved 44.9 um, and its ten leaves gained 5 to 9 ps each; the gated
skid bank's feed moved 13.5 um, and its five leaves went from 35 to 40 ps late to within 3 ps of the
mean. Upsizing a feed that was not moved made its leaves 6 to 7 ps later in the next round
(``clkbuf_5_13__f_link_clock_regs``): its input net was routed again. Setup stayed at -22.8 ps before
the ECO, as in run 17.

**A last hold pass with hold buffers and a third reroute**, on run 17's final rerouted database: 20 hold
buffers took the fast-corner hold to +10.6 ps in the session, and the reroute of their 39 nets left
+0.8 ps at ``u_tx_egress.skid_data[3][385]/D``. The QN net of its launching register
``u_tx_egress.s3_data[385]`` was not among the 39, and its capacitance went from 9.3 to 7.2 fF: the
detailed router rips up neighbours of the nets it routes. Any reroute therefore moves hold on nets that
no repair session saw. This pass was not kept.

**Hold by threshold swaps** (``8e41212``, ``flow/eco_hold_vt.tcl``), on the same database with run 17's
setup swaps made. For the 19 endpoints under 8 ps at the fast corner in the functional mode, the cells of
each worst path became their regular-threshold twins one at a time; all 19 swaps were launching
registers (SDFHx1 LVT to RVT, 7 to 12 ps of hold each). Hold went from -2.5 to +8.0 ps at the fast corner
in both modes, and no swap was taken back at the slow corner, where setup stayed +8.1 ps (func) and
+27.1 ps (shift). No wire changes, so the swaps are made again in the finish stage with the setup swaps; the finish stage
of ``8e41212`` on that database made the 7 setup and 19 hold swaps, and its final database read +8.0 ps
of functional hold at the fast corner and +8.1 ps of setup at the slow corner on its own extraction.

Runs 18, 19 and 20
------------------

- **Run 18**: commit ``e76f007`` at 6 threads beside run 17, stopped in its clock balance round 0 to free
  the cores for the trials. Its synthesis, clock tree and routing logs matched run 17's line for line up
  to that point.
- **Run 19**: commit ``7c13c37`` (feed-level clock balance, setup swaps aimed at 12 ps), ``make signoff
  THREADS=8 SIGNOFF_ARGS="--release --record"`` (an argument pair that sign-off refuses, see run 20). The kernel's out-of-memory killer stopped its first
  detailed route at 80% (openroad at 15.2 GB), while run 17's sign-off and two trial sessions ran beside
  it on the 47 GB machine. Nothing of it is kept; the lesson is one detailed route and one sign-off at a
  time on this machine.
- **Run 20**: commit ``8e41212`` (both changes), ``make signoff THREADS=8 SIGNOFF_ARGS="--release
  --record"`` in a clean clone with an empty ``build/``, started at 20:36 with nothing else running
  beside it but the end of run 17's sign-off and a continuous-integration run. Its synthesis, placement,
  clock tree and routing matched run 17's; its clock balance rounds matched the trial above round for
  round (clk_link spread 90.5, 82.1, 66.3 ps; worst clock slew 81.8, 63.6, 55.6 ps at the slow corner;
  round 2 kept), and the ECO's setup and hold sessions read +17.5 ps setup at the slow corner and +10.6 ps
  hold at the fast corner in both modes. The ECO's first reroute took hold to -2.2 ps at the fast corner
  (the same mechanism as run 17's -2.5 ps); the slew session found 6 pins and left none; 10 setup swaps
  took setup to +12.5 ps at the slow corner; the hold swaps made 13 (func) and 3 (shift) swaps and took
  hold to +8.0 ps at the fast corner in both modes, with none taken back at the slow corner (setup
  +12.5 ps func, +45.3 ps shift). The finish stage read +12.5 ps of setup at the slow corner. The
  project's own checks all pass, the divided-clock reset and the four-state simulation on the RTL and
  the rest on the final layout: the clock report at every corner (clk_link spread
  67.3 / 63.4 / 64.0 ps slow / fast / typical, clk_fab 66.1 ps and clk_cfg 13.1 ps at the slow corner,
  worst clock slew 56.0 ps slow and 51.5 ps typical, crossings at most 50.2 ps), the divided-clock reset,
  scan shift through 16 chains, the four-state simulation, the floorplan check and the SLVT share (2.07% of
  67,436 cells). Its sign-off step stopped at once with SIGNOFF ERROR: sign-off does not take ``--release``
  and ``--record`` in one run ("CI and releases compare figures with the record; write it in a run of
  your own"). ``signoff run signoff/llr.toml --record`` on the same build, with the empty pending list of
  ``8e41212``, ended at 00:44 in **SIGNOFF PASS**, 28 checks passed (not applicable: frozen, antenna,
  rebuilt, levels, faults, record). Setup +12.5 ps (``setup/func/SS``), hold +8.0 ps at the fast corner in
  both modes (``u_tx_egress.s0_data[393]`` to a replay macro's ``wd_in[9]``), clock slew 51.5 ps at the
  typical corner, clk_link port skew 36.1 ps against 47.1 ps, power 192.3 mW. Its ``runs/signoff.csv`` is
  the repository's record from this run on. The run is not in one piece (the sign-off step ran by hand
  after ``make signoff``'s own step refused its arguments), and ``signoff run --release`` was not run.
