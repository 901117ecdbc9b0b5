Tetrahedrite-LLR Design Review
==============================

The plan was reviewed against the requirements before design work began. Concrete cases were worked through it step by step, covering normal operation, errors and mode changes, and the area, pin, timing and clock budgets were recomputed. Only faults that could be shown with a failing case were kept. The findings are DR1 to DR16. A second review of the revised plan, after the link initialization, the receive queue and the statistics had changed, found SR1 to SR5. Writing the reference model and the specification then found RM1 and RM2. The plan, the interface specification and the integration notes carry the fixes, and no requirement was relaxed by them.

The last column names the bench run (``test=`` name), the flow step or the model check that covers each finding.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - DR1
     - Credit counts of 5 bits wrap. With ``os_tx_ready`` low for 64 link cycles, 32 frames of one VC are delivered and the next ordered set repeats the old count, so 32 credits are lost until reset. Two corrupted ordered sets in a row lose them the same way.
     - serious
     - 7-bit cumulative counts, four VCs per ordered set with a group bit. A VC holds at most 125 credits, so a count cannot alias.
     - ordered_sets, backpressure
   * - DR2
     - A NAK registered while a launched frame has beat 0 in S1 and beat 1 still in the gearbox leaves the replay slot with a stale beat 1, and the recomputed CRC passes the mixed frame.
     - serious
     - A launch is atomic, both beats always enter S0 and are written, and frames not yet presented at ``mac_tx`` are withheld and replayed.
     - nak_sweep, bad_frames, protocol models (make model)
   * - DR3
     - With every ``fab_rx_ready`` bit low the queue holds 128 frames and the free list is empty. A duplicate from a timer replay is written at the free-list head, which is an occupied slot, and corrupts a queued frame.
     - serious
     - A frame is written only when the free list is not empty.
     - queue_full
   * - DR4
     - Frames N and N+1 arrive back to back. N+1's beat 0 is written before N's verdict into the same free-list head, so an accepted N is delivered with N+1's first half.
     - serious
     - The slot leaves the free list when beat 0 is written and returns on a drop.
     - bad_frames, workload
   * - DR5
     - ``rst_link_n`` alone restarts the dividers, so clk_fab lands on the other link edge against the router and the router inputs lose their budget. The link reset also clears the AXI4-Lite slave and hangs a read in flight.
     - serious
     - The dividers have no reset and take their phase from the new input ``div_sync``. A link reset leaves the fabric boundary and configuration domains running and blocks the router handshakes.
     - resets
   * - DR6
     - ``rst_link_n`` at one end leaves the partner's sequence numbers and credit counts behind, so each side drops or NAKs the other's frames and the link stays dead.
     - serious
     - Link initialization with INIT ordered sets and an epoch, echo and done handshake.
     - reinit, resets, protocol models (make model)
   * - DR7
     - One beat per link cycle is 544 Gb/s. With a 300 ns loop the 128-frame window lets only 80% of cycles carry a beat, so a 100% figure measured at 300 ns fails.
     - serious
     - The 100% figures are measured with a loop of at most 200 ns. A second run at 300 ns with ``mac_tx_tready`` paced to 400 Gb/s must show no window or credit stall.
     - workload, loop300
   * - DR8
     - A threshold of 16 unsent returns per VC parks up to 120 credits at the receiver with 8 VCs evenly loaded, and throughput falls below half.
     - serious
     - An ordered set goes out whenever anything is pending and ``os_tx_ready`` is high. The block's own 24 link cycles are counted inside the 300 ns loop.
     - workload
   * - DR9
     - Delivery acts on a ``fab_rx_ready`` bit three fabric edges old, and a VC that drops ready after being picked blocks the frames of every other VC behind it.
     - serious
     - ``fab_rx_valid`` is not sticky, and a refused frame is presented again from its VC's oldest unaccepted slot.
     - backpressure
   * - DR10
     - A 400 Gb/s MAC lowers ``mac_tx_tready`` on a quarter of the cycles. The router keeps sending on a VC with credit and overruns the two-frame gearbox, and a two-entry skid buffer cannot hold the five beats already committed.
     - serious
     - Admission also requires gearbox room, counting the current transfer. The skid buffer holds every committed beat.
     - backpressure
   * - DR11
     - Under ``rst_fab_n`` the ready register captures 1 at the edge before the synchronous reset acts, so a transfer completes into a register that is being cleared and a frame is lost or delivered twice.
     - serious
     - A third synchronizer stage. Ready and valid fall one fabric cycle before the boundary registers clear.
     - resets
   * - DR12
     - The standard-cell area allowed (4,500 um2) is below that of the registers the plan names (about 9,000 flip-flops at 0.36 um2). The strip above the replay macros cannot hold the transmit logic.
     - serious
     - The outline is sized at 53% utilization of the synthesized area at RTL freeze and then fixed in the flow settings (296.190 x 123.390 um, 36,546.9 um2).
     - first synthesis (runs/), floorplan check (make check-floorplan), which fails on any other outline
   * - DR13
     - Aiming clk_link at 350 ps and the divided clocks at 420 ps, with a gate only on the divided branches, uses 70 of the 80 ps crossing-skew limit before any spread within a domain.
     - serious
     - Three identical root gates, one skew group to one target at or below 350 ps. 420 ps is only a ceiling.
     - clock report (``make check-clocks``) on the routed database with its extracted parasitics, one session for each of the slow, fast and typical corners. It measures each clock's mean register arrival against the insertion target, the spread of arrivals within each domain, the skew between the launch and capture clock pins of every crossing path between clk_link and a divided clock, and the clock slew at every sink. Run 11 (the run of record), slow corner: insertion 342.6 / 332.5 / 344.5 ps (clk_link / clk_fab / clk_cfg), spread 111.3 / 76.5 / 85.9 ps, worst crossing 96.8 ps (clk_cfg to clk_link), 11 sinks over the 63 ps slew bar; it fails at every corner, on four receive-queue write-clock leaves fed from one late net and on two configuration registers behind a far-pin leaf buffer. Run 12, on another placement, passes at every corner: at the slow corner 343.3 / 329.3 / 352.5 ps, spread 68.1 / 68.9 / 44.1 ps, worst crossing 59.7 ps, worst clock slew 52.9 ps. Run 13, with run 12's tree, misses again on the same configuration registers (clk_cfg spread 84.3 ps, crossing 98.1 ps at the slow corner) and on one fabric register's clock slew (81.5 ps at the typical corner).
   * - DR14
     - Router inputs that end at link-domain registers (the scheduler reading ``fab_rx_ready``, admissions into link counters) have about -158 ps of slack, because the budget counts from clk_fab and the path is timed at the link period.
     - serious
     - Every router input is captured in a clk_fab register first.
     - placed timing (runs/)
   * - DR15
     - The router pins fill about 78% of the east half at the expected width, and M5 straps reaching the edge would take pin tracks.
     - minor
     - No widening, because the whole edge is about 62% full and the density rule holds. Supply straps stop short of the pin band. With ``fab_tx_pending`` the router buses take 114 um, about 77% of the east half.
     - floorplan check (make check-floorplan)
   * - DR16
     - The west edge was counted at 37 pins for resets and scan. It has 38.
     - minor
     - Count corrected.
     - floorplan check (make check-floorplan)
   * - SR1
     - The queue has one free slot. A duplicate from a timer replay takes it at its beat 0, and the in-order, credited frame right behind it finds the free list empty. It is dropped although it is good and credited, and the link either loses it or stalls until the replay timer fires.
     - serious
     - An in-order good frame that found no free slot is treated as bad. The expected number does not advance, a NAK is sent and the receiver waits for the replay. The frame is counted in ``QUEUE_FULL_DROPS``.
     - queue_full
   * - SR2
     - An INIT ordered set overtakes a frame sent before initialization on the separate frame channel. The frame reaches the receiver after it has restarted at sequence 0 and is accepted as the new frame 0.
     - serious
     - The MAC bounds the skew between the channels to ``INIT_QUIET`` - 1 link cycles. Each side stops frames and waits ``INIT_QUIET`` cycles before its INIT and before its first frame in RUN. The receiver discards frames, including those in its check pipeline, until RUN.
     - reinit, protocol models (make model)
   * - SR3
     - An INIT ordered set carries the credit counts of one group only, so one exchange sets the baseline of four VCs out of eight, and the other four return wrong credits.
     - serious
     - At initialization the delivered counts and the baselines are all zero at both ends once the queued frames are discarded, so no count is carried.
     - reinit, resets, protocol models (make model)
   * - SR4
     - The router offers one VC at a time, so a VC whose frame waits behind another VC's frame is invisible and a credit-starved VC is counted as idle.
     - serious
     - New input ``fab_tx_pending[NUM_VC-1:0]`` on clk_fab.
     - starved_idle, workload
   * - SR5
     - ``div_sync`` sets the phase of both divided clocks within one link cycle but has no timing budget, so a late arrival at one port can put its clk_fab on the other edge from the router's.
     - serious
     - Input delay of 0 to 376 ps against clk_link in the SDC, the port table and the integration notes, checked at the slow and fast corners.
     - placed timing (runs/), resets
   * - RM1
     - The only ordered set that carries a burst of credit returns is lost. Nothing sends those counts again, and a VC that has used all its credits stays blocked.
     - serious
     - A credit group is also pending when it has not been sent for 256 link cycles while the link runs, so every group is resent at least that often.
     - ordered_sets, protocol models (make model)
   * - RM2
     - ``rst_link_n`` clears the epoch to 0. A stale partner INIT that echoes the previous epoch 0 arrives in the quiet time and takes the side to RUN before the partner has flushed, and a stale frame with sequence 0 is then accepted.
     - serious
     - The epoch is kept through a link reset and cleared only by ``rst_cfg_n``. RUN needs an echo received after an INIT of the current epoch was sent. A reset of both ``rst_cfg_n`` and ``rst_link_n`` still restarts the epoch.
     - reinit, protocol models (make model)

Surviving mutants
-----------------

The sign-off mutant check draws 30 mutants over all modules and 20 in control logic from the RTL. Of the current draw, two survive and the check itself finds one more (92, the update condition of the NAK-to-replay count forced true) equivalent. The two survivors cannot change an output, and for each the bench checks in every run the port behaviour that keeps the mutated term from mattering. The check catches 29 of 30 and 19 of 20.

.. list-table::
   :header-rows: 1
   :widths: 10 26 46 18

   * - Mutant
     - Change
     - Outcome
     - Covered by
   * - 19 (all)
     - ``llr_clock_mux``: the test clock stuck at 0 on the branch to the configuration clock gate
     - Caught. The test runs ``scan_clk`` at 100 MHz with ``scan_mode`` high and ``scan_en`` low. A read of ID is taken at one ``scan_clk`` edge in four and answered four edges later, and the three resets close the router, MAC and AXI4-Lite handshakes at the link, fabric and configuration edges that the interface specification gives, counted in ``scan_clk`` edges. With the mutant the read address is never taken.
     - scan_mode
   * - 26 (all)
     - ``llr_tx_credit``: ``frees_two`` of VC 0 inverted in the term ``pool_frees_two``
     - Cannot change an output. ``pool_frees_two`` decides ``pool_room_two`` only while the shared pool is full, and ``pool_room_two`` decides the ready bits only at a fabric edge with a transfer that takes a shared credit. That transfer needs a ready bit set at the previous fabric edge, which required room in the pool for it, so the pool is below full whenever the term is selected. The credit watch, on in every run from the first link-up until the credit state is flushed, checks that each transfer on a VC that holds a frame finds the shared use below SHARED at the previous fabric edge. It also counts the edges at which the pool was full while two or more shared credits came back. Run bypass has 77 of them and no shared transfer at any.
     - every run (credit watch), bypass
   * - 104 (control)
     - ``llr_tx_egress``: the VC tag written on beat 1 of a launch as well as on beat 0
     - Cannot change an output. Both beats take the VC from the same gearbox entry, which admission cannot overwrite during the launch because the gearbox room counts the frame in flight. A flush between the beats moves the read pointer only after beat 1 has taken its VC. Beat 1 therefore writes the value that beat 0 wrote to the same slot a cycle earlier, and the slot is read only by a replay of that frame. The monitor at ``mac_tx`` checks in every run that both beats carry the same sequence number and VC, and that every frame, replays included, carries the VC of the router frame that its payload belongs to.
     - every run (mac_tx monitor)

Faults at four VCs
------------------

The sign-off bench and its mutant check run the design as built, with NUM_VC of 8. The plan accepts 4 to 8, and a fault that shows only with fewer VCs is outside their reach. ``make bench-four`` builds the same bench with four VCs and runs seven of its twelve runs. The partner's ordered-set monitor checks in every run that, with four VCs or fewer, no ACK or NAK from the block names credit group 1, as the interface specification's section "Ordered sets" requires.

.. list-table::
   :header-rows: 1
   :widths: 26 56 18

   * - Change
     - Outcome
     - Covered by
   * - ``llr_os_tx``: the group choice enabled for one group as well as two (``GROUPS > 0`` for ``GROUPS > 1``)
     - No effect with eight VCs, where the term is true either way. With four VCs an ACK that carries no new count names group 1 every other time, which the partner ignores, so no frame or credit goes wrong. The monitor's group check fails in six of the seven runs (all but starved_idle). ``make bench-four-fails`` applies the change to a copy of the RTL and expects that failure.
     - bench-four: workload, loop300, nak_sweep, reinit, backpressure, registers

Runs bypass, resets, ordered_sets, queue_full and bad_frames name VCs 4 to 7 or replay the vectors made for eight VCs, and run with eight VCs only. NUM_VC of 5 to 7 is not simulated.
