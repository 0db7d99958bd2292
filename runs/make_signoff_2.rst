make_signoff_2
==============

``make signoff`` ran in a clean clone of commit ``24a34ca`` with an empty ``HOME``, the sign-off
command on eight cores. Since ``make_signoff_1`` the benches had gained the checks that the surviving
mutants called for, the top's figures had been recorded, and the top's views and scan shift targets
had been added. RTL, constraints and layout scripts were unchanged, and both layouts came out byte
for byte equal to those of ``make_signoff_1``. The run took 59 minutes, 35 of them in the top's
sign-off run.

Every step passed, and the sign-off command gave SIGNOFF PASS at both levels::

   make signoff at 24a34ca7682d
   PASS  layout-lane                 40 s
   PASS  signoff-lane               542 s  SIGNOFF PASS upl_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  layout-top                 134 s
   PASS  signoff-top               2104 s  SIGNOFF PASS upl_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   PASS  views                       25 s
   PASS  picture-lane-routed          9 s
   PASS  picture-top-routed          12 s
   PASS  floorplan-check              2 s
   PASS  floorplan-check-top          5 s
   PASS  upf-check                    0 s
   PASS  power-down-sim              47 s
   PASS  reset-x-sim                  1 s
   PASS  scan-shift-sim               3 s
   PASS  scan-shift-sim-top          10 s
   PASS  flat-timing                 63 s
   PASS  clamp-check                  1 s
   PASS  clock-report                22 s
   PASS  ir-maps                      4 s
   PASS  floorplan-check-bad          0 s
   PASS  floorplan-check-top-bad      2 s
   PASS  upf-check-bad                0 s
   PASS  power-down-sim-bad          19 s
   PASS  reset-x-sim-bad              1 s
   PASS  scan-shift-sim-bad           3 s
   PASS  scan-shift-sim-top-bad      11 s
   PASS  flat-timing-bad             37 s
   PASS  clamp-check-bad              6 s
   PASS  clock-report-bad             2 s
   PASS  ir-maps-bad                  1 s
   0 of 29 steps failed

The top's run, in modes ``func``, ``learner_off`` and ``shift``::

   PASS  equiv        6 of 6 items passed, 56 s
   PASS  crossings    13 of 13 items passed, 153 s
   PASS  electrical   19 of 19 items passed, 280 s
   PASS  slack        54 of 54 items passed, 291 s
   PASS  bench        16 of 16 items passed, 322 s
   PASS  coverage     3 of 3 items passed, 480 s
   PASS  lvs          7 of 7 items passed, 540 s
   PASS  ir           3 of 3 items passed, 668 s
   PASS  gatesim      24 of 24 items passed, 704 s
   PASS  mutants      2 of 2 items passed, 1501 s
   PASS  drc          3 of 3 items passed, 2096 s
           note: the deck ran on 289 of the die's 1443 windows; --seed draws others
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS upl_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

.. list-table::
   :header-rows: 1

   * - figure
     - lane
     - top
   * - setup slack, worst of every corner and mode
     - +39.8 ps
     - +81.5 ps
   * - hold slack
     - +11.5 ps
     - +10.1 ps
   * - clock skew at the registers, port skew
     - 15.6 ps, 10.8 ps
     - 57.5 ps, 35.4 ps
   * - flat timing, every corner and mode
     -
     - setup +27.8 ps (inside a lane, SS), hold +10.6 ps (FF)
   * - static IR drop (estimates, on the assumed SRAM power)
     - VDDL 0.48%, VSS 0.45%
     - VDD 0.54%, VDDL 1.11%, VSS 0.97%
   * - coverage, lines and branches
     - 100%, 100%
     - 99.6%, 99.3%
   * - mutants caught, all and control
     - 29 of 30, 20 of 20
     - 29 of 30, 19 of 20

The three survivors were the search's ``state == RUN`` stuck at 1 in the lane, and at the top the
clock of one correlator's clock gate inverted and the tracker's ``last_step`` condition stuck at 0.
The first and the last act only on registers that are loaded again before they are read, and the
inverted clock moves only a count that is read while it holds still, so by that reasoning no port
can show them. No formal proof was run.

DRC ran on a sample of windows (36 of 143 in the lane, 289 of 1,443 at the top), as the command does
by default, so the rest of each die was not checked by the deck. The SRAMs are black boxes in both
GDS files, because the kit ships no layout for them. The IR maps of this run are in
``doc/images/ir/``, written by ``scripts/ir_maps.py``.
