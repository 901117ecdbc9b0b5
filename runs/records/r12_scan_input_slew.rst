Run 12: slew repair on the scan inputs, with a margin
=====================================================

Run 12 was built by ``make signoff THREADS=6 SIGNOFF_ARGS=--record`` in a clean clone of the repository at
commit ``ec418d1`` with an empty ``build/``, in one piece, beside run 11 on the same machine. Every stage
from synthesis to the views and the project's own checks ran once with that commit's scripts. Before its
sign-off step read the pending list, the clone was moved forward twice to commits that change the pending
list (``7894501``, ``0eb2628``); the second of them also carries ``df3158f``, a change to the hold scripts
that no stage of this run used, since every stage had finished.

Change since run 11
-------------------

- **The slew repair sees the scan inputs and keeps a margin** (``repair_design_all`` in ``flow/lib.tcl``).
  The functional constraints hold ``scan_in`` at 0, and ``repair_design`` skipped the constant nets: run 11's
  worst slew, 563.3 ps at the first register of chain 2, and run 10's ten slow-corner misses were on these
  port wires. The hold on ``scan_in`` is lifted during repair as it already was on the other test ports,
  and the repair keeps 15% below the 320 ps limit, for the growth from estimated to extracted wires that
  run 10 showed (within the limit at placement, 347 ps in sign-off).

Stages
------

The flow of this commit read its thread count from ``FLOW_THREADS``, not from the ``THREADS`` that make
passes down, so every stage ran at the default of 8 threads (``ORD-0030`` in each stage log); only the
bench build used 6. Times: synthesis 69 s, floorplan and grid 63 s, scan 8 s, placement 379 s, clock tree 276 s,
routing 2,367 s, ECO 1,858 s, finish 101 s, views 411 s. The placement differs from run 11's (the repair
buffers that the slew margin adds), and the clock tree stage moved 3 far clock pins and gave 3 groups
a leaf buffer of their own.

.. code-block:: text

   stage                              corner  setup WNS ps  hold WNS ps  slew violators
   clock tree, placement estimate     slow          10.2          3.8
   hold repair                        fast         245.3         10.8
   hold repair, shift                 fast         514.0         10.8
   global route before repair         slow         -91.7        -18.8
   global route repaired              slow          33.7          5.3
   routed, extracted                  slow         -17.9          7.2      78 (run 11: 238)
   ECO, slow session                  slow          10.5          7.2
   ECO, slow session, extracted       slow          15.9          9.4       0
   ECO, func hold, before             fast         215.9        -33.9
   ECO, func hold                     fast         244.9         11.1
   ECO, shift hold, before            fast         472.0        -25.8
   ECO, shift hold                    fast         493.3         10.7
   ECO, rerouted, extracted           fast         213.1          6.2
   ECO, threshold swaps, before       slow         -73.9         14.2       3
   ECO, threshold swaps (60)          slow         -43.4         14.2       3

The slow session changed 249 cells, the functional hold session 631 and the shift session 251; the reroute
took 2,039 nets, and its first detailed route stopped on a pin without an access point
(``u_tx_egress.skid_data[5][398]/SE``), the second ended without markers.

The flow's own timing of the final database, one corner and mode a session with that corner's SPEF:

.. code-block:: text

   mode   corner   setup WNS ps  hold WNS ps  slew violators
   func   slow         -43.4         14.2        3
   func   typical      156.1         11.5        0
   func   fast         213.1          6.2        0
   shift  slow         210.9          2.7        3
   shift  typical      377.0          8.2        0
   shift  fast         470.6          6.2        0

The three slew pins left (worst ``output11832/A``, 327.7 ps) are on nets that the ECO's hold sessions and
reroute made after its slow-corner repair. Cells: 66,092 standard cells without taps, decaps and fillers,
2,907 of them hold buffers (387 on scan shift paths); utilization 59.5%; SLVT share 2.15% (1,423 cells).

The setup miss
--------------

The worst path runs from ``u_rx_queue.issue_slot[1]`` to ``u_rx_queue.cursor[2][6]``. Its first cell after
the register is ``hold17441``, a HB4xp67 of 124.9 ps at the slow corner, which the shift-mode hold session
put on the register's output net ahead of all its functional fanout. ``repair_hold`` buffers the first net
of a failing hold path whose setup slack allows it; the shift constraints time functional register paths at
the 10 ns scan period, so in the shift session that first net is always the launching register's, and the
setup guard of ``repair_hold_keep_setup`` cannot see what the buffer costs at the link period. Run 13 times
every register-to-register path at the link period in the shift sessions.

Clocks
------

The clock report passes at every corner:

.. code-block:: text

   corner   insertion ps (link / fab / cfg)   spread ps             clock slew, worst   worst crossing
   slow     343.3 / 329.3 / 352.5             68.1 / 68.9 / 44.1    52.9 ps (63)        clk_cfg to clk_link 59.7 ps
   fast     218.3 / 202.8 / 229.8             64.5 / 66.7 / 28.6    48.1 ps (63)        clk_fab to clk_link 48.0 ps
   typical  262.4 / 247.0 / 272.9             65.5 / 65.6 / 33.6    48.6 ps (60)        clk_cfg to clk_link 51.6 ps

Sign-off
--------

The sign-off step ends in SIGNOFF FAIL: 25 checks pass, clocks fails and slack and electrical are open.
It read the pending list of ``7894501``: the second move of the clone came after the sign-off had read
it, so the clock rows of that list stood, and nothing failed under them.

.. code-block:: text

   FAIL  clocks      pending rows slew/* and port_skew/func/SS/clk_link with nothing under them: clock
                     slew and port skew pass at every corner
   OPEN  slack       setup/func/SS: -43.4 ps, u_rx_queue.issue_slot[1]/QN to u_rx_queue.cursor[2][6]/D;
                     16 of 29,071 endpoints miss, by 396 ps in all; hold passes at every corner in both modes
   OPEN  electrical  slew/func/SS and slew/shift/SS: 3 pins over, worst output11832/A 327.7 ps
   PASS  lock, design, bench, placement, size, structure, grid, crossings, coverage, macros, equiv,
         parasitics, corners, lvs, mutants, power (190.74 mW), gatesim, ir (1.52% VDD, 1.71% VSS), routing,
         drc, exceptions, constrained, sdc, rtl, goals

The scan-input slew misses are gone, and the clock arrangement that this placement gave passes both the
clock report and sign-off's clock checks.
