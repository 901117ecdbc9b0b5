Run 13: the run of record, with shift-mode hold repair kept off functional paths
================================================================================

Run 13 was built by ``make signoff THREADS=6 SIGNOFF_ARGS=--record`` in a clean clone of the repository at
commit ``df3158f`` with an empty ``build/``, in one piece: every stage from synthesis to the views, the
project's own checks and ``signoff run signoff/llr.toml --record`` ran once. Before the sign-off step read
the pending list, the clone was moved forward to PENDING_COMMIT, which changes only ``signoff/pending``.
It ran at 6 threads, as run 12 did, and its placement and clock tree are run 12's (the same clock arrivals
to 0.1 ps on the placement estimate).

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
(the slow and functional hold sessions' databases and parasitics as run 12 left them, 6 threads). The shift
session again added 251 buffers and met shift hold at the fast corner with 10.7 ps, but none on
``u_rx_queue.issue_slot[1]``'s output net. After the reroute, hold at the fast corner held at +6.3 ps, and
setup at the slow corner read +4.6 ps before the threshold swaps (run 12: -73.9 ps) and +10.7 ps after one
swap (run 12: -43.4 ps after 60). Two slew pins stayed over at the slow corner (323.3 and 322.1 ps).

Stages
------

STAGES_C

Sign-off
--------

SIGNOFF_VERDICT_C
