lane_signoff_3
==============

The whole sign-off command ran with ``--record`` on the lane of release 2.2's candidate: RTL
``4258cf66235c`` (commit ``caafa09``, the recurrence watch and its search, the tracker's block window,
SLIP_BITS and TOLERANCE from their restarts), benches and sign-off configuration of ``9d8510f``, and
the lane laid out from that RTL (final DEF ``2f3856004597``), eight cores. Its power now comes from
the window of the workload run in which the lane's 40-group search runs full-width groups, between the
figures ``search_window_start_ns`` and ``search_window_end_ns`` that the bench prints.

The verdict was SIGNOFF PASS::

    PASS  power        3 of 3 items passed, 420 s
            note: activity is counted from 18875 to 38889 ns of the run's 41786
    PASS  ir           2 of 2 items passed, 529 s
    PASS  mutants      2 of 2 items passed, 612 s
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS upl_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - 2.0 and 2.1 (``lane_signoff`` of 2.0)
     - 2.2 candidate
   * - synthesized cells
     - 22,831
     - 23,473
   * - lane outline
     - 13,260 um2
     - 13,420 um2 (goal at most 13,720)
   * - setup at SS, hold at FF
     - +75.5 ps, +13.8 ps
     - +63.5 ps, +16.1 ps
   * - power (TT)
     - 21.8 mW over the whole workload run
     - 24.0 mW over the search window
   * - IR drop on VDDL (estimate)
     - 0.40%
     - 0.43% (2.98 mV, share 0.6%)
   * - clock skew, port skew (sign-off)
     -
     - 20.3 ps, 12.7 ps
   * - coverage, lines and branches
     - 100%, 99.7%
     - 100%, 99.7% (``upl_tracker.sv``, one else branch)
   * - mutants, all and control
     - 29 of 30, 19 of 20
     - 28 of 30, 17 of 20

The 12 ps of setup lost are at the status output ports, whose registers stand later in the lane's
tree than the port budget's mean. The mutants check passed its bars with five survivors: the
search's ``state == RUN`` stuck at 1, known from ``lane_signoff_2``; three in the new lock and slip
logic (``phase_settled`` set at a hand-over after recurring errors, ``verifying`` kept through a slip
of the first rule, a bit of ``watch_left``'s reset value); and the checker's head-word enable on
bank 2. They are the subject of ``mutants_4``.
