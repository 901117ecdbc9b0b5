Run 23: the layout of the mended RTL
====================================

Run 23 lays out the RTL of commit ``d189a65``, which mends the transmitter's replay restart and the
ordered-set builder's late NAK, with the shift-mode constraints whose held ``fab_`` and ``cfg_`` inputs
take their own clocks' periods. It was started by ``make views THREADS=8`` in a clean clone of the
repository at that commit with an empty ``build/``, and continued in the same build after each stop, at
the commit named below, so that only the stages whose inputs changed ran again.

Stops
-----

- Clock tree stage, at ``d189a65``: the hold session stopped with ``[ERROR STA-0100] unsupported object
  type Port`` after it had removed a hold buffer driven by an input port (``hold round 1: 1 new hold
  buffers on paths that miss setup``). The guard that follows such a removal looked the port's net up
  with ``get_nets -of_objects``, which takes no port. Commit ``bdd2506`` finds the net by name. The
  stages from the floorplan on ran again, since the fix is in the flow's common procedures, and placed
  the same design.
- ECO, at ``bdd2506``: after the first reroute, setup at the slow corner read -130.0 ps on
  ``mac_tx_tready`` to the enable of clock gate ``_93445_``, through ``hold19825`` (HB4xp67, 109.2 ps),
  which the shift-mode hold session had added. In shift mode the scan enable holds every clock gate
  open, and the timer then leaves the gates' enable checks out, so the session's setup guard could not
  see that path. The slew repair that followed stopped with ``[ERROR RSZ-3003] insertBufferAfterDriver:
  Failed to insert buffer after driver for net config_clock``: its list of nets near the slew limit
  held the configuration root gate's output net, and no buffer can follow a clock gate's output.
  Commit ``18435a4`` keeps clock-network pins out of that list, keeps the 126 nets on paths from input
  ports to clock gate enables free of shift-mode hold buffers, and adds the stage ``eco-clock``, below.
  The ECO ran again from the routed database.

Clock slew at a wide leaf
-------------------------

The routed layout left the leaf ``clkbuf_leaf_27__50976_`` of the ``mac_tx`` output register with 20
registers over 70.3 x 22.7 um. The clock balance stage made it a BUFx16f, which took its worst clock pin
from 65.6 to 69.1 ps at the slow corner, against the 63 ps of the constraints and 60 ps at the typical
corner in sign-off (64.6 ps there). A larger buffer cannot mend the wire, so the new stage
``eco-clock`` splits such a leaf along its longer side: the buffer keeps the nearer ten registers and a
copy fed from the same net takes the other ten, each placed at the centre of its half, and the three
touched nets are routed again by the ECO's detailed-route step. Tried on run 23's first rerouted
database, it split that leaf alone (the only one with a register pin over 60 ps at the slow corner).

Stages
------

.. code-block:: text

   stage                              corner  setup WNS ps  hold WNS ps
   clock tree, placement estimate     slow          10.9          3.9
   hold repair                        fast         259.7         10.8
   hold repair, shift                 fast         296.2         10.8
   global route before repair         slow        -200.0        -19.4
   global route repaired              slow         -79.0          2.3
   routed, extracted, clock round 0   slow         -31.9          1.8
   routed, extracted, clock round 1   slow         -31.8        -14.9
   ECO, slow session                  slow          15.8          7.6
   ECO, func hold                     fast         301.6         10.0
   ECO, shift hold                    fast         288.2          9.0
   ECO, rerouted, extracted           slow         -75.7         28.2
   ECO, slew reroute, extracted       slow         -72.7         28.2
   ECO, threshold swaps (8)           slow          13.9         28.2
   ECO, hold swaps (21 func)          fast         172.8          7.6
   ECO, hold swaps (11 shift)         fast         198.7        -27.8
   ECO, hold swaps checked, shift     slow          29.1          4.4

The global route left 164 overflow edges before repair (79 on M6, 63 on M4, 17 on M2), against run 21's
59, and the detailed router ended without violations. The clock balance rounds took the clk_link spread
from 78.2 to 61.9 ps and clk_fab from 78.2 to 37.8 ps at the slow corner, and kept round 1. The
clock-tree stage's shift-mode session added 227 cells (run 21: 340), since the held router and
configuration inputs now have their functional room and no more. Five of them lie on paths from input
ports to clock gate enables (on ``fab_tx_vc[2]``, ``cfg_wvalid``, ``cfg_awvalid``, ``cfg_arvalid`` and one
inner net), which that session does not yet guard. The route stage's setup repair and the ECO's slow
session time those paths in functional mode.

Clock report on the routed database
-----------------------------------

``checks/clock_report.sh`` on the routed database with its extraction (before the ECO, whose reroute
keeps every clock wire) passes the insertion and spread targets and the crossings between registers,
and fails:

.. code-block:: text

   corner slow, func mode
   clock      sinks  mean ps  min ps   max ps  spread ps
   clk_link   10341    336.6    312.4    374.3       61.9
   clk_fab     3167    339.0    325.6    363.4       37.8
   clk_cfg      137    374.4    351.1    380.7       29.6
   register      13609       69.1        63      9  FAIL
   all pins      15872      295.6        63     62  FAIL
   clk_fab   clk_link  registers     6288      0      46.4        80  PASS
   clk_fab   clk_link  gates           39     28     108.4        80  FAIL
   clk_cfg   clk_link  registers     1156      0      46.6        80  PASS
   clk_cfg   clk_link  gates           25     17     102.7        80  FAIL

The register row is the wide leaf above. The pins above the leaves that fail are the ends of long nets
that the tree builder left without a repeater: the configuration root gate's output runs 160 um to
``clkbuf_0_config_clock`` (295.6 ps), and two macro branch feeds run 180 and 85 um
(``clkbuf_branch_9/A`` at 209.4 ps, ``clkbuf_branch_7/A`` at 145.2 ps). The crossings that end at a
clock gate fail because a gate's clock pin lies one gate and one buffer level ahead of its registers,
about 90 ps early, while the launching clk_fab and clk_cfg registers arrive late. Run 21 has the same
structure, and its clock report did not measure these pins and paths. Neither is mended here.

The ECO at ``18435a4``
----------------------

The ECO ran again from the routed database with the fixes of ``18435a4``. Its shift-mode session kept
the 126 nets from input ports to clock gate enables free of delay cells, added 105 cells and ended at
+9.0 ps of hold at the fast corner, and no delay cell sat on ``mac_tx_tready`` after it. The first
reroute left -75.7 ps of setup at the slow corner on ``mac_tx_tready`` to ``u_tx_launch.quiet_done``,
with 173.5 ps from ``place6663/Y`` (BUFx6f, 33.3 fF) to ``_89712_``, and the threshold swaps, 8 of them,
took setup to +13.9 ps. The hold swaps mended functional hold to +7.6 ps at the fast corner but left
shift-mode hold at -27.8 ps, on ``cfg_awaddr[6]`` to ``u_regs.write_address[4]``:

.. code-block:: text

                                       shift session     after the reroute and swaps
   scan_clk at the input reference     343.1 ps          328.4 ps
   scan_clk at write_address[4]/CLK    385.2 ps          407.3 ps
   data arrival at the D pin           407.7 ps          393.0 ps
   hold slack                          +9.0 ps           -27.8 ps

The clock arrivals of that path moved by 15 and 22 ps between the shift session, which read the
extraction of the functional hold session's database, and the rerouted layout, although the reroute
keeps the clock wires of the tree. The cause was not found in this run. The threshold swaps can take a
few ps from a path, and no delay cell is added after the reroute, so the miss stands.

Final layout
------------

The stage ``eco-clock`` split ``clkbuf_leaf_27__50976_`` on the ECO's database, and the detailed router
ended without violations. The finish stage reads +13.8 ps of setup at the slow corner. The clock report
on the final layout (``checks/clock_report.sh`` on ``final.odb`` and ``final.spef``):

.. code-block:: text

   corner   mode   register slew ps   tree pins over   worst pin ps   gate crossings, worst ps
   slow     func   57.5               60               297.4          108.6 (clk_fab), 102.1 (clk_cfg)
   fast     func   49.7               40               259.3          73.6, 62.7
   typical  func   51.7 (limit 60)    52               271.5          85.4, 75.1

   spread ps, slow:  clk_link 61.8   clk_fab 38.0   clk_cfg 30.1
   crossings between registers, slow: at most 46.5 ps

The register clock slew now meets the constraints and sign-off's limit at every corner. The pins above
the leaves and the crossings that end at clock gates fail as on the routed database. In shift mode the
scan clock's own part of the tree fails too (``scan_clk_buffer3/A`` at 122.3 ps and the root mux's input
buffer at 94.1 ps at the slow corner). Sign-off was not run on this layout: with shift-mode hold at
-27.8 ps and the clock report failing, ``make signoff`` cannot pass, and its hour was not spent on it.
