Run 4: placed timing met on every functional clock
==================================================

Commit ``9a4d2b3`` (RTL of ``ca18687``) was built from an empty folder by ``.ci/run`` and then timed by
``make place-report`` (8 threads): synthesis 67 s, floorplan 7 s, power grid 59 s, scan 7 s, placement
with timing repair 442 s, report with a trial global route about 7 minutes.

.. code-block:: text

   launch     capture        WNS ps       TNS ps  failing
   clk_link   clk_link         19.0          0.0        0
   clk_fab    clk_link         48.7          0.0        0
   clk_cfg    clk_link         55.8          0.0        0
   clk_link   clk_fab          31.1          0.0        0
   clk_fab    clk_fab         265.5          0.0        0
   clk_link   clk_cfg         546.1          0.0        0
   clk_cfg    clk_cfg         874.6          0.0        0

   standard cells      9860.1 um2
   macros             10112.3 um2
   core               34753.0 um2
   utilization           57.5 %

   Total          4273418       1369075           32.04%             0 /  0 /  0

The worst path runs from the receive verdict (``accept_vc``) into a next-slot pointer of the queue's
linked lists, at +19.0 ps. The die is 296.19 x 123.39 um (2.4:1) for 53% of the synthesized area. The
trial global route shows no overflow and uses 32% of the routing resources, the most on M3 (49%).
``make check-floorplan`` passes: pins, macros and keep-outs without fault, 16 chains over 13,610
registers (link 10, fabric 5, configuration 1), no signal wire above M7.

Before and after the RTL fixes of run 2:

.. list-table::
   :header-rows: 1

   * - Capture clock
     - Run 2
     - Run 4
   * - clk_link
     - -360.7 ps
     - +19.0 ps
   * - clk_fab
     - -255.4 ps
     - +31.1 ps
   * - clk_cfg
     - +231.7 ps
     - +546.1 ps

Not checked here: hold (ideal clocks), the shift mode, IR drop and every routed figure.
