Tetrahedrite-LLR Release Notes
==============================

Release 1.2
-----------

Release 1.2 is the port tile of run 30. It was built from a clean checkout at commit ``018f329`` with
``make signoff THREADS=8 SIGNOFF_ARGS=--record``, which ran the flow from the RTL to the GDS and the
hand-off views, the project's own checks and ``signoff run signoff/llr.toml --record`` in one piece. Its
``signoff/pending`` held one row of the project's own, for the clock report, which sign-off does not
judge and which the same ``make signoff``'s own checks closed; the row was removed afterwards. The
sign-off run ended in **SIGNOFF PASS** with 28 checks passed (the record check not applicable in a run
that writes the record), and every
own check passed, the clock report in both modes at the slow, fast and typical corners among them. Its
record is ``runs/signoff.csv``. ``signoff run signoff/llr.toml --release`` ran on the same build in a run
of its own, from a clean checkout at commit ``58e5e6a`` (records, README, release notes and the emptied
pending list only since ``018f329``) beside the record run, and ended in **SIGNOFF PASS** with 29
checks, the record check among them against release 1.1's record. The release commit is the one that carries these notes
with the run's record. Release 1.2 replaces release 1.1.

The changes, each for a fault found in release 1.1 or in the runs that led to release 1.2:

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
- Own checks: the clock report covers both modes (in shift mode the tree from ``scan_clk`` through the
  root mux and the three root gates), every pin of the clock tree and the crossings that end at a clock
  gate enable. The four-state and divided-clock reset simulations read the RTL and are counted as RTL
  checks.
- Flow: the hold repair at the clock tree can guard a port-driven net, the ECO's slew repair leaves clock
  pins to the tree, its shift-mode hold session keeps delay cells off paths from input ports to clock
  gate enables, and a new stage (``eco-clock``) splits a clock leaf whose registers spread too far, puts
  repeaters on clock nets that run far from their driver and swaps a clock buffer that drives a pin over
  the slew aim for the strongest one, splits a heavy tree net's buffer-fed driver in two, and delays
  link-clock gates whose crossing launches arrive more than 60 ps after their clock pin. A last hold
  stage (``eco-hold``) judges hold in both modes on the routed layout with the constraints' variation derates, which the ECO's hold sessions drop before their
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
     - Release 1.2, run 30
     - Release 1.1, run 21
   * - cells, routed (without taps, decaps and fill)
     - 68,462, of which 13,609 registers, 1,085 clock-tree cells, 2,892 hold buffers, 1,031 ties
     - 67,436, of which 13,596 registers, 1,041 clock-tree cells, 2,730 hold buffers, 1,031 ties
   * - utilization, final
     - 60.3% of a 34,753.0 um2 core; die 36,546.9 um2
     - 60.0% of a 34,753.0 um2 core; die 36,546.9 um2
   * - setup, slow corner
     - +5.9 ps, in sign-off and in the flow's own timing
     - +12.5 ps, in sign-off and in the flow's own timing
   * - hold, functional mode
     - +7.5 ps at the fast corner, +15.7 ps typical, +24.1 ps slow
     - +8.0 ps at the fast corner, +15.7 ps typical, +28.5 ps slow
   * - hold, shift mode
     - +7.5 ps at the fast corner, +9.9 ps typical, +4.5 ps slow
     - +8.0 ps at the fast corner, +12.7 ps typical, +11.2 ps slow
   * - clk_link insertion delay, slow / typical / fast
     - 338.9 / 260.0 / 217.2 ps
     - 336.0 / 257.9 / 215.3 ps
   * - skew within a domain, slow corner (clk_link / clk_fab / clk_cfg)
     - 74.9 / 55.1 / 32.6 ps
     - 67.3 / 66.1 / 13.1 ps
   * - worst crossing, slow corner
     - 61.1 ps between registers (clk_cfg to clk_link), 59.3 ps at clock gate enables (clk_fab to clk_link)
     - 50.2 ps between registers (clk_fab to clk_link); gate enables not measured
   * - signal slew, slow corner
     - none over 320 ps, worst 277.8 ps
     - none over 320 ps, worst 275.1 ps
   * - clock slew, typical corner
     - none over 60 ps at any pin of the tree, worst 57.1 ps (51.7 ps at the sinks)
     - none over 60 ps at the sinks, worst 51.5 ps; other tree pins not measured
   * - clock slew, slow and fast corners
     - none over 63 ps at any pin of the tree, worst 61.1 and 57.2 ps
     - 56.0 ps at the sinks at the slow corner; other tree pins and the fast corner not measured
   * - port skew, clk_link, slow corner
     - 39.5 ps (limit 47.1 ps)
     - 36.1 ps (limit 47.1 ps)
   * - IR drop
     - 1.28% VDD, 1.29% VSS
     - 1.53% VDD, 1.46% VSS
   * - power at the workload
     - 192.3 mW
     - 192.3 mW
   * - SLVT share
     - 2.21%
     - 2.07%
   * - DRC, LVS, routing
     - no violation
     - no violation
   * - sign-off
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 28 checks

The figures come from each run's sign-off report, ``make check-clocks`` and ``make release-figures``;
release 1.1's clock report read only the functional mode at the register and macro clock pins. The
integration notes give run 30's port, pin, scan, grid, IR and power figures, and release 1.1's remain in
their history. Power and IR drop are estimates, because the macros have typical-only models. Release
1.0's figures are in the history of this file.

Open items
----------

Release 1.2 leaves no check of sign-off or of the project's own open. These limits remain:

- The clock trunk has no rule of double width and spacing (see Release 1.1).
- Two mutants survive sign-off's mutant check, and the check finds a third equivalent. The design review
  names the outputs that the two cannot change and the bench checks behind them.
- The macros' timing and power views are typical only, so paths through the macros, power and IR drop
  are estimates.
- The ECO clock stage's reroute is not resistance-aware and can put the clock nets that it changes on M2
  and M3; the clock report passes on run 30's layout.

Run 30, built in one piece from the release commit's flow, gave the same stage logs, DEF, views and GDS
as run 28, which had continued earlier builds stage by stage, so a rebuild of the release commit at 8
threads repeats run 30.

Rebuilding
----------

From a clean checkout, with the tools that the README names::

    make signoff

builds every stage and the views, runs the project's own checks and then the sign-off command. Each stage
reruns when the content of its inputs changes. ``make views`` alone builds the hand-off views, and
``make integration-figures``, ``make release-figures``, ``make hold-classes`` and ``make pictures`` read
a finished build. To rebuild release 1.0, check out ``588ac49`` (see Release 1.0).
