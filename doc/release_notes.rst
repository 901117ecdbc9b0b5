Tetrahedrite-LLR Release Notes
==============================

Release 1.0
-----------

Release 1.0 is the port tile of run 9. It was built from a clean checkout with ``make signoff
SIGNOFF_ARGS=--record``, which ran the flow from the RTL to the GDS and the hand-off views, the project's
own checks on the final layout, and ``signoff run signoff/llr.toml --record``. The stages up to the ECO
ran with the scripts of commit ``9869f9e``, and the finish stage and views with those of ``33dfc78``,
after three faults of the finish stage were fixed and the run resumed. The release commit is the one
that carries these notes with the run's record.

The release is not signed off. Its sign-off run ends in SIGNOFF FAIL: 25 checks pass, slack fails,
and clocks and electrical are open. ``signoff run --release`` was not run, because it requires every
check to pass. Each miss is listed below and in ``signoff/pending``.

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
     - Run 9
   * - cells, routed (without taps, decaps and fill)
     - 65,443, of which 13,596 registers, 1,029 clock-tree cells, 2,789 hold buffers, 1,031 ties
   * - utilization, final
     - 59.4% of a 34,753.0 um2 core; die 36,546.9 um2
   * - setup WNS, slow corner
     - -62.9 ps, 66 endpoints
   * - hold WNS, fast corner
     - -17.0 ps (functional), -18.4 ps (shift)
   * - clk_link insertion delay, slow / typical / fast
     - 343.3 / 263.1 / 219.5 ps
   * - skew within a domain, slow corner
     - 76.6 / 74.5 / 27.4 ps (clk_link / clk_fab / clk_cfg)
   * - IR drop
     - 1.49% VDD, 1.70% VSS
   * - power at the workload
     - 190.6 mW, of which 147.9 mW in the macros
   * - SLVT share
     - 2.06%
   * - DRC, LVS, routing
     - no violation

The figures come from the run's sign-off report, ``make check-clocks``, ``make release-figures`` and
the power figures of the integration notes.

Open items
----------

- Setup at the slow corner, -62.9 ps, on paths through hold buffers that the ECO places at the ports.
- Hold at the fast and typical corners in both modes after the ECO's full reroute, and at the slow corner
  in shift mode at one endpoint.
- Signal slew, 148 pins over 320 ps at the slow corner.
- Clock slew on 16 configuration registers behind one top-level clock buffer, and the clk_link to
  clk_fab crossing skew of -89.9 ps at a queue macro's read clock in the clock report.
- ``make signoff`` resumed three times at the finish stage, so the run was not one piece.

The run record ``runs/records/r09_run_of_record.rst`` gives the causes and the next attempt for each.

Rebuilding
----------

From a clean checkout, with the tools that the README names::

    make signoff

builds every stage and the views, runs the project's own checks and then the sign-off command. Each stage
reruns when the content of its inputs changes. ``make views`` alone builds the hand-off views, and
``make integration-figures``, ``make release-figures``, ``make hold-classes`` and ``make pictures`` read
a finished build.
