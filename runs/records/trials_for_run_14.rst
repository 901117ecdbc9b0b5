Trials for run 14: shift-mode repair, configuration region, macro branches, trunk rule, clock balance
=====================================================================================================

These trials judged each change made after run 13 on stages of earlier runs, before runs 14 and 15.
None of them is a run of record. Each ran one stage's scripts, by openroad from the repository
root, on copies of the named run's databases.

Shift-mode hold repair
----------------------

Run 13's setup miss (-35.3 ps) sat behind a 124 ps delay cell that the ECO's shift session had put on
``mac_tx_tready``, whose shift budget was the scan data's 2 ns. The ECO's shift session was run again on
run 13's databases (``eco_hold_func.odb`` and its extracted parasitics) with each change, and its cells
were classed by the endpoints they reach and the start points that reach them:

.. code-block:: text

   class of the shift session's cells          run 13   held inputs at mid-cycle   committed flow
   scan links (register to a scan input)           17                17                  17
   scan inputs (scan_in to a scan input)            9                 9                   9
   functional register paths (to D or a macro)     35                35                   0
   input ports to D or a clock gate enable         34                 0                  34
   total                                           95                61                  60

A cell that reaches a scan input and a data pin (6 in run 13) counts as a scan link.

The second column gave held inputs a delay of half a scan period, which sign-off's sdc check refuses (a
port's input delay must span 0 to its budget in every mode), so it was not kept. Two changes were kept:

- The shift sessions leave register-to-register paths to the functional session. In shift mode they are
  timed on the same tree as in functional mode, and the shift session had read the functional session's
  new nets, still without wires, as hold misses.
- Held inputs keep a minimum delay of 0, and their maximum leaves them the setup room of their
  functional budget plus 40 ps, which the shift sessions' setup margin takes back. Paths from the input
  ports stay in the shift repair, because shift mode times them against a reference register that may lie
  in another domain: on run 13's final database at the fast corner, port hold in shift mode read 16.4 ps
  (MAC and ordered-set ports), 9.5 ps (fabric) and 29.7 ps (configuration) worse than in functional mode.

The delay cell on ``mac_tx_tready`` (``hold17275``, 102 ps at the slow corner) is still placed, and
functional setup through it reads +36.3 ps at the slow corner before the ECO's reroute, on wires of the
functional session that are not routed yet. Whether the reroute keeps it positive is left to runs 14 and 15.

Configuration registers and macro branches
------------------------------------------

Placement and the clock tree stage were run with HEAD's scripts on run 11's synthesis, floorplan and scan
databases at 8 threads. The 137 clk_cfg registers stand in a 20.5 x 10.3 um region at (12.2, 88.2) um
beside the AXI4-Lite pins (the first try, a strip over the whole replay buffer, left 573 port and logic
cells unplaced, since the detailed placer keeps every other cell out of a region). No clkbuf_far leaf
was built for them; one far leaf remained, for ``u_tx_launch.repeat_count[15]``.

Each group of macro clock pins that face one channel got a branch buffer. With a wire of 0.15 ps a um
and no preference for near feeds, three branches were fed from 90 to 135 um away and arrived 18 to 28 ps
after their domain's mean; with 0.25 ps a um and 0.05 ps a um for distance, one branch (the east-most
queue write clocks) is still fed from 168 um away. After the larger leaf buffer on late branches, macro
pins arrive -5.0 to +22.6 ps from their domain's mean on the placement estimate.

.. code-block:: text

   clock report, slow corner, placement estimate   run 11 (clock tree)   this trial (cts.odb)
   clk_link spread                                       -                   54.4 ps
   clk_fab spread                                        -                   56.8 ps
   clk_cfg spread                                        -                   19.6 ps
   worst crossing                                        -                   41.5 ps (fab to link)
   worst clock slew                                      -                   42.4 ps

   global route                          run 11       this trial, no trunk rule
   setup before repair                  -109.8 ps            -34.7 ps
   setup after repair                    +34.3 ps            +16.0 ps
   hold after repair (slow)               +5.4 ps             -0.7 ps
   overflow edges                            25                  36

The worst setup path after the global route's repair runs from ``u_tx_egress.out_data[216]`` to
``mac_tx_tdata[216]`` through an INVx1 that drives 66 um of wire to the port buffer.

Trunk rule
----------

A rule of double width and spacing on M4 to M7 (and, in a second try, on M6 and M7 alone) for the 280
clock nets above the leaves made the global router relax it net by net to reduce congestion, each time
with another ten rounds of congestion iterations (GRT-0273; four nets in the first 11 minutes, two in 7
minutes in the second try). The design's global route already leaves overflow (25 edges in run 11), so
the router does not stop relaxing, and the rule was taken out. No run routed a clock trunk with it.

Clock balance on the routed layout
----------------------------------

The clock balance stage (``flow/route_clock.tcl``, two rounds at 3 threads, on run 11's tree without the
configuration region and the macro branches) on run 11's routed database
moved seven late macro leaves to nearer feeds, moved six leaves halfway to their feeds (among them
``clkbuf_far_3`` of ``u_regs.reinit``), and gave three leaves the larger buffer. The project's clock report
went from failing to passing at every corner:

.. code-block:: text

   corner    clk_link spread   clk_fab spread   clk_cfg spread   cfg to link   clock slew
   slow      113.7 -> 66.5     76.6 -> 38.9     83.9 -> 43.0     95.9 -> 53.6  65.4 -> 56.8
   fast       96.3 -> 56.6     73.9 -> 39.8     63.8 -> 26.6     80.6 -> 42.2  61.3 -> 47.3
   typical   102.0 -> 59.6     73.5 -> 38.0     70.3 -> 31.3     85.6 -> 45.4  61.6 -> 49.9

Setup at the slow corner stayed at +3.3 ps (from +3.2), and each round's detailed route ended with no
violation. A round took 20 to 30 minutes at 3 threads, most of it in the detailed router.

Repeatability and thread count
------------------------------

Two builds of one commit at one thread count matched in synthesis, floorplan, grid and scan, and
differed in placement only in the orientation of two cells (HPWL 675,249.6 against 675,249.8 um). The
placer's mirroring step orders its nets by address and breaks ties in length arbitrarily, so cells of
equal gain were mirrored differently from one session to the next; runs 12 and 13 differ the same way.
The flow now mirrors cells itself in a fixed order (``mirror_cells`` in ``flow/lib.tcl``, 6.6 s a call).
With it, a third pair of builds gave identical databases, logs and reports through placement, the clock
tree and the global route (3 threads). Detailed routing and the later stages were not compared.

The flow read its thread count from ``FLOW_THREADS``, while make passes ``THREADS``, so every stage of
runs 11 to 13 ran at 8 threads whatever ``THREADS`` said. The flow now reads ``THREADS``, and the stage
stamps include it.

Slew repair after the ECO's reroute
-----------------------------------

The ECO's new slew session (``flow/eco_slew.tcl``) repairs slew at the slow corner on the rerouted
design's extraction, buffers beside its driver each net still within 15% of the limit, and the touched
nets are routed again before the threshold swaps. On run 13's ECO databases it left no slew pin (from 1,
336.9 ps on ``u_tx_egress.skid_data[5][239]/SI``, now 55.7 ps) with 13 cells changed, 26 nets rerouted and
no router violation; on run 12's, none (from 3) with 21 cells. Setup after the threshold swaps read +2.7 ps
(run 13) and +5.1 ps (run 12) at the slow corner, and hold at the fast corner stayed at +7.9 and +6.3 ps.
The second detailed route took about 29 minutes at 3 threads.
