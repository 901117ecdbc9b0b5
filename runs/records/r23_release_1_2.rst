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
