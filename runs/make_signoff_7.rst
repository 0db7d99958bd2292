make_signoff_7
==============

``make release`` ran in a clean clone of commit ``8f5a93f`` with an empty ``HOME``, the sign-off command
on eight cores, with nothing else running on the machine after the first ten minutes (the landing
check ran beside it then). ``8f5a93f`` holds the RTL, patches and layout scripts of release 1.1 as
``f75affa`` did; it changes the ECO's sign-off goal to ``bench_max_core_reset_clear_edges``, the bench
patch that measures it, the pending list, the own check ``core-reset-clear-eco-bad`` and records
(``runs/eco_goal_1.rst``). The run built the lane, the 1.0 top and the ECO of release 1.1 from the
committed files, ran the sign-off command in release mode at the lane, the top and the ECO, wrote the
views of both releases and ran every own check with its bad input; the mutant proofs ran beside the
other steps. The run took 2 hours 22 minutes, and no step failed::

   make signoff --release at 8f5a93f69f06
   PASS  layout-lane                201 s
   PASS  signoff-lane               745 s  SIGNOFF PASS upl_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  layout-top                 459 s
   PASS  signoff-top               2704 s  SIGNOFF PASS upl_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   PASS  layout-eco                  59 s
   PASS  signoff-eco               2886 s  SIGNOFF PASS upl_top_eco: 31 passed; not applicable: antenna, rebuilt, faults
   PASS  ir-maps                      5 s
   PASS  ir-maps-eco                  4 s
   PASS  views                       76 s
   PASS  picture-lane-routed          9 s
   PASS  picture-top-routed          13 s
   PASS  floorplan-check              2 s
   PASS  floorplan-check-top          5 s
   PASS  upf-check                    1 s
   PASS  power-down-sim              82 s
   PASS  power-down-netlist-sim       8 s
   PASS  lane-probes-sim              4 s
   PASS  reset-x-sim                  1 s
   PASS  scan-shift-sim               4 s
   PASS  scan-shift-sim-top          16 s
   PASS  flat-timing                 61 s
   PASS  clamp-check                  0 s
   PASS  clock-report                21 s
   PASS  views-check-lef              1 s
   PASS  views-check-sdc              3 s
   PASS  views-check-upf              1 s
   PASS  views-check-liberty         99 s
   PASS  bump-sources-check           1 s
   PASS  clamp-check-eco              0 s
   PASS  power-down-netlist-sim-eco     8 s
   PASS  lane-probes-sim-eco        283 s
   PASS  reset-x-sim-eco              0 s
   PASS  scan-shift-sim-top-eco      18 s
   PASS  flat-timing-eco             65 s
   PASS  clock-report-eco            12 s
   PASS  bump-sources-check-eco       1 s
   PASS  views-check-lef-eco          0 s
   PASS  views-check-sdc-eco          4 s
   PASS  views-check-upf-eco          1 s
   PASS  views-check-liberty-eco    109 s
   PASS  floorplan-check-bad          0 s
   PASS  floorplan-check-top-bad      3 s
   PASS  upf-check-bad                0 s
   PASS  power-down-sim-bad          39 s
   PASS  power-down-netlist-sim-bad    23 s
   PASS  lane-probes-sim-bad          1 s
   PASS  reset-x-sim-bad              1 s
   PASS  scan-shift-sim-bad           5 s
   PASS  scan-shift-sim-top-bad      15 s
   PASS  flat-timing-bad             42 s
   PASS  clamp-check-bad              7 s
   PASS  clock-report-bad             3 s
   PASS  ir-maps-bad                  1 s
   PASS  views-check-lef-bad          1 s
   PASS  views-check-sdc-bad          1 s
   PASS  views-check-upf-bad          1 s
   PASS  views-check-liberty-bad     55 s
   PASS  bump-sources-check-bad       1 s
   PASS  clamp-check-eco-bad          7 s
   PASS  power-down-netlist-sim-eco-bad    24 s
   PASS  lane-probes-sim-eco-bad    217 s
   PASS  core-reset-clear-eco-bad     2 s
   PASS  reset-x-sim-eco-bad          1 s
   PASS  scan-shift-sim-top-eco-bad    16 s
   PASS  flat-timing-eco-bad         41 s
   PASS  views-check-lef-eco-bad      0 s
   PASS  views-check-sdc-eco-bad      2 s
   PASS  views-check-upf-eco-bad      1 s
   PASS  views-check-liberty-eco-bad    51 s
   PASS  formal-survivors          2181 s  (beside the steps above)
   0 of 70 steps failed

- ``signoff-eco``: SIGNOFF PASS in release mode, 31 checks passed. ``goals`` passed 6 of 6, among them
  ``bench_max_core_reset_clear_edges`` 0; ``record`` passed 20 of 20 against ``runs/signoff.csv``;
  ``frozen`` (35 cells added; none moved, removed or resized), ``equiv`` and ``rtl`` (the ECO netlist
  against the patched RTL), ``gatesim`` (24 of 24) and ``drc`` (286 of 1,430 windows, 0 violations)
  passed; ``mutants`` 28 of 30 and 19 of 20.
- ``lane-probes-sim-eco``, the project's own check of the lane clock target: 201 starts (four-state and
  200 random) on the patched RTL and 201 on the ECO netlist, 0 failed, largest ``power_on_lane_edges``
  0. Its bad input, the same probe on the 1.0 netlist, failed in 201 of 201 starts, with up to 24 edges
  over the eight lanes.
- ``core-reset-clear-eco-bad``: the patched bench on the 1.0 RTL, ``+test=resets +seed=2``, read
  ``core_reset_clear_edges`` 3, with 2 falls of ``rst_core_n`` with every lane checking.
- ``views``: the views of the lane and of both tops. Against those of ``make_signoff_6``, every file is
  equal byte for byte except the three GDS files, whose only differing records are the time stamps of
  the library and of each structure (BGNLIB, BGNSTR), the manifests that name the commit and the GDS
  hashes, and the view logs, which differ in CPU times.

All three layouts rebuilt byte for byte: the lane's final DEF (SHA-256 ``5780cf6b9aa7...``), the 1.0
top's (``122806594add...``, that of release 1.0) and the ECO's (``2444e44f4313...``, that of
``runs/eco_1.rst``). The figures equal those of ``make_signoff_6``:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - lane
     - 1.0 top
     - 1.1 top (ECO)
   * - setup, hold (sign-off)
     - +49.8 ps, +12.2 ps
     - +61.7 ps, +7.9 ps
     - +9.2 ps, +8.0 ps
   * - ``bench_max_core_reset_clear_edges`` (goal 0)
     -
     -
     - 0
   * - power at the workload, TT
     - 21.79 mW
     - 178.35 mW
     - 178.36 mW
   * - cells synthesized
     - 22,831
     - 14,764
     - 14,801
   * - mutants (all, control)
     - 29 of 30, 19 of 20
     - 28 of 30, 19 of 20
     - 28 of 30, 19 of 20

The logs of ``flat-timing``, ``views-check-liberty``, ``clock-report`` and ``ir-maps``, for 1.0 and for
1.1, were compared with those of ``make_signoff_6`` with their lines sorted: they differ only in run
times, so the port skew (49.4 ps in 1.1, 49.3 ps in 1.0), flat timing (+22.2 ps setup at SS, +10.1 ps
hold at FF in 1.1), IR drop (VDDL 1.79%), SLVT share (7.36%) and Liberty view bounds (within 6.53 ps)
are those of that run.

The ECO's sign-off in that run (``build/make_signoff/signoff-eco.log``, its check lines and figures)::

   PASS  lock         1 of 1 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 55 s
   PASS  structure    7 of 7 items passed, 61 s
   PASS  design       14 of 14 items passed, 92 s
   PASS  frozen       6 of 6 items passed, 119 s
   PASS  placement    4 of 4 items passed, 138 s
   PASS  equiv        6 of 6 items passed, 169 s
   PASS  rtl          6 of 6 items passed, 201 s
   PASS  crossings    15 of 15 items passed, 213 s
   PASS  grid         9 of 9 items passed, 223 s
   PASS  parasitics   3 of 3 items passed, 252 s
   PASS  electrical   19 of 19 items passed, 253 s
   PASS  slack        54 of 54 items passed, 254 s
   PASS  corners      14 of 14 items passed, 256 s
   PASS  macros       7 of 7 items passed, 507 s
   PASS  exceptions   3 of 3 items passed, 568 s
   PASS  clocks       24 of 24 items passed, 568 s
   PASS  constrained  26 of 26 items passed, 569 s
   PASS  sdc          30 of 30 items passed, 580 s
   PASS  power        4 of 4 items passed, 618 s
   PASS  bench        16 of 16 items passed, 629 s
   PASS  coverage     3 of 3 items passed, 665 s
   PASS  lvs          7 of 7 items passed, 716 s
   PASS  routing      6 of 6 items passed, 789 s
   PASS  gatesim      24 of 24 items passed, 976 s
   PASS  ir           3 of 3 items passed, 1010 s
   PASS  mutants      2 of 2 items passed, 1940 s
   PASS  drc          3 of 3 items passed, 2867 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        6 of 6 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       20 of 20 items passed, 0 s
   figures: bench_search_pairs_per_cycle=762.8 bench_correlators=12 bench_error_latency_cycles=5 bench_core_reset_clear_edges=0 synth_cells=14801 die_area_um2=1.3442e+05 core_area_um2=1.3179e+05 cell_area_um2=3417 wire_length_um=3.5574e+05 power_mw=178.36 period_ns=1 setup_slack_ns=0.00916 hold_slack_ns=0.00803 timed_endpoints=30627 exceptions=15 excepted_endpoints=9252 max_delays_ns=29.6 search_pairs_per_correlator=63.567
   SIGNOFF PASS upl_top_eco: 31 passed; not applicable: antenna, rebuilt, faults

Not run: DRC on other seeds than the default draw.
