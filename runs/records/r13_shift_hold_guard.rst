Run 13: shift-mode hold repair kept off functional register paths
=================================================================

Run 13 was built by ``make signoff THREADS=6 SIGNOFF_ARGS=--record`` in a clean clone of the repository at
commit ``df3158f`` with an empty ``build/``, in one piece: every stage from synthesis to the views, the
project's own checks and ``signoff run signoff/llr.toml --record`` ran once. Its sign-off step read the
pending list of that commit, which had been written for run 12. Its flow ran at 8 threads, as run 12's did (the flow read ``FLOW_THREADS``, not ``THREADS``): its
placement matches run 12's to 0.5 um of 675,249 um of legalized wire length, and its clock tree gives the
same arrivals to 0.1 ps on the placement estimate.

Change since run 12
-------------------

- **Shift-mode hold repair sees functional setup at the link period**
  (``time_register_paths_at_link_period`` in ``flow/lib.tcl``, used by ``flow/hold_shift.tcl`` and the
  ECO's shift session). ``repair_hold`` buffers the first net of a failing hold path whose setup slack
  allows it. The shift constraints time functional register paths at the 10 ns scan period, so in shift
  mode that net is the launching register's output, ahead of its functional fanout: run 12's shift session
  put a 124.9 ps hold buffer (slow corner) between ``u_rx_queue.issue_slot[1]`` and its fanout, and setup
  missed by 43.4 ps. The shift sessions now time every register-to-register path at the link period too,
  with the slow-corner derate, so that the setup guard keeps hold buffers on the scan links.

Trial on run 12's database
--------------------------

The ECO's shift session, reroute and threshold swaps were run again on run 12's databases with the change
(the slow and functional hold sessions' databases and parasitics as run 12 left them). The shift
session again added 251 buffers and met shift hold at the fast corner with 10.7 ps, but none on
``u_rx_queue.issue_slot[1]``'s output net. After the reroute, hold at the fast corner held at +6.3 ps, and
setup at the slow corner read +4.6 ps before the threshold swaps (run 12: -73.9 ps) and +10.7 ps after one
swap (run 12: -43.4 ps after 60). Two slew pins stayed over at the slow corner (323.3 and 322.1 ps).

Stages
------

Times on 8 threads: synthesis 82 s, floorplan and grid 68 s, scan 8 s, placement 478 s, clock tree 315 s,
routing 2,116 s, ECO 2,771 s, finish 87 s, views 359 s. The ECO's detailed route ran three times: the first
two attempts stopped on pins without an access point (``u_tx_egress.skid_data[0][355]/D`` and
``u_tx_egress.skid_data[2][321]/SE``).

.. code-block:: text

   stage                              corner  setup WNS ps  hold WNS ps
   clock tree, placement estimate     slow          10.2          4.4
   hold repair                        fast         244.4         10.8
   hold repair, shift (link period)   fast         225.7         10.8
   global route before repair         slow         -65.9        -26.7
   global route repaired              slow          16.1          5.2
   routed, extracted                  slow         -18.4         10.5
   ECO, slow session                  slow          11.4         10.5
   ECO, func hold, before             fast         277.3        -31.1
   ECO, func hold                     fast         308.0         10.8
   ECO, shift hold, before            fast         194.9        -25.3
   ECO, shift hold                    fast         227.7         10.1
   ECO, rerouted, extracted           fast         167.7          7.9
   ECO, threshold swaps, before       slow         -94.7         14.4
   ECO, threshold swaps (31)          slow         -35.3         14.4

The shift session added 95 cells (run 12: 251). The flow's own timing of the final database, one corner
and mode a session with that corner's SPEF:

.. code-block:: text

   mode   corner   setup WNS ps  hold WNS ps  slew violators
   func   slow         -35.3         14.4        1
   func   typical      110.3         11.6        0
   func   fast         186.2          7.9        0
   shift  slow         262.6          7.1        1
   shift  typical      423.4         10.1        0
   shift  fast         514.3          7.9        0

Cells: 65,759 standard cells without taps, decaps and fillers, 2,641 of them hold buffers (374 on scan shift
paths); utilization 59.4%; SLVT share 2.01%. One slew pin is left at the slow corner,
``u_tx_egress.skid_data[5][239]/SI`` at 336.9 ps.

The setup miss
--------------

The worst path before the swaps starts at the input port ``mac_tx_tready``, whose functional budget is
376 ps, and its first cell is ``hold17282``, a HB4xp67 of 123.8 ps at the slow corner, which the shift
session put on the port's net. The change of this run keeps the shift session's hold buffers off
functional register-to-register paths, but input ports are still timed against the scan clock's 2 ns
budget in the shift session, so the setup guard still lets hold buffers onto functional input paths. The
functional inputs are held still by the tester during shift; what is left is to time them in the shift
session against their functional budgets, or to keep the shift repair off their nets.

Clocks
------

The clock tree is run 12's, but the clock report fails again on the routed layout:

.. code-block:: text

   corner   insertion ps (link / fab / cfg)   spread ps             clock slew over   worst crossing
   slow     344.9 / 327.4 / 350.8             71.6 / 64.8 / 84.3    1 (87.4 ps)       clk_cfg to clk_link 98.1 ps
   fast     219.3 / 201.6 / 227.6             58.5 / 62.6 / 64.4    1 (79.4 ps)       clk_cfg to clk_link 82.4 ps
   typical  263.3 / 245.4 / 270.8             62.0 / 60.9 / 70.7    1 (81.5 ps)       clk_cfg to clk_link 87.2 ps

``u_regs.stats_clear`` and ``u_regs.reinit``, behind the far-pin leaf buffer ``clkbuf_far_3``, arrive at
420 ps at the slow corner (run 12: within 375.5 ps), and one sink, ``u_rx_egress.fab_rx_data[205]``
behind ``clkbuf_leaf_50_fabric_clock_regs``, reaches 81.5 ps of clock slew at the typical corner. The
configuration registers' leaf buffer hangs 70 um from the root net of the clk_cfg tree; with the same tree
their arrival moved by 45 ps between runs 12 and 13, which points at that buffer's routed feed wire. The
wire lengths of the two runs were not compared.

Sign-off
--------

The sign-off step ends in SIGNOFF OPEN: 25 checks pass, and slack, clocks and electrical are open under
the rows of run 12's pending list, whose texts give run 12's figures. The project's clock report failed
before it (above), so ``make signoff`` ended with an error.

.. code-block:: text

   OPEN  slack       setup/func/SS: -35.3 ps, mac_tx_tready to _92591_/ENA; 3 of 29,071 endpoints miss, by
                     89.6 ps in all; hold passes at every corner in both modes
   OPEN  clocks      port_skew/func/SS/clk_link: 47.8 ps (at most 47.1), u_rx_check.beat_data[62]/CLK at
                     392.7 ps against a mean of 344.9 ps; 3 of 1,296 port registers over
                     slew/func/TT and slew/shift/TT: 81.5 ps (at most 60), u_rx_egress.fab_rx_data[205]/CLK
   OPEN  electrical  slew/func/SS and slew/shift/SS: 1 pin, u_tx_egress.skid_data[5][239]/SI 336.9 ps
   PASS  lock, design, bench, placement, size, structure, grid, crossings, coverage, macros, equiv,
         parasitics, corners, lvs, mutants, power (190.67 mW), gatesim, ir (1.56% VDD, 1.77% VSS), routing,
         drc, exceptions, constrained, sdc, rtl, goals

Run 13 confirms the cause it addressed (no hold buffer on a register's functional fanout) and shows the
second half of it at the input ports. Its record is not ``runs/signoff.csv``, which holds run 11's.
