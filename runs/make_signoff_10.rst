make_signoff_10
===============

``make release`` from a clean checkout of ``aadf288``, which adds the own check ``make hclk-late-sim``
(``runs/hclk_late_1.rst``) and the records of ``make_signoff_9`` to the release commit ``1ea6b94``,
with eight threads a step and an empty home folder. Every step passed: the sign-off command's release
mode at the lane (29 checks) and at the top (30 checks, ``record`` among them), every own check and
every bad input, ``hclk-late-sim`` and its bad input among them, and the mutant proofs beside them.

Summary lines, as the run wrote them::

    make signoff --release at aadf288707aa
    PASS  layout-lane                155 s
    PASS  signoff-lane               810 s  SIGNOFF PASS upl_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  layout-top                 300 s
    PASS  signoff-top               2924 s  SIGNOFF PASS upl_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    PASS  ir-maps                      5 s
    PASS  views                       48 s
    PASS  picture-spares              12 s
    PASS  picture-lane-routed          8 s
    PASS  picture-top-routed          12 s
    PASS  floorplan-check              2 s
    PASS  floorplan-check-top          5 s
    PASS  spare-check                  7 s
    PASS  spare-check-top             13 s
    PASS  upf-check                    1 s
    PASS  power-down-sim              86 s
    PASS  power-down-netlist-sim       9 s
    PASS  lane-probes-sim            389 s
    PASS  short-pulse-sim             25 s
    PASS  hclk-late-sim               83 s
    PASS  reset-x-sim                  1 s
    PASS  scan-shift-sim               6 s
    PASS  scan-shift-sim-top          20 s
    PASS  flat-timing                 66 s
    PASS  clamp-check                  0 s
    PASS  clock-report                21 s
    PASS  views-check-lef              1 s
    PASS  views-check-sdc              4 s
    PASS  views-check-upf              1 s
    PASS  views-check-liberty         98 s
    PASS  bump-sources-check           0 s
    PASS  floorplan-check-bad          0 s
    PASS  floorplan-check-top-bad      2 s
    PASS  spare-check-bad              1 s
    PASS  upf-check-bad                0 s
    PASS  power-down-sim-bad          34 s
    PASS  power-down-netlist-sim-bad    24 s
    PASS  lane-probes-sim-bad          9 s
    PASS  short-pulse-sim-bad          2 s
    PASS  hclk-late-sim-bad            5 s
    PASS  core-reset-clear-bad         2 s
    PASS  reset-x-sim-bad              1 s
    PASS  scan-shift-sim-bad           5 s
    PASS  scan-shift-sim-top-bad      13 s
    PASS  flat-timing-bad             39 s
    PASS  clamp-check-bad              7 s
    PASS  clock-report-bad             3 s
    PASS  ir-maps-bad                  1 s
    PASS  views-check-lef-bad          0 s
    PASS  views-check-sdc-bad          2 s
    PASS  views-check-upf-bad          1 s
    PASS  views-check-liberty-bad     60 s
    PASS  bump-sources-check-bad       1 s
    PASS  formal-survivors          2416 s  (beside the steps above)
    0 of 53 steps failed

- Sign-off figures equal those of ``make_signoff_9``: lane setup +75.5 ps and hold +13.8 ps, top setup
  +79.5 ps and hold +14.5 ps; flat timing +72.8 ps setup (SS) and +14.9 ps hold (FF).
- ``hclk-late-sim``: 41 starts on the RTL and 41 on the final netlist, 0 failed; its bad input, the 1.1
  RTL, failed 12 of 21 starts.
- The final DEFs equal those of ``make_signoff_9`` byte for byte: lane ``2744115d64a1``, top
  ``2de24d9c583b``.
