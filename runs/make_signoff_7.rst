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

Not run: DRC on other seeds than the default draw.
