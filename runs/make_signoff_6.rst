make_signoff_6
==============

``make release`` ran in a clean clone of commit ``f75affa`` with an empty ``HOME``, the sign-off command
on eight cores. ``f75affa`` holds the RTL, patches, scripts and checks of ``71a4356`` (later commits
changed only records, the README and ``make help``). The run built the lane, the 1.0 top and the ECO of
release 1.1 from the committed files, ran the sign-off command in release mode at the lane, the top
and the ECO, wrote the views of both releases and ran every own check with its bad input; the mutant
proofs ran beside the other steps. During its first hour two DRC draws of
``runs/drc_seeds_2.rst`` ran on the same machine, which slowed the top's layout and sign-off. The run
took 2 hours 23 minutes, and 1 of 69 steps failed::

   make signoff --release at f75affa331be
   PASS  layout-lane                193 s
   PASS  signoff-lane               768 s  SIGNOFF PASS upl_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  layout-top                 844 s
   PASS  signoff-top               3079 s  SIGNOFF PASS upl_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   PASS  layout-eco                  50 s
   FAIL  signoff-eco               2325 s  SIGNOFF FAIL upl_top_eco (not signed off): 30 passed; failed: goals; not applicable: antenna, rebuilt, faults
   PASS  ir-maps                      5 s
   PASS  ir-maps-eco                  3 s
   PASS  views                       62 s
   PASS  picture-lane-routed          7 s
   PASS  picture-top-routed           9 s
   PASS  floorplan-check              3 s
   PASS  floorplan-check-top          4 s
   PASS  upf-check                    1 s
   PASS  power-down-sim              55 s
   PASS  power-down-netlist-sim       7 s
   PASS  lane-probes-sim              4 s
   PASS  reset-x-sim                  0 s
   PASS  scan-shift-sim               5 s
   PASS  scan-shift-sim-top          12 s
   PASS  flat-timing                 60 s
   PASS  clamp-check                  0 s
   PASS  clock-report                20 s
   PASS  views-check-lef              1 s
   PASS  views-check-sdc              4 s
   PASS  views-check-upf              1 s
   PASS  views-check-liberty         91 s
   PASS  bump-sources-check           1 s
   PASS  clamp-check-eco              0 s
   PASS  power-down-netlist-sim-eco     8 s
   PASS  lane-probes-sim-eco        262 s
   PASS  reset-x-sim-eco              1 s
   PASS  scan-shift-sim-top-eco      10 s
   PASS  flat-timing-eco             60 s
   PASS  clock-report-eco            11 s
   PASS  bump-sources-check-eco       1 s
   PASS  views-check-lef-eco          0 s
   PASS  views-check-sdc-eco          4 s
   PASS  views-check-upf-eco          0 s
   PASS  views-check-liberty-eco     87 s
   PASS  floorplan-check-bad          0 s
   PASS  floorplan-check-top-bad      2 s
   PASS  upf-check-bad                0 s
   PASS  power-down-sim-bad          29 s
   PASS  power-down-netlist-sim-bad     6 s
   PASS  lane-probes-sim-bad          1 s
   PASS  reset-x-sim-bad              1 s
   PASS  scan-shift-sim-bad           4 s
   PASS  scan-shift-sim-top-bad      12 s
   PASS  flat-timing-bad             41 s
   PASS  clamp-check-bad              6 s
   PASS  clock-report-bad             3 s
   PASS  ir-maps-bad                  1 s
   PASS  views-check-lef-bad          0 s
   PASS  views-check-sdc-bad          2 s
   PASS  views-check-upf-bad          1 s
   PASS  views-check-liberty-bad     51 s
   PASS  bump-sources-check-bad       0 s
   PASS  clamp-check-eco-bad          7 s
   PASS  power-down-netlist-sim-eco-bad     6 s
   PASS  lane-probes-sim-eco-bad    206 s
   PASS  reset-x-sim-eco-bad          1 s
   PASS  scan-shift-sim-top-eco-bad    14 s
   PASS  flat-timing-eco-bad         45 s
   PASS  views-check-lef-eco-bad      1 s
   PASS  views-check-sdc-eco-bad      1 s
   PASS  views-check-upf-eco-bad      1 s
   PASS  views-check-liberty-eco-bad    57 s
   PASS  formal-survivors          2155 s  (beside the steps above)
   1 of 69 steps failed

- ``signoff-eco``: every check passed but ``goals``, whose item ``bench_max_power_on_lane_edges`` the
  sign-off bench cannot measure (the 'tool:' row of ``signoff/pending``): "this run measured no figure
  bench_max_power_on_lane_edges". In release mode nothing may be open, so the verdict is SIGNOFF FAIL.
  Among the passed checks are ``frozen`` (35 cells added; none moved, removed or resized), ``equiv`` and
  ``rtl`` (the ECO netlist against the patched RTL), ``drc`` (286 of 1,430 windows, 0 violations) and
  ``record``.
- ``lane-probes-sim-eco``: 201 starts (four-state and 200 random) on the patched RTL and 201 on the ECO
  netlist, 0 failed, largest ``power_on_lane_edges`` 0. Its bad input, the same probe on the 1.0
  netlist, failed in 201 of 201 starts, with up to 24 edges over the eight lanes.
- ``views``: the views of the lane and of both tops. Against those of the re-run at ``71a4356``
  (``runs/make_signoff_5.rst``), every file is equal byte for byte except the three GDS files, whose
  only differing records are the time stamps of the library and of each structure (BGNLIB, BGNSTR),
  and the manifests and logs that name them.
- ``views-check-liberty-eco``: 1,363 relations at 656 ports, at most 5.67 ps optimistic and 6.53 ps
  pessimistic at SS (5.34 and 6.09 at TT, 4.69 and 5.38 at FF), the 24 arcs from ``rst_core_n`` through
  the clamps among them; 1.0: 1,339 relations, the same bounds.

All three layouts rebuilt byte for byte: the lane's final DEF (SHA-256 ``5780cf6b9aa7...``), the 1.0
top's (``122806594add...``, that of release 1.0) and the ECO's (``2444e44f4313...``, that of
``runs/eco_1.rst``). The figures equal those of ``make_signoff_5``:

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
   * - ``clk_core`` port skew at SS
     - 23.4 ps
     - 49.3 ps
     - 49.4 ps
   * - flat timing, setup SS and hold FF
     -
     - +41.9 ps, +10.1 ps
     - +22.2 ps, +10.1 ps
   * - static IR drop
     - VDDL 0.36%
     - VDDL 1.79%
     - VDDL 1.79%
   * - power at the workload, TT
     - 21.79 mW
     - 178.35 mW
     - 178.36 mW
   * - cells synthesized, placed
     - 22,831, 25,306
     - 14,764, 22,251
     - 14,801, 22,286
   * - mutants (all, control)
     - 29 of 30, 19 of 20
     - 28 of 30, 19 of 20
     - 28 of 30, 19 of 20
   * - SLVT share
     - 1.0%
     - 7.3%
     - 7.36%

The top's worst setup end in 1.1 is the new path from ``rst_core_n`` through a clamp to
``pb_err_valid[7]``; the clocked paths keep 1.0's +61.7 ps (``learner_off``: +62.2 ps).

After the run, at ``f0d1c38``, the bad input of the netlist power-down simulation gained three counter
faults (``tests/power_down/stick_pin.py``): bit 0 of lane 0's error snapshot held at 0 and at 1, and
lane 0's word-valid stage held at 1. On the same netlists (equal DEFs) the counts check failed on the
first two ("counters read ... 68 errors, the ports showed ... 69", and 139 for 138) and the held check
on the third ("counters moved" while the lanes were off), with no output unknown, on the 1.0 top and
on the ECO. The release run did not include them.

Not run: DRC on other seeds than the default draw within this run (``runs/drc_seeds_2.rst`` ran two
more on the same ECO layout beside it).
