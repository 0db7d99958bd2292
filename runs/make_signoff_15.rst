make_signoff_15
===============

``make release`` from a clean checkout of ``57f6a59``, with eight threads a step and an empty home
folder, from an empty build folder on a machine other than that of ``make_signoff_14``, about 2 hours
5 minutes. It holds the RTL,
layout flow and records of release 2.3 and the lane bench's three cases of ``runs/mutants_5.rst``.
Every step passed: the sign-off command's release mode at the lane (29 checks) and at the top (30
checks, ``record`` among them), every own check and every bad input, and the mutant proofs beside
them.

Summary lines, as the run wrote them (the own checks between are PASS and are left out here)::

    make signoff --release at 57f6a599fe39
    PASS  layout-lane                185 s
    PASS  signoff-lane              1277 s  SIGNOFF PASS upl_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  layout-top                 461 s
    PASS  signoff-top               3826 s  SIGNOFF PASS upl_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    PASS  flat-timing                102 s
    PASS  clock-report                39 s
    PASS  views-check-liberty        182 s
    PASS  formal-survivors          2642 s  (beside the steps above)
    0 of 53 steps failed

- The final DEFs equal those of ``make_signoff_14``, ``lane_signoff_4`` and ``top_signoff_6`` byte for
  byte: lane ``48cf6ec044f2``, top ``ba0c26fb20e9``.
- Sign-off figures are those of the recorded runs (lane setup +63.4 ps, hold +16.0 ps; top setup
  +74.2 ps, hold +10.8 ps, 199.4 mW), and the top's ``record`` check passed 22 of 22 figures.
- Flat timing: SS setup +56.2 ps and hold +24.6 ps, FF hold +13.1 ps, every mode.
- The project's clock report: ``clk_core`` register skew at SS 27.9 ps at the top; SLVT 6.33% of the
  top's cells.
- Spare cells: lane 1.20%, top 1.59% of the other cells.
- The run rewrote the pictures into ``doc/images``. All but the top's spare-cell picture came out
  identical to the committed ones; that one, drawn from the same DEF, came out 2,199 x 245 pixels
  against the committed 2,192 x 244, with the same content to the eye, and the committed picture was
  kept.
- The top's sign-off took 64 minutes here, against 34 in ``make_signoff_14``, and the whole run about
  2 hours against 67 minutes; no step was near a time-out.
