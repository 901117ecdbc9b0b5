Run 11: the run of record, with far clock pins on leaves of their own depth
===========================================================================

Run 11 was built by ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` in a clean clone of the repository
at commit ``588ac49`` with an empty ``build/``, in one piece: every stage from synthesis to the views, the
project's own checks and ``signoff run signoff/llr.toml --record`` ran once, with that commit's scripts.
The sign-off step read the pending list of that commit, which was still run 10's.

Changes since run 10
--------------------

- **Parasitics before constraints.** The port budgets name the register clock pin nearest the mean clock
  arrival when the constraints are read. Every session after the clock tree read its constraints before
  its parasitics, so the ECO's shift-mode hold repair timed the held inputs from a pin 21 ps earlier than
  sign-off's and did not see run 10's -13.9 ps port hold miss. Each such session now reads or estimates its
  parasitics first, and ``read_constraints`` fails otherwise (``tests/cases/flow/constraints_before_parasitics.tcl``).
- **Far clock pins move to a leaf of their own depth.** A register clock pin more than 50 um from its leaf
  buffer moves to the nearest leaf net of the same subtree and buffer depth within 50 um; pins with none
  within reach get a leaf buffer beside them, fed from the net that feeds their own leaf buffer. This
  replaces run 10's extra buffer stage below the leaf. Clock gates stay where they are.
- **Root delay chains grow one measured stage at a time**, ahead of the root gates of the divided clocks.

Stages
------

Times on 8 threads: synthesis 78 s, floorplan and grid 72 s, scan 7 s, placement 377 s, clock tree 278 s,
routing 2,094 s, ECO 2,279 s, finish 91 s, views 349 s. The clock tree stage moved 4 far clock pins
(among them ``u_tx_egress.s2_data[139]``, run 10's port-skew miss, to a leaf 2.6 um away) and gave 3 groups
of configuration registers, 70 to 114 um from any leaf of their tree, a leaf buffer of their own.

.. code-block:: text

   stage                              corner  setup WNS ps  hold WNS ps
   clock tree, placement estimate     slow          11.5          4.2
   hold repair                        fast         253.8         10.2
   hold repair, shift                 fast         513.9         10.2
   global route before repair         slow        -109.8          3.5
   global route repaired              slow          34.3          5.4
   routed, extracted                  slow           3.2          7.2
   ECO, slow session                  slow          17.5          7.2
   ECO, func hold, before             fast         246.1        -35.3
   ECO, func hold                     fast         275.1         10.1
   ECO, shift hold, before            fast         475.2        -43.7
   ECO, shift hold                    fast         496.2         10.1
   ECO, rerouted, extracted           fast         218.5          7.3
   ECO, threshold swaps, before       slow         -45.7         28.0
   ECO, threshold swaps (10)          slow           6.5         28.0

With the parasitics read first, the shift session saw the port hold misses (-43.7 ps before repair) and
added 155 cells, against 36 in run 10. The ECO rerouted 1,648 nets; the first detailed route stopped on a
pin without an access point (``u_rx_egress.fab_rx_data[592]/SI``) and the second ended without markers.

The flow's own timing of the final database, one corner and mode a session with that corner's SPEF from
``make views``:

.. code-block:: text

   mode   corner   setup WNS ps  hold WNS ps  slew violators
   func   slow           6.5         28.0       16
   func   typical      156.4         15.1        1
   func   fast         232.9          7.3        1
   shift  slow         215.6          3.8       16
   shift  typical      381.4         11.8        1
   shift  fast         473.5          7.3        1

Release figures
---------------

Cells by kind and utilization (``make release-figures`` on the final database; utilization counts the
standard cells without taps, decaps and fillers against the 34,753.0 um2 core):

.. code-block:: text

   kind                                         count   area um2
   logic                                       38,795     4053.0
   registers                                   13,596     4955.7
   clock gates                                     64       17.8
   clock tree buffers and root mux              1,031      240.4
   hold buffers                                 2,756      281.3
   buffers and inverters from repair and flow   4,730      579.9
   port buffers                                 3,434      350.5
   tie cells                                    1,031       45.1
   standard cells without taps, decaps, fill   65,437    10523.7   utilization 59.4%
   macros                                          20    10112.3
   taps / decaps / fillers               5,535 / 53,887 / 36,209

   threshold voltage   LVT 20,102   RVT 43,959   SLVT 1,376 (2.10%, limit 25%)

Hold buffers by class (``make hold-classes``):

.. code-block:: text

   class                              run 10   run 11
   within clk_link                       163      269
   within clk_link, from input ports     640      687
   within clk_fab, from input ports    1,034    1,041
   within clk_cfg, from input ports       83       84
   crossings                              44      106
   scan shift                            351      351
   macro inputs                           76      218
   total                               2,391    2,756

Power at the workload by clock (``make power-domains`` on the sign-off run's ``power/instances.tsv``,
typical corner), in mW:

.. code-block:: text

   part                                   cells   internal  switching   total
   clk_link logic and registers          47,737      16.13      13.27   29.44
   clk_link tree                            835       3.88       3.65    7.57
   clk_fab logic and registers            8,310       2.45       1.07    3.54
   clk_fab tree                             210       0.61       0.56    1.18
   logic between clk_fab and clk_link     4,812       0.33       0.74    1.06
   clk_cfg logic, registers and tree        724       0.04       0.03    0.08
   replay and queue macros, Liberty          20      80.10       1.21   83.89
   standard cells and macros by Liberty                                126.77
   fixed macro power added                                              64.00
   tile                                                                190.77

IR drop (sign-off ``ir`` check, static, typical corner): 1.56% on VDD (10.9 mV), 1.75% on VSS (12.2 mV),
both worst at the receive-queue clock leaf buffers near (198.0, 67.6) um.

Clocks
------

.. code-block:: text

   corner   insertion ps (link / fab / cfg)   spread ps              clock slew over    worst crossing
   slow     342.6 / 332.5 / 344.5             111.3 / 76.5 / 85.9    11 (65.3 ps)       clk_cfg to clk_link 96.8 ps
   fast     217.5 / 205.2 / 222.7              94.5 / 73.9 / 65.6    none               clk_cfg to clk_link 81.5 ps
   typical  261.4 / 249.4 / 265.6              99.9 / 73.5 / 72.2    10 (61.4 ps)       clk_cfg to clk_link 86.5 ps

The root balancing brought the three means within 2 ps of each other at the placement estimate (327.9,
326.9 and 328.9 ps). What sets the spreads on the routed layout:

- clk_link: the write clocks of the receive-queue banks 8, 10, 12 and 14 arrive at 430 ps at the slow
  corner, 88 ps after the domain's mean. Their four leaf buffers (``clkbuf_macro_21`` to ``_33``) hang on
  one feed net (``clknet_5_17__leaf_link_clock_regs``, 13 loads, driven from 108 um away), whose routed
  arrival at their inputs is 377.6 ps; the same pins read 25 ps above the mean on the placement estimate.
- clk_cfg and the clk_cfg to clk_link crossing: ``u_regs.reinit`` and ``u_regs.stats_clear`` behind the
  new leaf buffer ``clkbuf_far_3``, fed from the root net of the clk_cfg tree 70 um away, arrive at 416 ps.
- clock slew: ``clkbuf_leaf_261_link_clock_regs`` drives nine ``u_tx_egress.s2_data`` registers beside
  it and ten ``u_replay_buffer.tag`` registers 25 um east; the latter reach 61.4 ps at the typical corner.

Sign-off
--------

The sign-off step (``signoff run signoff/llr.toml --record``, 64 minutes, most of it the ``rtl`` check)
ends in SIGNOFF FAIL: 25 checks pass, slack and clocks fail and electrical is open. It read run 10's
pending list, which the clone carried.

.. code-block:: text

   FAIL  slack       pending row hold/shift/* with nothing under it: shift-mode hold passes at every
                     corner (+3.8 ps slow, +7.3 ps fast); setup +6.5 ps at the slow corner
   FAIL  clocks      pending row port_skew/func/SS/clk_link with nothing under it: port skew passes
                     slew/func/TT and slew/shift/TT: 61.4 ps (at most 60), u_replay_buffer.tag[101][1]/CLK;
                     10 of 13,596 pins over
   OPEN  electrical  slew/func/SS and slew/shift/SS: 16 pins over, worst u_tx_ingress.frame_data[1][536]/SI
                     563.3 ps; TT and FF: 1 pin, the same
   PASS  lock, design, bench, placement, size, structure, grid, crossings, coverage, macros, equiv,
         parasitics, corners, lvs, mutants, power (190.77 mW), gatesim, ir (1.56% VDD, 1.75% VSS), routing,
         drc, exceptions, constrained, sdc, rtl, goals

Run 10's shift-mode hold misses at the ports (parasitics before constraints) and its port-skew miss at
``u_tx_egress.s2_data[139]`` (far pins on a leaf of their own depth) are gone.

Second sign-off run
~~~~~~~~~~~~~~~~~~~

``signoff run signoff/llr.toml --record`` was then run once more in the same clone and build, with the
pending list of commit ``43bf4e7`` (signal slew and clock slew, from the figures above) put in place of the
clone's. It ends in SIGNOFF OPEN: 26 checks pass (slack now among them), and clocks (clock slew, 10 pins at
61.4 ps at the typical corner) and electrical (16 slew pins at the slow corner, worst 563.3 ps) are open
under their pending rows (64 minutes). ``runs/signoff.csv`` is this run's record.

Causes found in this run
------------------------

- **Scan-input wires are left unrepaired.** The worst slew pin, ``u_tx_ingress.frame_data[1][536]/SI``
  at 563.3 ps, is the first register of chain 2, driven by the port buffer of ``scan_in[2]`` across the
  die. The functional constraints hold the scan inputs at 0, and ``repair_design`` skips nets that case
  analysis makes constant: on this run's placement the scan-input wires kept slews of 308 to 322 ps after
  repair, and 322 ps fell to 76 ps once the hold on ``scan_in`` was lifted for the repair. Run 10's ten
  slow-corner slew misses were on the same wires. Run 12 lifts it and adds a 15% slew margin.
- The clock report misses come from the three leaf arrangements above, which the placement decides;
  run 12, on another placement, passes the clock report at every corner.
