make_signoff_12
===============

``make release`` from a clean checkout of ``5aaa8b5``, the first candidate commit of release 2.2,
with eight threads a step and an empty home folder. The sign-off command gave SIGNOFF PASS in release
mode at the lane (29 checks) and the top (30 checks, ``record`` among them), on the layouts of the
working build's runs ``lane_signoff_3`` and ``top_signoff_4`` byte for byte (lane ``2f3856004597``,
top ``ac626687a561``). Thirteen of the 53 steps failed, all of them the project's own checks, so the
candidate was not signed off::

    PASS  signoff-lane               716 s  SIGNOFF PASS upl_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  signoff-top               2381 s  SIGNOFF PASS upl_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    FAIL  views                        7 s
    FAIL  views-check-lef              0 s
    FAIL  views-check-sdc              0 s
    FAIL  views-check-upf              0 s
    FAIL  views-check-liberty         94 s
    FAIL  bump-sources-check           1 s
    FAIL  ir-maps-bad                  1 s
    FAIL  views-check-lef-bad          0 s
    FAIL  views-check-sdc-bad          0 s
    FAIL  views-check-upf-bad          0 s
    FAIL  views-check-liberty-bad     41 s
    FAIL  bump-sources-check-bad       1 s
    FAIL  formal-survivors           792 s  (beside the steps above)
    13 of 53 steps failed

Causes and fixes
----------------

- ``views`` copied the lanes' clock-insertion tables, which the top's view session now reads, into
  the hand-off folder, and the manifest knows no step for them
  (``views: no step is known for upl_lane_ff.insertion``). The eight view checks and their bad inputs
  failed because the views were missing. The tables stay in the build (``9db584f``).
- ``bump-sources-check`` found every site off the 50 um grid, which is centred on the die: the 2.2
  lane is 0.9 um wider and the die 6.9 um wider. The bump map was written again from the 2.2
  floorplan, with its table in the specification and the feed points in the sign-off configuration
  (``9db584f``). The top laid out again with it gave the same final DEF.
- ``ir-maps-bad``: the copy meant to be cut inside a line was the CSV's first 100,000 bytes, which on
  the 2.2 lane's results ended at a line break, so the check reported the other fault (``f823915``).
- ``formal-survivors``: the proof ``tracker_last_step`` left the new ``verify`` input of the tracker
  copies unconnected and did not hold ``block_tolerance`` equal, so its induction failed
  (``75ebf3f``).

Flat timing passed at every corner and mode (SS setup +52.5 ps, FF hold +11.5 ps), as did the clock
report, the scan, reset, power-down, lane-probe, short-pulse and late-``hclk`` simulations and their
bad inputs.
