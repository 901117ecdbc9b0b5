Tetrahedrite-LLR Release Notes
==============================

Changes since release 1.1
-------------------------

These changes are in the repository and are not yet released. Their first layout, run 24
(``runs/records/r24_release_1_2.rst``), ended its sign-off run in **SIGNOFF PASS** with 29 checks, but
the project's clock report fails on it (clock slew at tree pins above the leaves, and skew across
crossings from clk_fab registers to clk_link clock gate enables), so ``make signoff`` fails and release
1.1 stays the current release. The flow at the current commit delays those gates; its layout, run 25
(``runs/records/r25_gate_delays.rst``), passes every crossing but misses setup by 15.1 ps; run 26
(``runs/records/r26_delayed_gate_nets.rst``) keeps the last hold stage's cells off the delayed gates'
register nets; its sign-off run fails on signal slew at two pins behind one hold cell (337.5 ps
against 320 ps). Run 27 (``runs/records/r27_hold_cell_reach.rst``) keeps that stage's cells within reach of their loads; its sign-off run ends in
**SIGNOFF PASS** with 29 checks, but the clock report still fails at 12 tree pins above the leaves
(104.0 ps at the slow corner), so ``make signoff`` fails and nothing is released. Run 28
(``runs/records/r28_tree_touch_up.rst``), the layout of the flow at the current commit, adds a clock tree
touch-up stage; every own check passes on it and its sign-off run ends in **SIGNOFF PASS** with 29
checks, but it was not built in one piece from a clean checkout, so release 1.1 stays the current release.

- RTL (commit ``d189a65``): a replay waits from its start until its first beat is transferred at
  ``mac_tx``, and meanwhile the replay timer is held and a NAK for the frame that the replay starts from
  is ignored. With release 1.1, a ``REPLAY_TIMEOUT`` of 0 to 4 or a partner ``NAK_REPEAT`` of 1 to 5
  restarted every replay before its first beat and stopped the transmitter. A NAK is now sent only while
  the receiver waits, so a NAK repeat that falls due as the wait ends is dropped rather than sent with
  the next expected number. The NAK to the first replayed beat stays at 7 link cycles. Bench runs
  ``short_timeout``, ``nak_repeat_short`` and ``nak_wait_end`` fail on release 1.1 and pass now.
- Constraints: the shift-mode SDC gives the held ``fab_`` and ``cfg_`` inputs latest arrivals at the
  clk_fab and clk_cfg periods. Release 1.1's shift SDC, its hand-off view included, used twice those
  periods.
- Own checks: the clock report covers both modes, every pin of the clock tree and the crossings that end
  at a clock gate enable. The four-state and divided-clock reset simulations read the RTL and are
  counted as RTL checks.
- Flow: the hold repair at the clock tree can guard a port-driven net, the ECO's slew repair leaves clock
  pins to the tree, its shift-mode hold session keeps delay cells off paths from input ports to clock
  gate enables, and a new stage (``eco-clock``) splits a clock leaf whose registers spread too far, puts
  repeaters on clock nets that run far from their driver and swaps a clock buffer that drives a pin over
  the slew aim for the strongest one, splits a heavy tree net's buffer-fed driver in two, and delays
link-clock gates whose crossing launches arrive more than 60 ps after their clock pin. A last hold stage (``eco-hold``) judges hold in both modes on the
  routed layout with the constraints' variation derates, which the ECO's hold sessions drop before their
  closing report, repairs it, and puts a delay cell at each endpoint pin that the repair leaves under
  its margin; it keeps its cells off the output nets of registers behind delayed clock gates, and takes
  out a new cell whose net is over the slow corner's slew limit scaled to the fast corner or whose
  farthest load lies more than 40 um away, so that its endpoints get delay cells at their pins. A clock
  tree touch-up stage (``eco-tree``) between the two moves the buffers of tree nets still over the slew
  aim and reroutes their nets resistance-aware.

Release 1.1
-----------

Release 1.1 is the port tile of run 21. It was built from a clean checkout at commit ``65b0cac`` with
``make signoff THREADS=8 SIGNOFF_ARGS=--record``, which ran the flow from the RTL to the GDS and the
hand-off views, the project's own checks on the final layout and ``signoff run signoff/llr.toml --record``
in one piece, with an empty ``signoff/pending``. The sign-off run ended in **SIGNOFF PASS** with 28 checks
passed, and every own check passed, the clock report at the slow, fast and typical corners among them.
Its record is ``runs/signoff.csv``, whose figures equal run 20's. ``signoff run signoff/llr.toml
--release`` was then run on the same build in a run of its own, because sign-off takes ``--release`` and
``--record`` only apart, and ended in **SIGNOFF PASS** with 29 checks, the record check among them. The
release commit is the one that carries these notes with the run's record.

The RTL is that of release 1.0. The flow changed in these ways, each for a cause found in runs 10 to 17:

- The slew repair sees the scan inputs and keeps a 15% margin, so no scan-input wire is left over the
  slew limit after the ECO, and the ECO ends with a slew repair at the slow corner on the rerouted
  design's extraction.
- In shift mode the held functional inputs get the setup room of their functional budgets, and the
  shift-mode hold sessions leave register-to-register paths to the functional session. They still buffer
  input-port paths, because sign-off times shift-mode hold at every input from a minimum delay of 0.
  Run 21's shift sessions added 340 cells at the clock tree (326 on input-port paths, 14 on scan links)
  and 148 in the ECO (133 on input-port paths, 15 on scan links), none on a register-to-register path or
  a macro input.
- The configuration registers sit in a region beside the AXI4-Lite pins and are served by ordinary
  clk_cfg leaves, and the 20 macros' clock pins hang on branches of their own, fed from the tree net
  whose arrival leaves two stages to the domain's mean.
- A clock balance stage on the routed and extracted layout moves and resizes late leaves, or the driver
  of a feed whose leaves are late together, reroutes the touched clock nets and extracts again, in up to
  three rounds.
- Hold misses left by the ECO's reroute are mended by threshold swaps on the rerouted layout, which
  need no new wire, and the setup swaps aim at 12 ps.
- Cells are mirrored in a fixed order, scan restitching keeps a chain's last link off pins that also
  feed logic, and the clock balance never moves a leaf out from under its clock gate.

A trunk rule of double width and spacing for the clock nets above the leaves was tried on M4 to M7 and
on M6 and M7, and taken out, because the global router relaxed it net by net under the design's
remaining overflow. The tree is built with the platform's rule, and the routed clock report meets its
targets without the trunk rule.

Release 1.0
-----------

Release 1.0 is the port tile of run 11, built from a clean checkout at commit ``588ac49`` with ``make
signoff SIGNOFF_ARGS=--record`` on 8 threads. Its sign-off step read the pending list of run 10, so
``signoff run signoff/llr.toml --record`` was run once more on the same build with the pending list of
commit ``43bf4e7``, whose ``runs/signoff.csv`` is that release's record.

Release 1.0 is not signed off. Its sign-off run ended in SIGNOFF OPEN: 26 checks passed, and signal slew
and clock slew at the typical corner missed. The project's clock report failed on the clk_link and clk_cfg
spreads and the clk_cfg to clk_link crossing. ``signoff run --release`` was not run for it.

To rebuild release 1.0, check out ``588ac49`` and run ``make signoff THREADS=8``. The flow of that commit
mirrors cells in an order that can change between sessions, so a rebuild can differ from run 11 from the
placement on, by an amount that was not measured here. The repeatable order came with ``40f087b``.
Release 1.1 replaces release 1.0.

Contents
--------

The release is the repository at the release commit. Generated files are not committed and are rebuilt
by ``make``. The table names each deliverable and the target that builds it.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Deliverable
     - Built by
     - Found in ``build/flow/``
   * - RTL, ``NUM_VC = 8``
     - committed
     - ``rtl/``
   * - synthesized netlist
     - ``make synth``
     - ``synth.v``
   * - routed database, DEF, GDS
     - ``make finish``
     - ``final.odb``, ``views/llr.def``, ``views/llr.gds``
   * - scan-inserted final netlist
     - ``make views``
     - ``views/llr.v``
   * - LEF abstract
     - ``make views``
     - ``views/llr.lef``
   * - Liberty at the slow, typical and fast corners
     - ``make views``
     - ``views/llr_slow.lib``, ``views/llr_typical.lib``, ``views/llr_fast.lib``
   * - SPEF for each corner
     - ``make views``
     - ``views/llr_slow.spef``, ``views/llr_typical.spef``, ``views/llr_fast.spef``
   * - SDC for ``func`` and ``shift``
     - ``make views``
     - ``views/llr_func.sdc``, ``views/llr_shift.sdc``

The interface specification, the plan and the integration notes are in ``doc/``. The integration notes
give the tiling, power, clock, reset, port-budget, scan and pin figures that chip integration needs.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1, run 21
     - Release 1.0, run 11
   * - cells, routed (without taps, decaps and fill)
     - 67,436, of which 13,596 registers, 1,041 clock-tree cells, 2,730 hold buffers, 1,031 ties
     - 65,437, of which 13,596 registers, 1,031 clock-tree cells, 2,756 hold buffers, 1,031 ties
   * - utilization, final
     - 60.0% of a 34,753.0 um2 core; die 36,546.9 um2
     - 59.4% of a 34,753.0 um2 core; die 36,546.9 um2
   * - setup, slow corner
     - +12.5 ps, in sign-off and in the flow's own timing
     - +6.5 ps, in sign-off and in the flow's own timing
   * - hold, functional mode
     - +8.0 ps at the fast corner, +15.7 ps typical, +28.5 ps slow
     - passes at every corner; +7.3 ps at the fast corner
   * - hold, shift mode
     - +8.0 ps at the fast corner, +12.7 ps typical, +11.2 ps slow
     - passes at every corner; +3.8 ps at the slow corner, +7.3 ps at the fast corner
   * - clk_link insertion delay, slow / typical / fast
     - 336.0 / 257.9 / 215.3 ps
     - 342.6 / 261.4 / 217.5 ps
   * - skew within a domain, slow corner (clk_link / clk_fab / clk_cfg)
     - 67.3 / 66.1 / 13.1 ps
     - 111.3 / 76.5 / 85.9 ps
   * - worst crossing, slow corner
     - 50.2 ps (clk_fab to clk_link)
     - 96.8 ps (clk_cfg to clk_link)
   * - signal slew, slow corner
     - none over 320 ps, worst 275.1 ps
     - 16 pins over 320 ps, worst 563.3 ps
   * - clock slew, typical corner
     - none over 60 ps, worst 51.5 ps
     - 10 sinks over 60 ps, worst 61.4 ps
   * - port skew, clk_link, slow corner
     - 36.1 ps (limit 47.1 ps)
     - passes
   * - IR drop
     - 1.53% VDD, 1.46% VSS
     - 1.56% VDD, 1.75% VSS
   * - power at the workload
     - 192.3 mW
     - 190.8 mW
   * - SLVT share
     - 2.07%
     - 2.10%
   * - DRC, LVS, routing
     - no violation
     - no violation
   * - sign-off
     - SIGNOFF PASS, 28 checks
     - SIGNOFF OPEN, 26 checks passed

The figures come from each run's sign-off report, the flow's own timing of the final database, ``make
check-clocks`` and ``make release-figures``. The integration notes give run 21's port, pin, scan, grid,
IR and power figures. Power and IR drop are estimates, because the macros have typical-only models.

Open items
----------

Release 1.1 leaves no check of sign-off or of the project's own open. These limits remain:

- The clock trunk has no rule of double width and spacing (see above).
- Three mutants survive sign-off's mutant check. The design review names the outputs that they cannot
  change and the bench checks behind them.
- The macros' timing and power views are typical only, so paths through the macros, power and IR drop
  are estimates.

Runs 20 and 21 at 8 threads and run 22 at 6 threads built the same flow and gave the same netlist, DEF,
views and GDS, so a rebuild of the release commit repeats run 21. Run 22's build was not signed off on its
own.

Release 1.0's open items (signal slew at 16 pins, clock slew at 10 sinks, the clk_link and clk_cfg spreads
and the clk_cfg to clk_link crossing) are closed in release 1.1. The run records under ``runs/records/``
give the cause and fix of each.

Rebuilding
----------

From a clean checkout, with the tools that the README names::

    make signoff

builds every stage and the views, runs the project's own checks and then the sign-off command. Each stage
reruns when the content of its inputs changes. ``make views`` alone builds the hand-off views, and
``make integration-figures``, ``make release-figures``, ``make hold-classes`` and ``make pictures`` read
a finished build. To rebuild release 1.0, check out ``588ac49`` (see Release 1.0).
