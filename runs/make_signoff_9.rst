make_signoff_9
==============

``make release`` from a clean checkout of ``1ea6b94``, the release commit of 2.0, with eight threads a
step and an empty home folder. Every step passed: the sign-off command's release mode at the lane (29
checks) and at the top (30 checks, ``record`` among them), every own check and every bad input, and the
mutant proofs beside them.

Summary lines, as the run wrote them::

    make signoff --release at 1ea6b94b4134
    PASS  layout-lane                178 s
    PASS  signoff-lane               836 s  SIGNOFF PASS upl_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  layout-top                 281 s
    PASS  signoff-top               2771 s  SIGNOFF PASS upl_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    PASS  ir-maps                      5 s
    PASS  views                       51 s
    PASS  picture-spares              12 s
    PASS  picture-lane-routed          6 s
    PASS  picture-top-routed          12 s
    PASS  floorplan-check              3 s
    PASS  floorplan-check-top          4 s
    PASS  spare-check                  6 s
    PASS  spare-check-top             13 s
    PASS  upf-check                    1 s
    PASS  power-down-sim              58 s
    PASS  power-down-netlist-sim       8 s
    PASS  lane-probes-sim            310 s
    PASS  short-pulse-sim             25 s
    PASS  reset-x-sim                  1 s
    PASS  scan-shift-sim               5 s
    PASS  scan-shift-sim-top          16 s
    PASS  flat-timing                 60 s
    PASS  clamp-check                  0 s
    PASS  clock-report                20 s
    PASS  views-check-lef              0 s
    PASS  views-check-sdc              4 s
    PASS  views-check-upf              0 s
    PASS  views-check-liberty         90 s
    PASS  bump-sources-check           0 s
    PASS  floorplan-check-bad          0 s
    PASS  floorplan-check-top-bad      2 s
    PASS  spare-check-bad              0 s
    PASS  upf-check-bad                1 s
    PASS  power-down-sim-bad          31 s
    PASS  power-down-netlist-sim-bad    24 s
    PASS  lane-probes-sim-bad          9 s
    PASS  short-pulse-sim-bad          2 s
    PASS  core-reset-clear-bad         2 s
    PASS  reset-x-sim-bad              1 s
    PASS  scan-shift-sim-bad           4 s
    PASS  scan-shift-sim-top-bad      14 s
    PASS  flat-timing-bad             42 s
    PASS  clamp-check-bad              7 s
    PASS  clock-report-bad             3 s
    PASS  ir-maps-bad                  1 s
    PASS  views-check-lef-bad          1 s
    PASS  views-check-sdc-bad          2 s
    PASS  views-check-upf-bad          1 s
    PASS  views-check-liberty-bad     57 s
    PASS  bump-sources-check-bad       1 s
    PASS  formal-survivors          2514 s  (beside the steps above)
    0 of 51 steps failed

- Sign-off figures, from the run's reports: lane setup +75.5 ps, hold +13.8 ps, 21.8 mW, IR drop
  VDDL 0.40% and VSS 0.30%, mutants 29 of 30 and 19 of 20, lines 100% and branches 99.68%; top setup
  +79.5 ps, hold +14.5 ps, 179.4 mW, IR drop VDD 0.55%, VDDL 1.79% and VSS 1.50%, mutants 28 of 30
  and 19 of 20, lines 99.64% and branches 98.82%, synthesis 14,804 cells.
- Own checks in the same run: flat timing +72.8 ps setup (SS) and +14.9 ps hold (FF); the clock
  report's ``clk_core`` register skew 70.6 ps at SS and SLVT 5.7% of the top's 26,235 cells; lane
  probes and short pulses with 0 failures on the RTL and the final netlist.
- The final DEFs equal those of ``top_signoff_2`` and of ``make_signoff_8`` byte for byte: lane
  ``2744115d64a1``, top ``2de24d9c583b`` (first 12 hex digits of the SHA-256).
- ``make hclk-late-sim`` came after this commit (``runs/hclk_late_1.rst``), so this run did not run it.
