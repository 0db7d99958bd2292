top_signoff_7
=============

The top of release 2.4, laid out around the lane of ``lane_signoff_6`` (53% utilization), and the
whole sign-off command with ``--record`` on it at ``0d1ba0a`` (``make signoff-top
SIGNOFF_FLAGS=--record``), eight cores, 60 minutes.

The wider lane makes the die 1,130.112 x 125.01 um (141,277 um2 against at most 153,900), with
channels of 10.422 um between the lanes and at the east edge, 10.368 um at the west edge, 11.88 um
north and 5.13 um south, and a clock trunk of 489.9 um. The bump map was written again from this
floorplan (``scripts/bump_map.py write --north-vdd-every 1``): a 23rd column, 12 VDD, 22 VDDL and 35
VSS sites. The RTL (top ``f34ec28912df``) and the flow were those of 2.3.

The first layout (``7f5f6c3``) reached the GDS in 7 minutes 44 seconds with setup +34.7 ps at SS and
hold +11.1 ps at FF in the flow's own reports and no router violation. A run of the sign-off
command's timing group on it (``--only timing``, 13 minutes) passed every slack item (setup +75.9 ps,
hold +11.8 ps, port skew 30.1 ps) and failed the electrical check::

    FAIL  electrical   16 of 19 items passed, 276 s
            fail slew/func/SS: 14 pins over; worst load_slew11163/A 0.368 ns (at most 0.32), load_slew11245/A 0.3477 ns (at most 0.32)
            fail slew/learner_off/SS: 14 pins over; worst load_slew11163/A 0.368 ns (at most 0.32), load_slew11245/A 0.3477 ns (at most 0.32)
            fail slew/shift/SS: 14 pins over; worst load_slew11163/A 0.368 ns (at most 0.32), load_slew11245/A 0.3477 ns (at most 0.32)

All 14 pins lie on the scan enable tree: one net of eight loads driven by a BUFx2 that the timing
repair had put in, and chains of BUFx2 slew buffers that the route stage's ``repair_scan_slew`` had
placed on the global routes. In a session of the flow with ``scan_en`` and ``test_mode`` free the
same pins read 269 to 350 ps, 2 to 18% under what sign-off read. The routed repair never saw these
nets, because case analysis holds ``scan_en`` constant in every mode. The route stage now runs the
routed repair once more with both free, to the same 200 ps working limit and with no hold repair
(``fea4cbd``, ``0d1ba0a``). A trial on a copy of the routed database took one round (61 buffers, 34
cells resized) and left no pin over 200 ps and no router violation. In the flow the route stage ran
again from the clock tree, its new repair kept one round of 61 buffers and 32 resized cells, and the
sign-off command's ``electrical`` and ``slack`` checks then passed (``--only electrical,slack``, 4 minutes; setup +71.3 ps, hold +11.8 ps).

The whole run gave SIGNOFF PASS::

    PASS  ir           3 of 3 items passed, 1153 s
    PASS  mutants      2 of 2 items passed, 2548 s
    PASS  drc          3 of 3 items passed, 3593 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        10 of 10 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       20 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS upl_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - 2.3 (``top_signoff_6``)
     - 2.4
   * - setup at SS, hold at FF (sign-off)
     - +74.2 ps, +10.8 ps
     - +71.3 ps, +11.8 ps
   * - ``clk_core`` port skew, ``clock_skew_ns``
     - 39.2 ps, 51.4 ps
     - 30.1 ps, 53.2 ps
   * - power (TT) with the lanes, over the search window
     - 199.4 mW
     - 200.0 mW
   * - IR drop: VDDL, VSS, VDD (estimates)
     - 1.20%, 1.08%, 0.53%
     - 1.24%, 1.00%, 0.51%
   * - VDDL, lane plus top
     - 1.67%
     - 1.70% (within 2.4%)
   * - coverage, lines and branches
     - 98.0%, 95.6%
     - 98.0%, 95.6%
   * - mutants, all and control
     - 28 of 30, 19 of 20
     - 28 of 30, 19 of 20
   * - die (goal ``die_area_um2``)
     - 136,886 um2 (1,109.4 x 123.4 um)
     - 141,275 um2 (1,130.1 x 125.0 um), at most 153,900

The survivors are those of 2.2 and 2.3 (#4 the counter carry, #19 a settings clock gate's enable,
#105 a status crossing's take). Final DEF ``81ea1603ecca``.

On the same layout ``make flat-timing`` gave SS setup +32.8 ps (at ``scan_out[6]``) and hold +16.8 ps,
FF hold +13.0 ps, every mode passing; setup is 2.8 ps over its +30 ps aim, against +56.2 ps on 2.3.
The project's clock report gave a ``clk_core`` register skew at SS of 28.8 ps at the top and 18.7 ps
in the lane, SLVT 9.7% of the top's 24,656 cells and 3.7% of the lane's 30,065. The spare check found
32 clusters, 1.59% of the top's other cells, and the floorplan, clamp and bump-source checks passed.
``make ir-maps`` drew the maps of both runs into ``doc/images/ir``; the south channel's VDD drop is
1.04 mV (0.15%).
