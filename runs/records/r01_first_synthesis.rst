Run 1: first synthesis at full size
===================================

The whole RTL, every unit and all 20 macros, was synthesized with ``make synth`` (Yosys, ASAP7 slow-corner
libraries, LVT flip-flops, RVT and LVT logic, no SLVT) at ``NUM_VC = 8`` as soon as the first complete
RTL was integrated (the RTL later committed as ``6b0dc42``). This run sets the die.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - standard cells
     - 54,300
   * - without buffers and ties
     - 51,208
   * - registers
     - 12,903
   * - clock gates
     - 62
   * - standard-cell area
     - 7,912 um2
   * - macros (LEF area)
     - 10,112 um2

The specification plans about 52,000 cells and states that the VC count is the size driver. Counted as
sign-off counts the netlist (buffers and ties aside), the first synthesis gave 51,208 cells at eight VCs.
Each VC removed takes away cells, so eight is the value nearest 52,000 and ``NUM_VC`` stays at 8.

The die is derived from this area: the core holds the standard cells and macros at 53% utilization, in a
2.4:1 rectangle (``flow/floorplan.tcl``).
