make_signoff_3
==============

``make signoff`` ran in a clean clone of commit ``df74e52`` with an empty ``HOME``, the sign-off
command on eight cores. Since ``make_signoff_2`` the RTL had gained clock gating throughout
(``dbdfc0e``), the benches their new cases, the lane its scan order after the tree and its SRAM
clock buffers on the channel straps, and the top its gated trees, balanced taps and slew repair
(``runs/rtl_gating_1.rst``, ``runs/lane_route_3.rst``, ``runs/top_route_4.rst`` to
``runs/top_route_6.rst``). Both final DEFs came out byte for byte equal to those of the main build
that the figures of ``runs/signoff.csv`` were recorded from; the GDS files differ only in their
cells' time stamps.

Every step passed, and the sign-off command gave SIGNOFF PASS at both levels::

   make signoff at df74e5289939
   PASS  layout-lane                223 s
   PASS  signoff-lane               830 s  SIGNOFF PASS upl_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  layout-top                 236 s
   PASS  signoff-top               2483 s  SIGNOFF PASS upl_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   PASS  views                       22 s
   PASS  picture-lane-routed          6 s
   PASS  picture-top-routed          10 s
   PASS  floorplan-check              2 s
   PASS  floorplan-check-top          4 s
   PASS  upf-check                    0 s
   PASS  power-down-sim              51 s
   PASS  power-down-netlist-sim       6 s
   PASS  lane-probes-sim              4 s
   PASS  reset-x-sim                  1 s
   PASS  scan-shift-sim               3 s
   PASS  scan-shift-sim-top          10 s
   PASS  flat-timing                 54 s
   PASS  clamp-check                  1 s
   PASS  clock-report                20 s
   PASS  ir-maps                      5 s
   PASS  formal-survivors           386 s
   PASS  floorplan-check-bad          0 s
   PASS  floorplan-check-top-bad      2 s
   PASS  upf-check-bad                0 s
   PASS  power-down-sim-bad          25 s
   PASS  power-down-netlist-sim-bad     7 s
   PASS  lane-probes-sim-bad          0 s
   PASS  reset-x-sim-bad              1 s
   PASS  scan-shift-sim-bad           4 s
   PASS  scan-shift-sim-top-bad      12 s
   PASS  flat-timing-bad             33 s
   PASS  clamp-check-bad              6 s
   PASS  clock-report-bad             2 s
   PASS  ir-maps-bad                  1 s
   0 of 34 steps failed

The top's run, in modes ``func``, ``learner_off`` and ``shift``::

   PASS  crossings    13 of 13 items passed, 72 s
   PASS  electrical   19 of 19 items passed, 358 s
   PASS  slack        54 of 54 items passed, 359 s
   PASS  coverage     3 of 3 items passed, 553 s
   PASS  clocks       24 of 24 items passed, 681 s
   PASS  ir           3 of 3 items passed, 1002 s
   PASS  mutants      2 of 2 items passed, 1724 s
   PASS  drc          3 of 3 items passed, 2473 s
           note: the deck ran on 286 of the die's 1430 windows; --seed draws others
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS upl_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

.. list-table::
   :header-rows: 1

   * - figure
     - ``make_signoff_2`` (``24a34ca``)
     - ``make_signoff_3`` (``df74e52``)
   * - lane setup / hold, sign-off
     - +39.8 / +11.5 ps
     - +49.8 / +12.2 ps
   * - lane clock skew / port skew
     - 15.6 / 10.8 ps
     - 30.5 / 23.4 ps
   * - top setup / hold, sign-off
     - +81.5 / +10.1 ps
     - +86.8 / +8.2 ps
   * - top clock skew / port skew
     - 57.5 / 35.4 ps
     - 65.8 / 38.2 ps
   * - flat timing setup (SS) / hold (FF)
     - +27.8 / +10.6 ps
     - +7.5 ps at ``pb_err[7]`` / +6.5 ps
   * - lane cells after synthesis / routed
     - 24,718 / 27,866
     - 22,831 / 25,306
   * - top's own cells after synthesis / routed
     - 16,670 / 29,162
     - 14,764 / 21,833
   * - outline, lane / die
     - 13,448 / 136,287 um2
     - 13,260 / 134,420 um2 (goals 13,720 / 148,500)
   * - IR drop, lane VDDL / top VDDL / top VDD
     - 0.48 / 1.11 / 0.54%
     - 0.36 / 1.09 / 0.74%
   * - power at the workload, lane / top in all
     - 23.7 / 197.3 mW
     - 21.8 / 178.3 mW
   * - coverage lines / branches, lane and top
     - 100 / 100%, 99.6 / 99.3%
     - 100 / 99.7%, 99.6 / 98.8%
   * - mutants, default draw, lane and top
     - 29 of 30 and 20 of 20, 29 of 30 and 19 of 20
     - 29 of 30 and 19 of 20, 28 of 30 and 19 of 20

The top's hold at FF (+8.2 ps) is the smallest margin of both runs, and the flat timing's setup at
SS (+7.5 ps) sits on the pattern-block outputs, which the clamp enables and the lanes' outputs reach
through the clamps. The top's DRC ran on 286 of its 1,430 windows, the default draw only; the lane's
was also run with two more seeds (``runs/drc_seeds_1.rst``). The IR figures are estimates, because
they rest on the assumed SRAM power. The run took 74 minutes, 41 of them in the top's sign-off run.
