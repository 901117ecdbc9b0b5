Run 8 and the closure trials before run 9
=========================================

Run 8 was built by ``make`` at commit ``665b754`` up to detailed routing, with the ECO of ``ae895e0`` and
one ``make views``. Only the layout and timing checks of sign-off were run on it. Its final database was
then read by the trials below, which decided the changes of commit ``b1a4755``. Each trial ran on a copy
of a run's database in a scratch folder, with the scripts of that commit or a variant named here.

Setup after the ECO
-------------------

The final layout missed setup by 62.4 ps at the slow corner. The worst path starts at ``s3_beat`` and
passes a hold buffer of 118 ps that the ECO had added:

.. code-block:: text

   408.4 ^ u_tx_egress.s3_beat$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
   489.6 v u_tx_egress.s3_beat$_DFF_P_/QN
   607.4 v hold22834/Y (HB4xp67_ASAP7_75t_R)
   ...
  1321.1 ^ u_tx_egress.skid_user[5][14]$_DFFE_PP_/D        slack -62.4

``hold22834`` is absent from ``route.odb`` and ``eco_setup.odb`` and present in ``eco.odb``. The ECO's
hold session runs at the fast corner alone, where this path has over 200 ps of setup slack, so it added
775 hold buffers without seeing the slow corner. The full reroute itself was not the main loss.

Threshold swaps need no new wire in this kit: the LVT, RVT and SLVT views of a cell differ only in the
threshold layer. On run 8's final database with its extracted parasitics, ``repair_timing -setup
-sequence vt_swap`` with SLVT cells freed took the slow corner from -62.4 ps (TNS -954.9 ps, 47
endpoints) to +0.2 ps with 22 swaps in 17 s.

The ECO now repairs slew, setup and hold at the slow corner on extracted parasitics, writes the nets of
paths within 20 ps of a setup miss, repairs hold at the fast corner for ``func`` and ``shift`` with those
nets kept out of reach, reroutes, and ends with threshold swaps on the routed database. On run 8's
routed database the new scripts protected 242 nets, and the functional hold session added 773 buffers.

Hold buffers by class
---------------------

``make hold-classes`` on run 8's final database:

.. code-block:: text

   class                             buffers  endpoints
   within clk_link                       515      3,616
   within clk_link, from input ports     643        651
   within clk_fab, from input ports    1,306      2,099
   within clk_cfg, from input ports       76        109
   crossings                              30         31
   scan shift                          6,305      6,911
   macro inputs                           40        287
   total                               8,915

Most hold buffers sat on scan links. The chains were stitched by place after global placement, each
snaking along a band, and 9,226 of the 13,594 links joined registers on two different clock leaves. On
run 8's tree, 6,437 shift-mode endpoints were within 5 ps of a hold miss before repair. Reordering each
chain after the tree so that the registers of one leaf follow each other, with the same registers, ends
and scan ports, left 1,020 links between leaves and 1,438 endpoints within 5 ps.

Clock tree trials
-----------------

The trials ran the clock stage on one placed database, built by ``make place`` with the floorplan,
library and synthesis changes that run 9 carries, then a global route with parasitics estimated from it. Slow corner, mean and spread of the register
clock arrivals, in ps:

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - clk_link
     - clk_fab
     - clk_cfg
     - clock pins over 63 ps
     - setup WNS
     - hold buffers
   * - run 8 (routed, extracted)
     - LVT tree, clusters of 30 within 60 um
     - 381.5 / 94.9 (run 7)
     - 385.0 / 111.1
     - 387.7 / 105.7
     - not measured
     - -62.4
     - 8,913
   * - A
     - SLVT tree, chains in leaf order
     - 341.3 / 66.6
     - 343.5 / 83.1
     - 355.5 / 57.4
     - 45, worst 150.1
     - -81.1
     - 1,306
   * - B
     - A with clusters of 20 within 40 um and a buffer every 60 um
     - 350.7 / 80.5
     - 334.1 / 63.4
     - 355.3 / 51.5
     - 17, worst 81.6
     - -20.2
     - 1,410
   * - B without delay buffers
     - B with the tree builder's delaybuf cells removed
     - 329.0 / 135.9
     - 322.1 / 66.9
     - 322.6 / 62.9
     - 19, worst 124.2
     - -28.9
     - 1,313

SLVT buffers took about 40 ps off the insertion delay at placement (clk_link 368.8 ps in run 8, 327.1
ps in trial A). Trial B was kept for its clock slew and setup. Removing the builder's delay buffers cut
20 ps of insertion but let the ungated branches arrive 130 ps before the gated ones, so they stay. The
latest clk_link sinks in every trial hang below inferred clock gates (for example the skid buffer's
registers behind ``_50540_``), which the builder balances coarsely against the free branches, and the
latest clk_cfg sinks hang on the two top-level buffers that reach the configuration registers near the
west edge. Neither was fixed here.

What was not run
----------------

No trial was routed in detail or taken through sign-off. The ECO scripts were run on a copy of run 8's
routed database to check that they complete.
