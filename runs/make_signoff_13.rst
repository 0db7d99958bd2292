make_signoff_13
===============

``make release`` from a clean checkout of ``29efb55``, release 2.2, with eight threads a step and an
empty home folder. It holds the fixes of ``make_signoff_12`` (``9db584f``, ``f823915``, ``75ebf3f``)
and the records and README after them, and changes neither the RTL nor the layout scripts since
``75ebf3f``. An earlier run from a clean checkout of ``75ebf3f`` passed every step up to
``reset-x-sim-bad`` and was stopped when its machine shut down, so it decided nothing. In this run
every step passed: the sign-off command's release mode at the lane (29 checks) and at the top (30
checks, ``record`` among them), every own check and every bad input, and the mutant proofs beside
them.

Summary lines, as the run wrote them::

    make signoff --release at 29efb555ef8a
    PASS  layout-lane                 96 s
    PASS  signoff-lane               809 s  SIGNOFF PASS upl_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  layout-top                 379 s
    PASS  signoff-top               2895 s  SIGNOFF PASS upl_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    PASS  ir-maps                      4 s
    PASS  views                       42 s
    PASS  picture-spares              10 s
    PASS  picture-lane-routed          6 s
    PASS  picture-top-routed          10 s
    PASS  floorplan-check              2 s
    PASS  floorplan-check-top          4 s
    PASS  spare-check                  7 s
    PASS  spare-check-top             14 s
    PASS  upf-check                    1 s
    PASS  power-down-sim              57 s
    PASS  power-down-netlist-sim       7 s
    PASS  lane-probes-sim            273 s
    PASS  short-pulse-sim             21 s
    PASS  hclk-late-sim               59 s
    PASS  reset-x-sim                  1 s
    PASS  scan-shift-sim               3 s
    PASS  scan-shift-sim-top          12 s
    PASS  flat-timing                 57 s
    PASS  clamp-check                  0 s
    PASS  clock-report                22 s
    PASS  views-check-lef              0 s
    PASS  views-check-sdc              4 s
    PASS  views-check-upf              1 s
    PASS  views-check-liberty         99 s
    PASS  bump-sources-check           2 s
    PASS  floorplan-check-bad          0 s
    PASS  floorplan-check-top-bad      2 s
    PASS  spare-check-bad              0 s
    PASS  upf-check-bad                1 s
    PASS  power-down-sim-bad          30 s
    PASS  power-down-netlist-sim-bad    18 s
    PASS  lane-probes-sim-bad          7 s
    PASS  short-pulse-sim-bad          2 s
    PASS  hclk-late-sim-bad            4 s
    PASS  core-reset-clear-bad         1 s
    PASS  reset-x-sim-bad              1 s
    PASS  scan-shift-sim-bad           3 s
    PASS  scan-shift-sim-top-bad      13 s
    PASS  flat-timing-bad             37 s
    PASS  clamp-check-bad              5 s
    PASS  clock-report-bad             3 s
    PASS  ir-maps-bad                  2 s
    PASS  views-check-lef-bad          1 s
    PASS  views-check-sdc-bad          1 s
    PASS  views-check-upf-bad          1 s
    PASS  views-check-liberty-bad     48 s
    PASS  bump-sources-check-bad       9 s
    PASS  formal-survivors          2066 s  (beside the steps above)
    0 of 53 steps failed

- The final DEFs equal those of ``lane_signoff_3``, ``top_signoff_4`` and ``make_signoff_12`` byte for
  byte: lane ``2f3856004597``, top ``ac626687a561``.
- Sign-off figures (the levels' ``report.json``): lane setup +63.5 ps (SS), hold +16.1 ps (FF), port
  skew 12.7 ps, VDDL 0.43% at 24.0 mW, mutants 29 of 30 and 18 of 20 in control; top setup +32.5 ps,
  hold +10.2 ps, port skew 27.1 ps, ``clock_skew_ns`` 45.4 ps, 197.0 mW with the lanes, IR drop VDDL
  1.25%, VSS 1.06%, VDD 0.51%, mutants 28 of 30 and 19 of 20.
- Flat timing: SS setup +52.5 ps, FF hold +11.5 ps (``hreadyout`` to ``scan_out[6]``), every mode.
- The project's clock report: ``clk_core`` register skew at SS 22.5 ps in the lane and 31.9 ps at the
  top; SLVT 8.91% of the top's cells.
- ``formal-survivors`` proved each mutant proof and saw each killed copy fail (the last,
  ``checker_watch_reset_killed``, failed at step 1 as it must).
