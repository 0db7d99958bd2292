Runs
====

Each row is a run that decided something. Its record is the file of the same name. RTL is named by the
first 12 hex digits of the SHA-256 of the lane's RTL files, concatenated in the order of
``designs/upl_lane.json``, where it was taken. Timing is at SS with OCV and uncertainty, before clock
tree synthesis (ideal clocks), so hold figures are before any repair. Area is cells and SRAMs.

.. list-table::
   :header-rows: 1
   :widths: 18 16 14 9 8 9 10 8 18

   * - run
     - RTL
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area
   * - ``lane_place_1``
     - first that elaborated, not hashed
     - global placement
     - +77.4
     - 0
     - -11.4
     - not run
     - not run
     - 6,901 um2, 54%
   * - ``lane_equivalence_1``
     - changed under the run
     - equivalence, no answer
     -
     -
     -
     -
     -
     -
   * - ``lane_scan_check_1``
     - not hashed
     - floorplan check, failed
     - +45.3
     - 0
     - -11.9
     - not run
     - not run
     - 54% of 12,922 um2
   * - ``lane_place_2``
     - ``ae2a95cd97cf``
     - global placement, equivalence, floorplan check
     - +88.2
     - 0
     - -11.9
     - 0
     - not run
     - 7,053 um2, 54%
   * - ``top_constraints_1``
     - top RTL, lanes as black boxes
     - synthesis, early constraint check
     - +111 (synthesis)
     - 0
     -
     -
     -
     - top's own cells
   * - ``top_place_1``
     - not hashed, before the per-lane clamp enable
     - global placement
     - -52.6
     - -247
     - -3.9
     - not run
     - not run
     - top cells 2,766 um2 before scan, 18% of the channels' rows
   * - ``top_place_2``
     - ``43de94f3ef72``, files of ``designs/upl_top.json``
     - global placement, early check with a copied configuration
     - +101.7
     - 0
     - -9.8
     - not run
     - not run
     - top cells and taps 3,264 um2, 21.0% of the channels' rows
   * - ``top_place_3``
     - as ``top_place_2``
     - global placement, top floorplan check
     - +130.1
     - 0
     - -4.4
     - not run
     - not run
     - north channel 11.88 um, die 1,109.4 x 122.8 um
   * - ``lane_route_1``
     - ``ae2a95cd97cf``
     - final layout and GDS, sign-off failed on clocks and electrical
     - +77.6 (SS, routed, after the tree)
     - 0
     - +11.9 (FF, routed)
     - 0
     - 0
     - cells 4,413 um2, 56%
   * - ``lane_route_2``
     - ``ae2a95cd97cf``
     - final layout and GDS, five sign-off groups passed
     - +27.8 (SS, routed, after the tree)
     - 0
     - +11.9 (FF, routed)
     - 0
     - 0
     - 27,866 cells, 4,402 um2, 56.2%
   * - ``top_route_1``
     - top RTL as ``top_place_2``, lane views from ``lane_route_2``
     - final layout and GDS, sign-off failed on slew
     - +58.4 (SS, routed, after the tree)
     - 0
     - +13.7 (FF, routed)
     - 0
     - 0
     - top cells 3,514.5 um2
   * - ``top_route_2``
     - as ``top_route_1``
     - final layout and GDS, five sign-off groups passed
     - +26.2 (SS, routed, after the tree)
     - 0
     - +10.1 (FF, routed)
     - 0
     - 0
     - top cells 3,743.3 um2
   * - ``lane_signoff_1``
     - as ``lane_route_2``
     - whole sign-off, SIGNOFF PASS
     - +39.8
     - 0
     - +11.5
     - 0
     - 0 router violations; DRC passed
     - 4,402 um2 of cells, 56.2%
   * - ``top_signoff_1``
     - as ``top_route_2``
     - whole sign-off, SIGNOFF FAIL (gatesim, structure, crossings, record)
     - +28.5
     - 0
     - +9.4
     - 0
     - 0 router violations; DRC passed
     - 3,743 um2 of the top's cells
   * - ``lane_signoff_2``
     - as ``lane_route_2``, benches with assertions held off until reset
     - whole sign-off, SIGNOFF PASS
     - +39.8
     - 0
     - +11.5
     - 0
     - 0 router violations; DRC passed
     - 4,402 um2 of cells, 56.2%
   * - ``top_route_3``
     - as ``top_route_1``; repair kept off the lanes' outputs, unloaded clock chains removed
     - final layout and GDS, clamp check and four sign-off groups passed
     - +81.5 (sign-off, worst corner and mode)
     - 0
     - +10.1 (sign-off)
     - 0
     - 0
     - 29,162 top cells, 3,883 um2
   * - ``make_signoff_1``
     - ``60379e6``, clean checkout
     - both levels to GDS, whole sign-off at each level, own checks
     - +39.8 lane, +81.5 top
     - 0
     - +11.5 lane, +10.1 top
     - 0
     - 0 router violations; DRC passed
     - lane PASS, top OPEN (record); 2 of 29 steps failed
   * - ``make_signoff_2``
     - ``24a34ca``, clean checkout
     - both levels to GDS, whole sign-off at each level, own checks
     - +39.8 lane, +81.5 top
     - 0
     - +11.5 lane, +10.1 top
     - 0
     - 0 router violations; DRC passed
     - SIGNOFF PASS at both levels; 0 of 29 steps failed
   * - ``lane_route_3``
     - ``272405be2588``, and ``ae2a95cd97cf`` for comparison
     - final layout, hold buffers by class, sign-off timing
     - +37.4 (sign-off)
     - 0
     - +11.9 (sign-off)
     -
     -
     - 25,272 cells, 4,239.8 um2
   * - ``top_place_4``
     - as ``top_place_2``, lane from the clean build of ``24a34ca``
     - per-lane regions, final layout by the flow, not adopted
     - +65.0 (SS, flow, final), -145.5 at global route
     - -3,843 at global route
     - +9.4 (FF, flow, final)
     -
     -
     - 24,731 top cells
   * - ``top_route_4``
     - as ``top_place_4``
     - final layout, repair buffers by class, sign-off timing
     - +94.2 (sign-off)
     - 0
     - +9.8 (sign-off)
     -
     -
     - 21,133 top cells, 3,217 um2
   * - ``top_route_5``
     - as ``top_route_3``
     - final layout, trunk balanced on extracted parasitics, sign-off timing
     - +81.5 (sign-off)
     - 0
     - +10.1 (sign-off)
     -
     -
     -
   * - ``rtl_gating_1``
     - lane ``272405be2588``, top ``870d38a8adae``
     - synthesis in a scratch folder
     - +4 lane, +9 top (synthesis)
     -
     -
     - not run
     - not run
     - lane 22,835 cells, 6,282.1 um2, top's own 14,786 cells, 2,265.9 um2
   * - ``mutants_2``
     - lane ``272405be2588``, top ``870d38a8adae``
     - mutants, lane draws 2 and 3 at 28 and 27 of 30, top draws 2 and 3 at 28 of 30 after the bench cases (21 and 27 before)
     -
     -
     -
     -
     -
     -
   * - ``top_route_6``
     - lane ``272405be2588``, top ``870d38a8adae``
     - routed top with the gated RTL, trees and taps balanced
     - +86.8 (sign-off)
     - 0
     - +8.2 (sign-off, FF)
     - 0
     - 0
     - top's own 21,833 cells, 3,370.8 um2
   * - ``drc_seeds_1``
     - lane ``272405be2588``
     - DRC of the final lane (``df74e52``) and the final top (``a77ab81``) with seeds 2 and 3
     -
     -
     -
     -
     - 0 in three draws at each level
     -
   * - ``make_signoff_3``
     - lane ``272405be2588``, top ``870d38a8adae``
     - ``make signoff`` from a clean checkout of ``df74e52``, SIGNOFF PASS at both levels, 0 of 34 steps failed
     - +49.8 lane, +86.8 top (sign-off)
     - 0
     - +12.2 lane, +8.2 top (sign-off, FF)
     - 0
     - 0
     - lane 13,260 um2 outline, die 134,420 um2
   * - ``ir_bumps_1``
     - lane ``272405be2588``, top ``870d38a8adae``
     - the top fed at its bumps; M8 and M9 at 1.9 um, each net every 8.7 um; routed again and recorded
     - +61.7 top (sign-off)
     - 0
     - +7.9 top (sign-off, FF)
     - 0
     - 0
     - die 134,420 um2; static drop VDDL 1.79%, VSS 1.27%, VDD 0.59%
   * - ``formal_survivors_1``
     - lane ``272405be2588``
     - the two undecided mutant proofs decided: both mutants equivalent
     -
     -
     -
     -
     -
     -
   * - ``make_signoff_4``
     - lane ``272405be2588``, top ``870d38a8adae``
     - ``make release`` from a clean checkout of ``d5b33c9`` (release 1.0), SIGNOFF PASS in release mode at both levels, 0 of 44 steps failed
     - +49.8 lane, +61.7 top (sign-off)
     - 0
     - +12.2 lane, +7.9 top (sign-off, FF)
     - 0
     - 0
     - lane 13,260 um2 outline, die 134,420 um2
   * - ``eco_1``
     - lane ``272405be2588``, top ``7be2a6163f8a`` (the patched RTL of release 1.1)
     - the ECO of release 1.1 on the routed 1.0 top, 35 cells added, recorded; SIGNOFF FAIL on crossings (listed since) with the goal on power-on lane clock edges open
     - +9.2 top (sign-off)
     - 0
     - +8.0 top (sign-off, FF)
     - 0
     - 0
     - die 134,420 um2; static drop VDDL 1.79%, VSS 1.27%, VDD 0.59%
   * - ``make_signoff_5``
     - lane ``272405be2588``, top ``870d38a8adae``, 1.1 ``7be2a6163f8a``
     - ``make release`` from a clean checkout of ``928c262``: SIGNOFF PASS at the lane and the 1.0 top, the ECO failing only its unmeasurable goal; 8 of 69 steps failed (the views of 1.1 and the checks that read them); the view steps run again at ``71a4356`` passed
     - +49.8 lane, +61.7 top, +9.2 ECO (sign-off)
     - 0
     - +12.2 lane, +7.9 top, +8.0 ECO (sign-off, FF)
     - 0
     - 0
     - lane 13,260 um2 outline, die 134,420 um2
   * - ``make_signoff_6``
     - lane ``272405be2588``, top ``870d38a8adae``, 1.1 ``7be2a6163f8a``
     - ``make release`` from a clean checkout of ``f75affa`` (release 1.1): SIGNOFF PASS at the lane and the 1.0 top, the ECO failing only its unmeasurable goal; 1 of 69 steps failed; all three layouts byte for byte
     - +49.8 lane, +61.7 top, +9.2 ECO (sign-off)
     - 0
     - +12.2 lane, +7.9 top, +8.0 ECO (sign-off, FF)
     - 0
     - 0
     - lane 13,260 um2 outline, die 134,420 um2
   * - ``drc_seeds_2``
     - lane ``272405be2588``, 1.1 ``7be2a6163f8a``
     - DRC of the final 1.1 top (the ECO, ``f75affa``) with seeds 2 and 3
     -
     -
     -
     -
     - 0 in three draws
     -
   * - ``eco_goal_1``
     - lane ``272405be2588``, top ``870d38a8adae``, 1.1 ``7be2a6163f8a``
     - the ECO's goal moved to ``bench_max_core_reset_clear_edges`` (measured at the top's ports; 0 on the patched RTL and both netlists, 3 on the 1.0 RTL); whole sign-off of the ECO with ``--record``: SIGNOFF PASS, not in release mode
     - +9.2 ECO (sign-off)
     - 0
     - +8.0 ECO (sign-off, FF)
     - 0
     - 0
     - die 134,420 um2
   * - ``make_signoff_7``
     - lane ``272405be2588``, top ``870d38a8adae``, 1.1 ``7be2a6163f8a``
     - ``make release`` from a clean checkout of ``8f5a93f`` (release 1.1): SIGNOFF PASS in release mode at the lane, the 1.0 top and the ECO; 70 of 70 steps passed; all three layouts byte for byte
     - +49.8 lane, +61.7 top, +9.2 ECO (sign-off)
     - 0
     - +12.2 lane, +7.9 top, +8.0 ECO (sign-off, FF)
     - 0
     - 0
     - lane 13,260 um2 outline, die 134,420 um2
   * - ``fold_2_0``
     - lane ``272405be2588``, top ``4738256bccd7``
     - release 2.0 RTL: release 1.1 written into ``rtl/``, the synchronized reset in the lane clock gates' enable, the host reset on the LANE_RST synchronizer; own checks with bad inputs patched back to 1.0 and 1.1
     -
     -
     -
     -
     -
     -
   * - ``spares_1``
     - lane ``272405be2588``, top ``4738256bccd7``
     - spare clusters at both levels: 30 in the lane, 32 at the top, every cell within 40 um of one; check, map and pictures
     -
     -
     -
     -
     - 0
     -
   * - ``margin_1``
     - lane ``272405be2588``, top ``4738256bccd7``
     - trials on the ``rst_core_n`` clamp paths, the top's clock taps, hold and setup margins, to the final layouts of 2.0
     - +75.5 lane, +79.5 top, +72.8 flat (sign-off and flat timing)
     - 0
     - +13.8 lane, +14.5 top, +14.9 flat
     - 0
     - 0
     - lane 13,260 um2 outline, die 134,420 um2
   * - ``mutants_3``
     - lane ``272405be2588``, top ``4738256bccd7``
     - three mutant draws at each level on the 2.0 RTL, all above both bars; one top bench check added for top seed 3 #108
     -
     -
     -
     -
     -
     -
   * - ``top_signoff_2``
     - lane ``272405be2588``, top ``4738256bccd7``
     - whole sign-off of both 2.0 levels with ``--record`` at ``3fed94b``: SIGNOFF PASS at the lane and the top, every goal met; layouts byte for byte those of a clean build
     - +75.5 lane, +79.5 top (sign-off)
     - 0
     - +13.8 lane, +14.5 top (sign-off, FF)
     - 0
     - 0
     - lane 13,260 um2 outline, die 134,420 um2
   * - ``make_signoff_8``
     - lane ``272405be2588``, top ``4738256bccd7``
     - ``make release`` from a clean checkout of ``3fed94b`` (release 2.0 layouts): lane SIGNOFF PASS in release mode; top every check but ``record``; every own check it reached passed; stopped before the bad inputs
     - +75.5 lane, +79.5 top (sign-off)
     - 0
     - +13.8 lane, +14.5 top (sign-off, FF)
     - 0
     - 0
     - lane 13,260 um2 outline, die 134,420 um2
   * - ``hclk_late_1``
     - lane ``272405be2588``, top ``4738256bccd7``
     - own check ``make hclk-late-sim`` (``hclk`` starting about 180 ns after ``rst_core_n`` rises), on the RTL and the final netlist of ``top_signoff_2``: 0 lane clock edges before power-up in 41 and 41 starts; the 1.1 RTL fails 12 of 21
     -
     -
     -
     -
     -
     -
   * - ``make_signoff_9``
     - lane ``272405be2588``, top ``4738256bccd7``
     - ``make release`` from a clean checkout of ``1ea6b94``: SIGNOFF PASS in release mode at the lane and the top, every own check and bad input passed (51 of 51 steps); release 2.0
     - +75.5 lane, +79.5 top (sign-off)
     - 0
     - +13.8 lane, +14.5 top (sign-off, FF)
     - 0
     - 0
     - lane 13,260 um2 outline, die 134,420 um2
   * - ``spare_eco_1``
     - lane ``272405be2588``, top ``4738256bccd7``
     - a metal-only change with two spare inverters on a copy of each routed level (``make spare-eco-trial``, ``make spare-eco-trial-top``): 0 router violations, no cell moved, 5 planned pins changed; sign-off command ``--only`` with 12 checks at the lane and 10 at the top, all passed, equivalence and frozen placement among them
     - +75.5 lane, +79.1 top (sign-off)
     - 0
     - +13.8 lane, +14.5 top (sign-off, FF)
     - 0
     - 0
     - lane 13,260 um2 outline, die 134,420 um2
   * - ``make_signoff_10``
     - lane ``272405be2588``, top ``4738256bccd7``
     - ``make release`` from a clean checkout of ``aadf288`` (the release commit with ``make hclk-late-sim`` added): SIGNOFF PASS in release mode at the lane and the top, 53 of 53 steps passed
     - +75.5 lane, +79.5 top (sign-off)
     - 0
     - +13.8 lane, +14.5 top (sign-off, FF)
     - 0
     - 0
     - lane 13,260 um2 outline, die 134,420 um2
   * - ``ir_bumps_2``
     - lane ``272405be2588``, top ``4738256bccd7``
     - candidate grids and bump maps ranked by the router's grid analysis (``make ir-rank``) on the 2.0
       top; lanes' M7 at 2.7 um a net and M8 from VSS at the south edge adopted; a trial without the M8
       order failed the sign-off command's ``ir`` check on VSS (2.25%); with it, VDDL 1.16%, VSS 0.88%,
       VDD 0.63% (sign-off, a trial layout)
     - +70.5 top (sign-off, that trial)
     - 0
     - +6.4 top (sign-off, that trial)
     - 0
     - 0
     - die 134,420 um2
   * - ``top_skew_1``
     - lane ``272405be2588``, top ``4738256bccd7``
     - the top's register skew: tree estimates from the extraction rules, tap buffers sized and up to
       twelve a tap, threshold-voltage swaps after routing, port budgets' reference chosen on the global
       routes; the project's clock report at SS from 70.6 to 24.5 ps (the adopted layout)
     - +107.9 top (sign-off)
     - 0
     - +13.8 top (sign-off, FF)
     - 0
     - 0
     - die 134,420 um2
   * - ``top_signoff_3``
     - lane ``272405be2588``, top ``4738256bccd7``
     - whole sign-off run of the 2.1 top at ``7af4240`` with ``--record``: SIGNOFF PASS, 29 checks, every
       goal met, IR at most 1.70% among them (VDDL 1.16%, VSS 0.97%, VDD 0.64%)
     - +107.9 top (sign-off)
     - 0
     - +13.8 top (sign-off, FF)
     - 0
     - 0
     - die 134,420 um2
   * - ``make_signoff_11``
     - lane ``272405be2588``, top ``4738256bccd7``
     - ``make release`` from a clean checkout of ``ebb8de9`` (release 2.1's candidate): SIGNOFF PASS in
       release mode at the lane and the top; 52 of 53 steps passed, ``views-check-liberty`` failed (the
       top's TT and FF views 16.1 and 22.8 ps optimistic for ``rst_core_n``), so 2.1 is not signed off
     - +75.5 lane, +107.9 top (sign-off)
     - 0
     - +13.8 lane, +13.8 top (sign-off, FF)
     - 0
     - 0
     - lane 13,260 um2 outline, die 134,420 um2
   * - ``mutants_4``
     - lane ``4258cf66235c``, top ``01bb2ea24e02``
     - default mutant draws of the 2.2 RTL: lane 29 of 30 and 18 of 20 after two bench cases (28 and 17
       before), top 28 of 30 and 18 of 20 unchanged; lane #98 proved equivalent
     -
     -
     -
     -
     -
     -
   * - ``views_liberty_1``
     - lane ``272405be2588``, top ``4738256bccd7``
     - the top's Liberty views, written with each lane pin's own clock insertion for bounds that leave
       the latency out, on the layouts of ``e908d4e``: ``views-check-liberty`` passed at every corner,
       ``rst_core_n`` 3.79 ps optimistic at TT (16.1 in ``make_signoff_11``)
     -
     -
     -
     -
     -
     -
   * - ``lane_signoff_3``
     - lane ``4258cf66235c``
     - whole sign-off run of the 2.2 lane with ``--record``, power over the search window: SIGNOFF PASS,
       28 checks; IR on VDDL 0.43% at 24.0 mW
     - +63.5 lane (sign-off)
     - 0
     - +16.1 lane (sign-off, FF)
     - 0
     - 0
     - lane 13,420 um2 outline
   * - ``top_signoff_4``
     - lane ``4258cf66235c``, top ``01bb2ea24e02``
     - whole sign-off run of the 2.2 top at ``2faecbd`` with ``--record``, power over the search window:
       SIGNOFF PASS, 29 checks, every goal met (VDDL 1.25%, VSS 1.06%, VDD 0.49%); flat timing passes
       after the routed repair's allowance on the pattern-block outputs (the first layout: +9.2 ps)
     - +32.5 top (sign-off), +52.5 flat
     - 0
     - +10.2 top (sign-off, FF), +11.5 flat
     - 0
     - 0
     - die 135,862 um2
   * - ``make_signoff_12``
     - lane ``4258cf66235c``, top ``01bb2ea24e02``
     - ``make release`` from a clean checkout of ``5aaa8b5`` (release 2.2's first candidate): SIGNOFF
       PASS in release mode at the lane and the top on the same layouts; 40 of 53 steps passed, the
       hand-off views (insertion tables in the hand-off), the bump map (off the wider die's grid), one
       bad input of ``ir-maps-bad`` and the tracker's survivor proof failed, so 2.2 was not signed off
     - +63.5 lane, +32.5 top (sign-off)
     - 0
     - +16.1 lane, +10.2 top (sign-off, FF)
     - 0
     - 0
     - lane 13,420 um2 outline, die 135,862 um2
   * - ``make_signoff_13``
     - lane ``4258cf66235c``, top ``01bb2ea24e02``
     - ``make release`` from a clean checkout of ``29efb55``, release 2.2: SIGNOFF PASS in release mode
       at the lane and the top on the same layouts byte for byte, and all 53 steps passed, so release
       2.2 is signed off
     - +63.5 lane, +32.5 top (sign-off), +52.5 flat
     - 0
     - +16.1 lane, +10.2 top (sign-off, FF), +11.5 flat
     - 0
     - 0
     - lane 13,420 um2 outline, die 135,862 um2
   * - ``lane_signoff_4``
     - lane ``e7bca40fee29``
     - whole sign-off run of the 2.3 lane (tie walk, weighing) with ``--record``, after a first run at
       53% utilization failed ``die_area_um2`` (13,991 um2 against 13,720): SIGNOFF PASS, 28 checks,
       IR on VDDL 0.47% at 24.3 mW; mutants 26 of 30, 16 of 20
     - +63.4 lane (sign-off)
     - 0
     - +16.0 lane (sign-off, FF)
     - 0
     - 0
     - lane 13,534 um2 outline
   * - ``top_signoff_5``
     - lane ``e7bca40fee29``, top ``f34ec28912df``
     - whole sign-off run of the first 2.3 top with ``--record``: SIGNOFF FAIL on the setup goal, +24.3
       ps on ``rst_core_n`` to ``pb_lock[0]`` through two hold buffers on a clamp enable; a second
       layout without them failed flat timing's hold bar at ``scan_out[4]`` (+1.5 ps, SS), and its run
       was stopped
     - +24.3 top (sign-off)
     - 0
     - +11.3 top (sign-off, FF)
     - 0
     - 0
     - die 136,886 um2
   * - ``top_signoff_6``
     - lane ``e7bca40fee29``, top ``f34ec28912df``
     - whole sign-off run of the third 2.3 top at ``830b20b`` with ``--record``: SIGNOFF PASS, 29
       checks, every goal met (VDDL 1.20%, VSS 1.08%, VDD 0.53%); flat timing passes every corner and
       mode
     - +74.2 top (sign-off), +56.2 flat
     - 0
     - +10.8 top (sign-off, FF), +13.1 flat
     - 0
     - 0
     - die 136,886 um2
   * - ``make_signoff_14``
     - lane ``e7bca40fee29``, top ``f34ec28912df``
     - ``make release`` from a clean checkout of ``e8ce521``, release 2.3: SIGNOFF PASS in release mode
       at the lane and the top on the same layouts byte for byte, and all 53 steps passed, so release
       2.3 is signed off
     - +63.4 lane, +74.2 top (sign-off), +56.2 flat
     - 0
     - +16.0 lane, +10.8 top (sign-off, FF), +13.1 flat
     - 0
     - 0
     - lane 13,534 um2 outline, die 136,886 um2
   * - ``mutants_5``
     - lane ``e7bca40fee29``
     - three lane bench cases for the survivors of the 2.3 draw: a weighing block that starts inside a
       word (#3), a weighing that ends on bit 30 of its last word (#20), a walk that accepts after W - 2
       (#15); lane draw 29 of 30 and 16 of 20 (26 and 16 before)
     -
     -
     -
     -
     -
     -
   * - ``lane_signoff_5``
     - lane ``e7bca40fee29``
     - whole sign-off run of the 2.3 lane with the bench of ``4741e78`` and ``--record``: SIGNOFF PASS,
       28 checks, recorded figures unchanged, final DEF that of ``lane_signoff_4``; coverage 100% and
       99.7%, mutants 29 of 30, 16 of 20
     - +63.4 lane (sign-off)
     - 0
     - +16.0 lane (sign-off, FF)
     - 0
     - 0
     - lane 13,534 um2 outline
   * - ``make_signoff_15``
     - lane ``e7bca40fee29``, top ``f34ec28912df``
     - ``make release`` from a clean checkout of ``57f6a59``, release 2.3 with the lane bench's three
       cases for the draw's survivors: SIGNOFF PASS in release mode at the lane and the top on the
       layouts of ``make_signoff_14`` byte for byte, and all 53 steps passed
     - +63.4 lane, +74.2 top (sign-off), +56.2 flat
     - 0
     - +16.0 lane, +10.8 top (sign-off, FF), +13.1 flat
     - 0
     - 0
     - lane 13,534 um2 outline, die 136,886 um2
   * - ``lane_signoff_6``
     - lane ``e7bca40fee29``
     - the 2.3 RTL placed at the required 53% utilization (``90f5d14``), laid out once, and the whole
       sign-off run of it with ``--record``: SIGNOFF PASS, 28 checks, every goal met (outline 13,991 um2
       against at most 14,290); the floorplan check fails on the 55% lane of ``8798bd9`` and passes
       here (placed 54.7%)
     - +51.7 lane (sign-off)
     - 0
     - +16.2 lane (sign-off, FF)
     - 0
     - 0
     - lane 13,991 um2 outline
   * - ``top_signoff_7``
     - lane ``e7bca40fee29``, top ``f34ec28912df``
     - the 2.4 top around the 53% lane at ``0d1ba0a``, with the scan enable nets' slew repaired on the
       routed top after a timing-group run failed ``electrical`` on 14 scan enable pins, and the whole
       sign-off run with ``--record``: SIGNOFF PASS, 29 checks, every goal met (VDDL 1.24%, VSS 1.00%,
       VDD 0.51%, port skew 30.1 ps); flat timing passes every corner and mode
     - +71.3 top (sign-off), +32.8 flat
     - 0
     - +11.8 top (sign-off, FF), +13.0 flat
     - 0
     - 0
     - die 141,275 um2
