Run 10: the run of record, with an ECO that keeps the clock wires
=================================================================

Run 10 was built by ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` in a clean clone of the repository
with an empty ``build/``, made at commit ``bf91a69``. Synthesis, floorplan, grid, scan, placement, clock
tree and routing ran once, with the scripts of ``bf91a69``. The ECO stage did not run in one piece: it
stopped three times on faults of its new reroute, and after each fix the clone was moved forward and
``make signoff`` was started again, which reran the ECO stage from its start.

1. ``bf91a69``: the detailed router stopped with DRT-1231 (``u_rx_queue.rx_init_drops[3]/SE``, a pin
   of a net that the ECO had not touched, without an access point).
2. ``701d316`` retried the detailed route in the same session. The second call only replayed the first
   one's state (64 passes at 1,694 markers), and the finish stage found 514 nets without wires.
3. ``cd64080`` ran each attempt in a session of its own (``flow/eco_detail.sh``). The second attempt
   ended with no marker, and the finish stage again found the same 514 nets without wires: they had no
   guides, because the incremental global route had given none to the nets that the repair sessions had
   made.
4. ``1d013d3`` routes the whole design globally again, for guides, after removing the wires of the
   touched nets, and checks that no net is left without guides or wires.

In the fourth start, the wrapper ``flow/eco_detail.sh`` was ended by mistake while its first attempt
ran (a command meant for a trial copy matched it), so ``make`` stopped. The first attempt went on and
ended as the first start's had, on DRT-1231 at the same pin, with that net's wires removed. The second
attempt (``flow/eco_detail.tcl``) and the threshold swaps (``flow/eco_vt.tcl``) were then run outside make
with the commands of the stage, their output appended to the stage's log, the stage's stamp written
from its inputs as ``flow/stage.sh`` does, and ``make signoff`` started again from the finish stage.

Changes since run 9
-------------------

Each change answers a cause read in run 9's reports and in trials on run 9's routed database (below).

- **The ECO reroutes only what it touches.** Run 9's ECO rerouted every signal and clock net after its
  repairs, which moved clock arrivals and brought hold and slew misses back (-17.0 ps hold, 148 slew
  misses). Now each ECO stage's database is extracted in a session of its own
  (``flow/eco_extract.tcl``), because extraction drops the router's patch wires from its session's copy.
  The repair sessions read those parasitics, keep every wire and remove only the wires of the cells that
  they add or resize. The reroute (``flow/eco.tcl``) removes the wires of the touched nets, routes the whole
  design globally again for guides and saves it; ``flow/eco_detail.sh`` then runs the detailed route in
  sessions of their own, each one again after a pin that lost its access point (DRT-1231), and fails on
  any net left without wires. Every other wire stays, the clock wires with them.
- **Hold repair keeps the slow corner's setup.** Hold is still repaired with the fast corner alone (a
  session with both corners gives the divided clocks the slow latency up to their gates at the fast
  corner). The late data delays are now derated by 2.1, the slow-to-fast ratio of run 9's worst data path
  (955 ps against 468 ps), so that the repair reads setup as the slow corner would; new hold buffers left
  on any path that then misses setup are removed and their driving nets kept from the next round
  (``repair_hold_keep_setup`` in ``flow/lib.tcl``). The same repair runs in the clock-tree stage. The ECO's
  hold margin is 8 ps (5 ps kept for the chip).
- **Threshold swaps are changes of flavour only.** Hold buffers are kept out of the swap session, whose
  swap move had turned two of them into BUFx4 cells in run 9.
- **Far clock pins get their own buffer.** Register and clock-gate clock pins more than 50 um from the
  buffer that drives them get a BUFx12 SLVT buffer beside them, one for each group within 30 um: 11 on
  this placement, among them the configuration registers of run 9's clock slew misses. This change made
  things worse (see Clocks).

Trials on run 9's routed database
---------------------------------

The new ECO was first run on run 9's routed database (``route.odb``) from a copy of the repository, with
the scripts of this run's first commit but without the per-stage extraction (trial A1), and then with it
(trial A2). Both kept the clock wires: the register clock arrivals at the fast corner after the reroute
were within 1.5 ps of those before it, at all 13,616 sinks.

.. code-block:: text

   trial  ECO hold buffers    reroute                hold, fast   setup, slow   setup after swaps
   run 9  768 func, 8 shift   every signal and clock  -17.0 ps     -62.9 ps      +9.7 ps (2 swaps left out)
   A1     450 func, 5 shift   1,127 nets, 0 markers   -39.0 ps     -56.7 ps      +7.9 ps, 7 swaps
   A2     474 func, 88 shift  1,255 nets, 0 markers   +7.9 ps      -51.0 ps      +7.0 ps, 20 swaps

In A1 the hold sessions read the routed design's parasitics for every net, also for nets whose pins the
slow session had changed: a scan link through two new slew buffers read a long wire that no longer drove
it, and missed hold by 39 ps after the reroute. A2 extracts each session's database again and leaves the
changed nets without wires until the reroute, so they read fast and the hold repair adds more buffers
there, which held after the reroute. In both trials the setup miss before the swaps came from hold buffers
that the fast session placed on high-fanout nets of the slow corner's worst paths
(``u_rx_queue.issue_slot[1]`` to ``u_rx_queue.cursor``); the swaps of flavour closed it. In A2 the
electrical report of the rerouted database had no slew or capacitance violator at the fast corner and 2
at the slow corner.

Both trials used the incremental global route that this run later found gives no guides to the nets that
the repair sessions make. Their detailed routes therefore left those nets without wires, which the trials
did not check, so their hold and setup figures after the reroute read the new buffers' nets without wires.
They stand only for what they show before the reroute and for the clock arrivals.

Stages
------

Times on 8 threads: synthesis 80 s, floorplan and grid 61 s, scan 6 s, placement 373 s, clock tree 255 s,
routing 2,386 s (with a continuous-integration run sharing the machine), finish 97 s, views 336 s. The
ECO's repair sessions took about 10 minutes and its reroute about 20 (a full global route, a first detailed
route that stopped on DRT-1231, and a second of five passes from 4,744 markers to none).

.. code-block:: text

   stage                              corner  setup WNS ps  hold WNS ps
   clock tree, placement estimate     slow          11.5          4.8
   hold repair                        fast         259.4         10.2
   hold repair, shift                 fast         499.2         10.2
   global route before repair         slow         -58.8        -15.4
   global route repaired              slow          34.0         -3.3
   ECO, routed, extracted             slow         -10.7          0.4
   ECO, slow session                  slow          11.0          5.2
   ECO, func hold, before             fast         219.4        -22.1
   ECO, func hold                     fast         249.3         10.7
   ECO, after func hold, extracted    slow           0.3          4.0
   ECO, shift hold, before            fast         467.9        -24.3
   ECO, shift hold                    fast         489.4         10.6
   ECO, rerouted, extracted           fast         218.2          7.8
   ECO, threshold swaps, before       slow         -21.9          4.7
   ECO, threshold swaps (4)           slow          13.0          4.7

The slow session resized or added 116 cells; the functional hold session added 378 buffers and the shift
session 36, with no hold buffer given back by the setup guard. 1,019 nets were routed again. The clock
arrivals at the fast corner after the reroute (clk_link mean 214.4 ps) are those that the hold sessions
timed, and fast-corner hold held at +7.8 ps, inside the 8 ps margin.

The flow's own timing of the final database (``final.odb`` with ``final.spef``, one corner and mode a
session) before sign-off:

.. code-block:: text

   mode   corner   setup WNS ps  hold WNS ps  slew or capacitance violators
   func   slow          13.0          4.7       10
   func   typical      157.6         11.9        1
   func   fast         218.2          7.8        0
   shift  slow         245.3         -4.7 (3)   10
   shift  typical      383.6         13.2        1
   shift  fast         467.6          7.8        0


Sign-off
--------

The sign-off command of ``make signoff`` (``signoff run signoff/llr.toml --record``) read the pending
list of run 9, which the clone carried. It ends in SIGNOFF FAIL: 25 checks pass, slack and clocks fail, electrical is open,
and frozen, antenna, rebuilt, levels, faults and record have nothing to judge (77 minutes). Sign-off reads
the slow-corner setup slack as +5.3 ps, 7.7 ps below the flow's own +13.0 ps. ``runs/signoff.csv`` is
its record.

.. code-block:: text

   FAIL  slack       pending rows of setup/func/SS, hold/func/TT and hold/func/FF with nothing under them:
                     setup and functional hold pass at every corner
                     hold/shift/SS: -0.57 ps, mac_rx_tdata[1] to u_rx_check.beat_data[1]/D; 1 endpoint
                     hold/shift/TT: -1.7 ps, cfg_araddr[6] to u_regs.read_address[4]/D; 1 endpoint
                     hold/shift/FF: -13.9 ps, same path; 7 endpoints
   OPEN  electrical  slew/func/SS: 10 pins over, worst u_tx_ingress.frame_data[1][536]/SI 347.3 ps (at most 320)
                     slew/func/TT: 1 pin over, 321.2 ps
   FAIL  clocks      port_skew/func/SS/clk_link: 54.0 ps (at most 47.1), u_tx_egress.s2_data[139]/CLK
                     slew/func/TT: 79.8 ps (at most 60), u_replay_buffer.tag[101][1]/CLK; 11 pins over
   PASS  lock, design, placement, bench, size, structure, grid, coverage, macros, crossings, equiv,
         parasitics, corners, lvs, mutants, power, gatesim, drc, ir, routing, exceptions, constrained, sdc
   PASS  rtl     13,369 of 13,628 registers proved, the rest without a difference in 64 random runs
   PASS  ir      1.44% VDD, 1.63% VSS

``signoff/pending`` at the commit that carries this record lists what stays open, from this run's figures.

Against run 9:

.. code-block:: text

   figure                        run 9        run 10
   setup WNS, slow              -62.9 ps     +5.3 ps (sign-off), +13.0 ps (flow)
   hold WNS, fast, func         -17.0 ps      +7.8 ps (sign-off: passes)
   hold WNS, fast, shift        -18.4 ps     -13.9 ps at 7 endpoints (sign-off)
   slew misses, slow                148           10
   clock slew misses, typical        16           11
   ECO reroute                   every net   1,019 nets
   IR drop, VDD / VSS        1.49 / 1.70%  1.44 / 1.63%
   power at the workload       190.6 mW     190.6 mW


Hold buffers by class (``make hold-classes``), run 9 against run 10:

.. code-block:: text

   class                              run 9   run 10
   within clk_link                      376      163
   within clk_link, from input ports    641      640
   within clk_fab, from input ports   1,037    1,034
   within clk_cfg, from input ports      78       83
   crossings                             84       44
   scan shift                           502      351
   macro inputs                          71       76
   total                              2,789    2,391

The routed layout, clock tree and global-route usage pictures in ``doc/`` are from this run
(``make pictures``).


Clocks
------

The clock report (``make check-clocks``) fails:

.. code-block:: text

   corner   insertion ps (link / fab / cfg)   spread ps             clock slew over   worst crossing
   slow     337.5 / 332.1 / 377.4             80.5 / 73.7 / 87.1    13 (84.9 ps)      clk_cfg to clk_link 130.0 ps
   fast     214.4 / 205.0 / 243.4             68.5 / 71.7 / 64.0    11 (78.9 ps)      clk_cfg to clk_link 97.8 ps
   typical  257.8 / 249.2 / 290.6             72.4 / 71.1 / 71.5    11 (79.8 ps)      clk_cfg to clk_link 108.7 ps

The buffers for far clock pins took the configuration registers off the long wire, but each added a
buffer stage on a branch that was already the latest: ``u_regs.stats_clear`` and ``u_regs.reinit`` now
arrive at 442 ps at the slow corner, which sets the clk_cfg spread (87.1 ps) and the clk_cfg to clk_link
crossing (130.0 ps), and ``clkbuf_far_4`` makes ``u_tx_egress.s2_data[139]`` late enough to fail
sign-off's port skew. The clock slew misses moved to a replay-buffer tag register leaf
(``clkbuf_leaf_261_link_clock_regs``). The link to fabric crossing at the queue macro's read clock, -89.9 ps
in run 9, passes at -63.3 ps. The far-pin buffers are the next thing to change: size the existing driver
or move the far pins to a nearer leaf instead of adding a stage.


What failed or went unchecked
-----------------------------

- The ECO stage did not run in one piece (above), and its log of the fourth start was overwritten by a
  stamp test run outside make against the live build; its figures here come from the stage's reports
  (``build/flow/reports/eco_*``) and from the console output read while it ran.
- The sign-off run read run 9's pending list, so its slack check fails on three rows that nothing fails
  under. The record (``runs/signoff.csv``) is that run's.
- Shift-mode hold at the ports fails in sign-off at every corner while the flow's own timing with the shift
  constraints reads +7.8 ps at the fast corner. In sign-off's resolved constraints (``effective.sdc``) the
  functional inputs held in shift mode arrive at a clk_link register's clock pin
  (``u_rx_check.beat_data[314]/CLK``, 313 ps at the fast corner), and configuration registers that the
  clk_cfg tree clocks later capture them; the flow's constraints time them differently, so the ECO did
  not see these misses. The flow's shift constraints should take the same reference.
- The far-pin clock buffers made the clock report and sign-off's port skew worse.
- The credit-return path's own slack was not read out.
