make_signoff_4
==============

``make release`` ran in a clean clone of commit ``d5b33c9`` with an empty ``HOME``, the sign-off command
on eight cores. It is ``make signoff`` with ``--release`` at both levels, so that each level's whole
sign-off run is judged by the release bars, with nothing open. Since ``make_signoff_3`` the top had been
fed at its bumps with denser M8 and M9 straps and laid out again (``runs/ir_bumps_1.rst``), the views
had gained their netlists, parasitics for each corner, IR-drop maps and checks, the Liberty generator
its fix of the crossing arcs, and ``make formal-survivors`` the two decided proofs
(``runs/formal_survivors_1.rst``).

Every step passed, and the sign-off command gave SIGNOFF PASS in release mode at both levels
(``"release": true`` in each ``report.json``, nothing left unrun). The record check compared the
figures with ``runs/signoff.csv`` and passed at both levels; the figures equal those of the recorded
build exactly (top setup +61.7 ps, hold +7.9 ps, power 178.35 mW). Both final DEFs came out byte for
byte equal to those of the recorded build, and the GDS files differ only in their time stamps. The
run took 85 minutes::

   make signoff --release at d5b33c9769de
   PASS  layout-lane                151 s
   PASS  signoff-lane               587 s  SIGNOFF PASS upl_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  layout-top                 426 s
   PASS  signoff-top               2126 s  SIGNOFF PASS upl_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   PASS  ir-maps                      3 s
   PASS  views                       30 s
   PASS  picture-lane-routed          6 s
   PASS  picture-top-routed           9 s
   PASS  floorplan-check              2 s
   PASS  floorplan-check-top          3 s
   PASS  upf-check                    0 s
   PASS  power-down-sim              46 s
   PASS  power-down-netlist-sim       6 s
   PASS  lane-probes-sim              3 s
   PASS  reset-x-sim                  0 s
   PASS  scan-shift-sim               4 s
   PASS  scan-shift-sim-top          10 s
   PASS  flat-timing                 46 s
   PASS  clamp-check                  1 s
   PASS  clock-report                14 s
   PASS  formal-survivors          1420 s
   PASS  views-check-lef              1 s
   PASS  views-check-sdc              3 s
   PASS  views-check-upf              1 s
   PASS  views-check-liberty         77 s
   PASS  bump-sources-check           0 s
   PASS  floorplan-check-bad          0 s
   PASS  floorplan-check-top-bad      2 s
   PASS  upf-check-bad                0 s
   PASS  power-down-sim-bad          24 s
   PASS  power-down-netlist-sim-bad     4 s
   PASS  lane-probes-sim-bad          1 s
   PASS  reset-x-sim-bad              1 s
   PASS  scan-shift-sim-bad           3 s
   PASS  scan-shift-sim-top-bad      12 s
   PASS  flat-timing-bad             30 s
   PASS  clamp-check-bad              5 s
   PASS  clock-report-bad             2 s
   PASS  ir-maps-bad                  1 s
   PASS  views-check-lef-bad          1 s
   PASS  views-check-sdc-bad          1 s
   PASS  views-check-upf-bad          1 s
   PASS  views-check-liberty-bad     41 s
   PASS  bump-sources-check-bad       0 s
   0 of 44 steps failed

Figures of this run at the top: port skew of ``clk_core`` at SS 49.3 ps against 50 ps, static drop
VDDL 1.79%, VSS 1.27% and VDD 0.59% at its bumps, flat timing +41.9 ps setup (SS) and +10.1 ps hold
(FF), and the Liberty views within 6.6 ps of flat timing at every port. The lane's figures are those of
``make_signoff_3``. DRC ran on the default draw of windows here; ``runs/drc_seeds_1.rst`` has two more
at each level.
