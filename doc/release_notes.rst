Tetrahedrite-LLR Release Notes
==============================

Release 1.0
-----------

Release 1.0 is the port tile of run 10. It was built from a clean checkout with ``make signoff
SIGNOFF_ARGS=--record``, which ran the flow from the RTL to the GDS and the hand-off views, the project's
own checks on the final layout, and ``signoff run signoff/llr.toml --record``. The stages up to routing
ran with the scripts of commit ``bf91a69``; the ECO stage stopped three times on faults of its new reroute
and ran to its end with the scripts of ``1d013d3``, partly outside make after its wrapper was ended by mistake;
finish, views, own checks and sign-off ran with ``1d013d3`` (run record). The release commit is the one
that carries these notes with the run's record.

The release is not signed off. Its sign-off run ends in SIGNOFF FAIL: 25 checks pass, slack and clocks
fail and electrical is open. ``signoff run --release`` was not run, because it requires every check to pass. Each
miss is listed below and in ``signoff/pending``.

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
     - Run 10
   * - cells, routed (without taps, decaps and fill)
     - 65,032, of which 13,596 registers, 1,040 clock-tree cells, 2,391 hold buffers, 1,031 ties
   * - utilization, final
     - 59.3% of a 34,753.0 um2 core; die 36,546.9 um2
   * - setup, slow corner
     - +5.3 ps in sign-off; +13.0 ps in the flow's own timing
   * - hold, functional mode
     - passes in sign-off at every corner; +7.8 ps at the fast corner in the flow's own timing
   * - hold, shift mode
     - -13.9 ps at 7 input-port endpoints at the fast corner (sign-off)
   * - clk_link insertion delay, slow / typical / fast
     - 337.5 / 257.8 / 214.4 ps
   * - skew within a domain, slow corner
     - 80.5 / 73.7 / 87.1 ps (clk_link / clk_fab / clk_cfg)
   * - IR drop
     - 1.44% VDD, 1.63% VSS
   * - SLVT share
     - 2.05%
   * - DRC, LVS, routing
     - no violation

The figures come from the run's sign-off report, the flow's own timing of the final database, ``make
check-clocks`` and ``make release-figures``. The integration notes still give run 9's figures where they
name run 9.

Open items
----------

- Shift-mode hold at input ports at every corner, worst -13.9 ps at the fast corner.
- Signal slew, 10 pins over 320 ps at the slow corner, 1 at the typical corner.
- Clock slew on 11 sinks at the typical corner, and sign-off's port skew at clk_link (54.0 ps against
  47.1 ps) at a register behind a far-pin clock buffer.
- In the clock report: the spread of clk_link (80.5 ps) and clk_cfg (87.1 ps) and the clk_cfg to clk_link
  crossing (130.0 ps) at the slow corner.
- ``make signoff`` did not run in one piece, and its sign-off step read run 9's pending list.

The run record ``runs/records/r10_run_of_record.rst`` gives the causes and the next attempt for each.

Rebuilding
----------

From a clean checkout, with the tools that the README names::

    make signoff

builds every stage and the views, runs the project's own checks and then the sign-off command. Each stage
reruns when the content of its inputs changes. ``make views`` alone builds the hand-off views, and
``make integration-figures``, ``make release-figures``, ``make hold-classes`` and ``make pictures`` read
a finished build.
