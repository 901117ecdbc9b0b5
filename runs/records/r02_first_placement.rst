Run 2: first placement, 361 ps short on the link clock
======================================================

The netlist of run 1 was floorplanned, given its power grid and scan flip-flops, and placed
(``make place``, 8 threads). Timing at the slow corner with ideal clocks, 5% derates and the
specification's uncertainties (``build/flow/reports/place_timing.txt``):

.. code-block:: text

   capture        WNS ps       TNS ps  failing
   clk_link       -360.7    -242268.4     1439
   clk_fab        -255.4      -4021.9       16
   clk_cfg         231.7          0.0        0

Four path classes made up every miss:

.. list-table::
   :header-rows: 1

   * - Path
     - Slack
     - Cause
   * - ``received_sequence`` to ``mac_tx_tdata``
     - -361 ps
     - the NAK decode, replay start and squash fanned out over the 512-bit output registers in one cycle
   * - ``replay_timeout`` to ``mac_tx_tdata``
     - -304 ps
     - the replay timer compare took the same fan-out
   * - ``read_address`` to the statistics read register
     - -311 ps
     - a 40-way 32-bit select in one link cycle
   * - ``received_counts`` to ``fab_tx_ready``
     - -255 ps
     - the credit bypass: CRC-8 check, group decode, 7-bit differences, shared-pool sum and compares
   * - gearbox write pointer to ``init_drops``
     - -275 ps
     - frames dropped at initialization fed a 32-bit saturating add in the same cycle

Fixes, all in the RTL (commit ``bfff26a``): the ordered-set CRC-8 check moves between the ``os_rx``
port and its input register, which has 565 ps of the period to spare, so the bypass keeps its one-cycle
behaviour at the ports. The 512-bit egress registers load on enables that no longer depend on the replay start, so the squash
reaches only the valid, count and head registers, and the replay-timer and ``INIT_QUIET`` compares are
registered one cycle ahead. The launch grant counts the committed beats without the one leaving in this
cycle, so ``mac_tx_tready`` no longer reaches it, at the cost of a sixth skid-buffer entry. The
statistics read select is registered twice in the link domain, inside the four link cycles that the
configuration domain allows. The initialization drops are registered at their source and added a cycle
later. The NAK-to-replay time stays within 8 cycles (7 measured by the ``nak_sweep`` run).
