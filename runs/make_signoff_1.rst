make_signoff_1
==============

``make signoff`` ran in a clean clone of commit ``60379e6`` with an empty ``HOME``, the sign-off
command on eight cores. It rebuilt both levels from their sources to GDS, ran the whole sign-off
command at each level, and then every own check with its bad input. It took 54 minutes, 33 of them
in the top's sign-off run, mostly DRC (32 minutes) and mutants (18 minutes).

Both layouts came out byte for byte equal to those built in the working tree (``final.v`` and
``final.def`` of each level), so the flow repeats exactly with pinned threads.

::

   make signoff at 60379e6aaec4
   PASS  layout-lane                 39 s
   PASS  signoff-lane               513 s  SIGNOFF PASS upl_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  layout-top                 112 s
   PASS  signoff-top               1953 s  SIGNOFF OPEN upl_top (not signed off): 29 passed; open: record; not applicable: frozen, antenna, rebuilt, faults
   PASS  views                       10 s
   PASS  flat-timing                 48 s
   PASS  clamp-check                  0 s
   FAIL  scan-shift-sim-top           0 s
   ...
   FAIL  scan-shift-sim-top-bad       0 s
   2 of 29 steps failed

The lane passed every check, the record among them, since its figures equalled those of
``lane_signoff_2``. The top passed every check but the record, which was open on the pending list
because ``runs/signoff.csv`` held no row for the top yet::

   OPEN  record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for upl_top: run once with --record, and commit it
   figures: bench_search_pairs_per_cycle=762.8 bench_correlators=12 bench_error_latency_cycles=5 synth_cells=16670
     die_area_um2=1.3629e+05 core_area_um2=1.3363e+05 cell_area_um2=3883.2 wire_length_um=3.6246e+05 power_mw=197.29
     period_ns=1 setup_slack_ns=0.081491 hold_slack_ns=0.010057 timed_endpoints=30452 exceptions=15
     excepted_endpoints=7842 max_delays_ns=29.6 search_pairs_per_correlator=63.567

The two failed steps are the top's scan shift simulation and its bad input, whose targets were
committed after ``60379e6``. The figures were then recorded for the top by
``signoff run signoff/upl_top.toml --only size,placement,bench,routing,power,slack,constrained,exceptions,goals --record``
in the same clone.

Other figures of this run:

.. list-table::
   :header-rows: 1

   * - figure
     - lane
     - top
   * - setup slack, worst of every corner and mode
     - +39.8 ps
     - +81.5 ps
   * - hold slack
     - +11.5 ps
     - +10.1 ps
   * - clock skew at the registers
     - 15.6 ps
     - 57.5 ps
   * - port skew
     - 10.8 ps
     - 35.4 ps
   * - static IR drop (estimates, on the assumed SRAM power)
     - VDDL 0.48%, VSS 0.45%
     - VDD 0.54%, VDDL 1.11%, VSS 0.97%
   * - coverage, lines and branches
     - 98.4%, 98.4%
     - 99.6%, 99.3%
   * - mutants caught, all and control
     - 27 of 30, 18 of 20
     - 26 of 30, 18 of 20
   * - DRC, LVS
     - passed; the deck on 36 of 143 windows, SRAMs as black boxes
     - passed; the deck on 289 of 1,443 windows

DRC ran on a sample of windows, as the command does by default at these sizes, so the rest of each
die was not checked by the deck. Markers in rules that the stock cells break too (12,128 in the lane,
209,564 at the top) are not judged by the command.
