Tetrahedrite-LLR Release Notes
==============================

Release 1.0
-----------

Release 1.0 is the port tile of run 11. It was built from a clean checkout at commit ``588ac49`` with
``make signoff SIGNOFF_ARGS=--record`` on 8 threads, which ran the flow from the RTL to the GDS and the
hand-off views, the project's own checks on the final layout and ``signoff run signoff/llr.toml --record``,
all in one piece. That sign-off step read the pending list of run 10, so ``signoff run signoff/llr.toml
--record`` was run once more on the same build with the pending list of commit ``43bf4e7``; its record is
``runs/signoff.csv``. The release commit's list adds only a row for the project's clock report, which
sign-off does not judge. The release commit is the one that carries these notes with the run's record.

The release is not signed off. Its sign-off run ends in SIGNOFF OPEN: 26 checks pass, and signal slew and
clock slew at the typical corner miss; both stand in ``signoff/pending``. ``signoff run --release`` was not run, because
it requires every check to pass.

The flow at the release commit is not the flow that built the release. It carries two later changes,
each made for a cause that run 11 and run 12 showed: the slew repair sees the scan inputs and keeps a 15%
margin (``ec418d1``), and the shift-mode hold repair times register paths at the link period
(``df3158f``). Run 12 (with the first change) and run 13 (with both) closed the slew misses
to 3 and 1 pins, and run 12 passed the clock report, but both missed setup at the slow corner (-43.4 and
-35.3 ps) behind shift-mode hold buffers. Run 11 is released because it is the run that meets setup and hold. To rebuild the release
itself, check out ``588ac49`` and run ``make signoff THREADS=8``. The flow of that commit mirrors cells in
an order that can change between sessions, so a rebuild can differ from run 11 in its later stages and
figures; the repeatable order came with ``40f087b``.

No later run replaces release 1.0. Run 14 (commit ``e4f5d43``) met setup, signal slew and every clock
spread and crossing, but its layout is not equivalent to its netlist through two flow faults, fixed
since in ``5543e14``. Run 17 (commit ``e76f007``) confirmed those fixes and missed hold at the fast corner
(-2.5 ps), clock slew at the typical corner (77.5 ps) and the clk_link spread (91.7 ps), for which the
flow has two later changes not yet through a full run (see the run records and the README).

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
     - Run 11
   * - cells, routed (without taps, decaps and fill)
     - 65,437, of which 13,596 registers, 1,031 clock-tree cells, 2,756 hold buffers, 1,031 ties
   * - utilization, final
     - 59.4% of a 34,753.0 um2 core; die 36,546.9 um2
   * - setup, slow corner
     - +6.5 ps, in sign-off and in the flow's own timing
   * - hold, functional mode
     - passes in sign-off at every corner; +7.3 ps at the fast corner
   * - hold, shift mode
     - passes in sign-off at every corner; +3.8 ps at the slow corner, +7.3 ps at the fast corner
   * - clk_link insertion delay, slow / typical / fast
     - 342.6 / 261.4 / 217.5 ps
   * - skew within a domain, slow corner
     - 111.3 / 76.5 / 85.9 ps (clk_link / clk_fab / clk_cfg)
   * - signal slew, slow corner
     - 16 pins over 320 ps, worst 563.3 ps
   * - clock slew, typical corner
     - 10 sinks over 60 ps, worst 61.4 ps
   * - IR drop
     - 1.56% VDD, 1.75% VSS
   * - power at the workload
     - 190.8 mW
   * - SLVT share
     - 2.10%
   * - DRC, LVS, routing
     - no violation

The figures come from the run's sign-off report, the flow's own timing of the final database, ``make
check-clocks`` and ``make release-figures``, and the integration notes give run 11's port, pin, scan, grid,
IR and power figures.

Open items
----------

- Signal slew, 16 pins over 320 ps at the slow corner, worst 563.3 ps on a scan-input wire; 1 pin at the
  typical and fast corners.
- Clock slew on 10 sinks at the typical corner, 61.4 ps against 60 ps.
- In the project's clock report: the spread of clk_link (111.3 ps) and clk_cfg (85.9 ps) and the clk_cfg to
  clk_link crossing (96.8 ps) at the slow corner.
- In the flow at the release commit: setup at the slow corner behind shift-mode hold buffers (runs 12
  and 13).

The run records ``runs/records/r11_run_of_record.rst``, ``r12_scan_input_slew.rst`` and
``r13_shift_hold_guard.rst`` give the causes and the next attempt for each.

Rebuilding
----------

From a clean checkout, with the tools that the README names::

    make signoff

builds every stage and the views, runs the project's own checks and then the sign-off command. Each stage
reruns when the content of its inputs changes. ``make views`` alone builds the hand-off views, and
``make integration-figures``, ``make release-figures``, ``make hold-classes`` and ``make pictures`` read
a finished build.
