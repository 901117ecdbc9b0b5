Run 9: the run of record from a clean checkout
===============================================

Run 9 was built by ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` in a clean clone of the repository
with an empty ``build/``. The clone was made at commit ``7150456``. While detailed routing ran, it was
moved forward to ``9869f9e``, which changes only the ECO's reroute and hold margin, before the ECO stage
began. Every stage therefore ran with the scripts of ``9869f9e``. A first clean run at ``2331f8b``
stopped at the routing stage's incremental global route (GRT-0232 on four overflowed edges), which
``8868b97`` fixed. A run started at ``8c25e93`` was stopped during synthesis to pass ``--record``.

The first pass of ``make signoff`` stopped in the finish stage three times, each on a fault of the
new threshold flavour, and was resumed from that stage after each fix: DPL-0050, no SLVT fillers
(``aee599f``); 25 nets without wires, which the swap session's incremental global router had dropped
(``d1ac398``, the swaps are now made again on the rerouted database); SLVT cells without a layout in
the stream (``33dfc78``). The stages before finish were not run again, so the run is not one piece
from a clean checkout. The stamps show that their inputs did not change.

Changes since run 8
-------------------

- Outline fixed at 296.190 x 123.390 um.
- Synthesis names every flip-flop after its RTL register (the ``rtl`` check's unmatched registers).
- SLVT cells are loaded and used by setup repair only. The clock tree is built of SLVT buffers, with
  clusters of 20 within 40 um and a buffer every 60 um of trunk.
- A 63 ps clock-path transition limit in both SDC files.
- Scan chains reordered after the tree so that each leaf's registers follow each other.
- The routing stage repairs setup with 35 ps of margin, the measured gap between global-route and
  extracted slack.
- The ECO repairs slew, setup and hold on extracted parasitics at the slow corner, hold at the fast
  corner in both modes with the slow corner's critical nets out of reach and 12 ps of margin, reroutes
  every signal net, and ends in threshold swaps on the routed database.

Stages
------

Times on 8 threads: synthesis 90 s, floorplan and grid 83 s, scan 8 s, placement 388 s, clock tree 246 s,
routing 2,081 s, ECO 2,429 s (of which the full reroute about 30 minutes), finish 93 s, views 310 s.
Global routing left 3 overflowed edges (6 in all), detailed routing and the ECO's reroute ended with no
violation.

.. code-block:: text

   stage                          corner  setup WNS ps  hold WNS ps
   clock tree, placement estimate slow          11.5          4.3
   hold repair                    fast         229.9          5.0
   global route before repair     slow         -57.8        -16.4
   global route repaired          slow          20.5         -3.4
   ECO, routed, extracted         slow          -7.5          8.0
   ECO, slow session              slow          12.2          8.0
   ECO, func hold, before         fast         231.8        -30.6
   ECO, func hold                 fast         231.8         12.0
   ECO, shift hold, before        fast         474.8        -14.0
   ECO, shift hold                fast         474.8         12.0
   ECO, rerouted, extracted       fast         208.4        -17.0
   ECO, threshold swaps, before   slow         -62.9          5.1
   ECO, threshold swaps           slow           9.7          5.1
   final, extracted               slow         -62.9          5.1

The gap between global-route and extracted setup slack was 28 ps, inside the 35 ps margin. The slow
session resized 115 cells and protected 37 nets. The functional hold session added 768 buffers, the
shift session 8. After the reroute, fast-corner hold read -17.0 ps again (34 functional and 38 shift
endpoints below 0, 12 and 13 of them on scan inputs). The worst is a scan link whose capture clock
arrives 57 ps after its launch clock, so the reroute of the clock nets moved arrivals by more than the
12 ps margin.

Nine swaps took the slow corner from -62.9 to +9.7 ps. Two of them were not swaps of flavour: the swap
move made the hold buffers ``hold16608`` and ``hold16711`` (HB4xp67, 118 ps each) into BUFx4 SLVT
cells, whose pins differ, and the finish stage leaves such changes out. The worst path then misses by
62.9 ps again. It enters at ``fab_tx_vc[1]`` and passes two hold buffers that the ECO put at the port,
where the minimum input delay is 0:

.. code-block:: text

   1292.7 v fab_tx_vc[1] (in)
   1410.8 v hold16608/Y (HB4xp67_ASAP7_75t_R)
   1528.3 v hold15286/Y (HB4xp67_ASAP7_75t_R)
   ...
   2202.3 v u_tx_ingress.credit[4]/D                       slack -46.3

The port input is not on a path within 20 ps of a setup miss when the slow session runs, so it was
not protected, and its hold buffers arrive later.

The final layout carries 148 pins over the 320 ps slew limit at the slow corner, worst 435.3 ps. The
ECO's slow session repaired slew on the extracted wires before the reroute, and the reroute and the
hold buffers that followed brought the misses back.


Sign-off
--------

The sign-off run of ``make signoff`` (``signoff run signoff/llr.toml --record``, 77 minutes) ends in
SIGNOFF FAIL: 25 checks pass, slack fails, clocks and electrical are open, and frozen, antenna,
rebuilt, levels, faults and record have nothing to judge. ``runs/signoff.csv`` is its record.

.. code-block:: text

   FAIL  slack   setup/func/SS: -0.062865 ns, u_rx_queue.issue_slot[1]/QN to u_rx_queue.cursor[5][3]/D; 66 of 29071 endpoints
                 hold/func/TT:  -0.004991 ns, skid_data[4][315]/QN to skid_data[3][366]/SI; 5 endpoints
                 hold/func/FF:  -0.017004 ns, same path; 34 endpoints
                 hold/shift/SS: -0.003293 ns, mac_rx_tdata[282] to u_rx_check.beat_data[282]/D; 1 endpoint
                 hold/shift/TT: -0.00945 ns, scan_in[13] to u_regs.write_address[7]/SI; 9 endpoints
                 hold/shift/FF: -0.018416 ns, same path; 40 endpoints
   OPEN  electrical  slew/func/SS: 148 pins over; worst _63210_/A 0.4353 ns (at most 0.32)
   OPEN  clocks      slew/func/TT: 98.873 ps (at most 60), u_regs.stats_clear/CLK; 16 of 13596 pins over
   PASS  rtl     7 of 7 items, 3,881 s
   PASS  ir      1.49% VDD, 1.70% VSS

The ``rtl`` check, which read 1,100 registers as different in run 7, now proves 13,369 of 13,628
registers and rests the 259 undecided ones (two CRC partial-sum arrays and three bits) on its random
runs. Hold at the slow corner passes in the functional mode.

Against run 7, the last full sign-off run:

.. code-block:: text

   figure                        run 7        run 9
   cells, routed                 71,566       65,443
   hold buffers                   8,932        2,789
   utilization, final             61.0%        59.4%
   setup WNS, slow              -62.1 ps     -62.9 ps
   hold WNS, fast, func          +0.9 ps     -17.0 ps
   hold WNS, fast, shift        -15.6 ps     -18.4 ps
   slew misses, slow                114          148
   clock slew misses, typical       162           16
   IR drop, VDD                   3.75%        1.49%
   rtl registers differing        1,100            0
   SLVT share                        0%        2.06%


Own checks
----------

.. code-block:: text

   check-floorplan     PASS
   check-clocks        FAIL  slow: insertion 343.3 / 335.8 / 368.6 ps, spread 76.6 / 74.5 / 27.4 ps,
                                   clock slew 17 sinks over 63 ps (worst 105.1 ps), crossing -89.9 ps
                             fast: insertion 219.5 / 208.1 / 237.4 ps, spread 68.3 / 72.5 / 23.9 ps,
                                   clock slew 15 sinks over, crossing -72.5 ps
                             typical: insertion 263.1 / 252.6 / 283.7 ps, clock slew 16 sinks over 60 ps
   check-reset-clocks  PASS
   check-scan-shift    PASS  16 chains, 13,596 registers, 1,002 shift cycles
   check-xprop         PASS
   check-slvt          PASS  2.06% of 65,443 cells

Hold buffers by class (``make hold-classes``), run 8 against run 9:

.. code-block:: text

   class                              run 8   run 9
   within clk_link                      515     376
   within clk_link, from input ports    643     641
   within clk_fab, from input ports   1,306   1,037
   within clk_cfg, from input ports      76      78
   crossings                             30      84
   scan shift                         6,305     502
   macro inputs                          40      71
   total                              8,915   2,789

The scan chains in clock-leaf order and the smaller tree spread took the shift-mode buffers from 6,305
to 502. Most of the rest sit behind input ports, whose minimum input delay is 0 at the mean clock
arrival.


What failed or went unchecked
-----------------------------

- Hold and slew misses come back after the ECO's full reroute, which also reroutes the clock nets. A
  reroute that kept the clock wires did not converge (trial on run 8's database), so the next attempt is
  a second hold and slew round on the rerouted database with an incremental route of the touched nets.
- The setup miss sits on hold buffers at the ports. The ECO's slow session protects only nets within
  20 ps of a setup miss, before the fast sessions add their buffers. The swap session's change of two
  hold buffers into BUFx4 would have closed it, and a change of cell needs its nets rerouted.
- Clock slew misses sit on the configuration registers near the west edge behind one top-level buffer,
  and the crossing skew on a queue macro's read clock, whose leaf buffer is fed from a net far from it.
- The credit-return path was not given a region or restructured, and its own slack in this run was not read out.
- The stages up to the ECO were not rebuilt after the finish stage's fixes, so ``make signoff`` did not
  run in one piece.

