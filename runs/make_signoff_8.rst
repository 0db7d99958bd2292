make_signoff_8
==============

``make release`` from a clean checkout of ``3fed94b``, on eight cores, with an empty home folder. The
run was stopped after the steps below, at the end of the session, so the bad inputs and the mutant
proofs of this run did not run here; the bad inputs of the floorplan, spare, UPF, power-down, lane
probe, short-pulse and reset checks ran in the working build and in CI.

Summary lines, as the run wrote them::

    make signoff --release at 3fed94b57b0b
    PASS  layout-lane                174 s  
    PASS  signoff-lane               875 s  SIGNOFF PASS upl_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  layout-top                 355 s  
    FAIL  signoff-top               3415 s  SIGNOFF FAIL upl_top (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, rebuilt
    PASS  ir-maps                      6 s  
    PASS  views                       53 s  
    PASS  picture-lane-routed          8 s  
    PASS  picture-top-routed          11 s  
    PASS  floorplan-check              3 s  
    PASS  floorplan-check-top          4 s  
    PASS  spare-check                  7 s  
    PASS  spare-check-top             15 s  
    PASS  upf-check                    0 s  
    PASS  power-down-sim              59 s  
    PASS  power-down-netlist-sim       8 s  
    PASS  lane-probes-sim            364 s  
    PASS  short-pulse-sim             26 s  
    PASS  reset-x-sim                  1 s  
    PASS  scan-shift-sim               5 s  
    PASS  scan-shift-sim-top          17 s  
    PASS  flat-timing                 67 s  
    PASS  clamp-check                  0 s  
    PASS  clock-report                23 s  
    PASS  views-check-lef              0 s  
    PASS  views-check-sdc              4 s  
    PASS  views-check-upf              1 s  
    PASS  views-check-liberty        138 s  
    PASS  bump-sources-check           1 s  
    PASS  floorplan-check-bad          0 s  
    PASS  floorplan-check-top-bad      2 s  
    PASS  spare-check-bad              1 s  
    PASS  upf-check-bad                0 s  
    PASS  power-down-sim-bad          35 s  
    PASS  power-down-netlist-sim-bad    25 s  
    PASS  lane-probes-sim-bad         10 s  
    PASS  short-pulse-sim-bad          2 s  
    PASS  core-reset-clear-bad         3 s  
    PASS  reset-x-sim-bad              1 s  
    PASS  scan-shift-sim-bad           4 s  
    PASS  scan-shift-sim-top-bad      16 s  
    PASS  flat-timing-bad             37 s  
    PASS  clamp-check-bad              7 s  
    PASS  clock-report-bad             3 s  
    PASS  ir-maps-bad                  1 s  
    PASS  views-check-lef-bad          1 s  
    PASS  views-check-sdc-bad          1 s  
    PASS  views-check-upf-bad          1 s  
    PASS  views-check-liberty-bad     61 s  
    PASS  bump-sources-check-bad       1 s  
    PASS  formal-survivors          2756 s  (beside the steps above)
    1 of 50 steps failed

- The lane signed off in release mode, and every own check after the sign-offs passed, the views'
  LEF, SDC, UPF and Liberty checks and flat timing among them.
- The top passed every check but ``record``: ``3fed94b`` did not yet hold the top's recorded figures,
  which the whole run ``top_signoff_2`` wrote afterwards on the same layout. The three failed items
  were the new figure ``bench_core_reset_clear_edges`` and the cell area and excepted endpoints, which
  differed from release 1.0's recorded figures.
- The final DEFs equal those of the working build byte for byte: lane ``2744115d64a1``, top
  ``2de24d9c583b`` (first 12 hex digits of the SHA-256).
