make_signoff_14
===============

``make release`` from a clean checkout of ``e8ce521``, release 2.3, with eight threads a step and an
empty home folder, about 67 minutes. It holds the tie walk and the weighing, the lane at 55% utilization,
the top's route-stage changes of ``f4c60aa`` and ``830b20b``, and the records of ``lane_signoff_4`` and
``top_signoff_6``. Every step passed: the sign-off command's release mode at the lane (29 checks) and
at the top (30 checks, ``record`` among them), every own check and every bad input, and the mutant
proofs beside them.

Summary lines, as the run wrote them (the own checks between are PASS and are left out here)::

    make signoff --release at e8ce52183341
    PASS  layout-lane                 95 s
    PASS  signoff-lane               768 s  SIGNOFF PASS upl_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  layout-top                 240 s
    PASS  signoff-top               2035 s  SIGNOFF PASS upl_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    PASS  flat-timing                 49 s
    PASS  clock-report                17 s
    PASS  views-check-liberty         83 s
    PASS  formal-survivors          2004 s  (beside the steps above)
    0 of 53 steps failed

- The final DEFs equal those of ``lane_signoff_4`` and ``top_signoff_6`` byte for byte: lane
  ``48cf6ec044f2``, top ``ba0c26fb20e9``.
- Sign-off figures are those of the two recorded runs (lane setup +63.4 ps, hold +16.0 ps; top setup
  +74.2 ps, hold +10.8 ps, port skew 39.2 ps, 199.4 mW, IR drop VDDL 1.20%, VSS 1.08%, VDD 0.53%).
- Flat timing: SS setup +56.2 ps and hold +24.6 ps, FF hold +13.1 ps, every mode.
- The project's clock report: ``clk_core`` register skew at SS 19.4 ps in the lane and 27.9 ps at the
  top; SLVT 3.19% of the lane's cells and 6.33% of the top's.
- Spare cells: lane 1.20%, top 1.59% of the other cells, every cell within 40.5 um (lane) and 39.7 um
  (top) of a cluster.
- ``formal-survivors`` proved each mutant proof and saw each killed copy fail.
- The run wrote the layout pictures and IR maps into ``doc/images``; they are committed after it.
