make_signoff_5
==============

``make release`` ran in a clean clone of commit ``928c262`` with an empty ``HOME``, the sign-off command
on eight cores, after the ECO of release 1.1 had been added (``runs/eco_1.rst``). It built the lane,
the 1.0 top and the ECO from the committed files, and ran the sign-off command in release mode at
the lane, the top and the ECO, and every own check with its bad input. The mutant proofs ran beside
the other steps. The run took 2 hours 6 minutes, and 8 of 69 steps failed::

   make signoff --release at 928c262fbc4d
   PASS  layout-lane                163 s
   PASS  signoff-lane               677 s  SIGNOFF PASS upl_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  layout-top                 430 s
   PASS  signoff-top               2302 s  SIGNOFF PASS upl_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   PASS  layout-eco                  55 s
   FAIL  signoff-eco               2603 s  SIGNOFF FAIL upl_top_eco (not signed off): 30 passed; failed: goals; not applicable: antenna, rebuilt, faults
   PASS  ir-maps                      5 s
   PASS  ir-maps-eco                  3 s
   FAIL  views                       47 s
   ...
   PASS  lane-probes-sim-eco        282 s
   PASS  flat-timing-eco             66 s
   FAIL  views-check-lef-eco          0 s
   FAIL  views-check-sdc-eco          0 s
   PASS  views-check-upf-eco          0 s
   FAIL  views-check-liberty-eco    101 s
   ...
   PASS  lane-probes-sim-eco-bad    203 s
   FAIL  views-check-lef-eco-bad      0 s
   FAIL  views-check-sdc-eco-bad      0 s
   PASS  views-check-upf-eco-bad      1 s
   FAIL  views-check-liberty-eco-bad    49 s
   PASS  formal-survivors          1652 s  (beside the steps above)
   8 of 69 steps failed

The other 53 steps passed, among them every check of the 1.0 top and of the lane with its bad input.

- ``signoff-eco``: every check passed but ``goals``, whose item ``bench_max_power_on_lane_edges`` the
  sign-off bench cannot measure (the 'tool:' row of ``signoff/pending``). Outside release mode that item
  counts as open, as the recorded run showed; in release mode nothing may be open. The record check
  compared the ECO's figures with ``runs/signoff.csv`` and passed.
- ``views`` stopped in ``flow/top_views.tcl`` on the 1.1 top: a bounded path from ``rst_core_n`` now
  ends at the ``pb_*`` output ports through the clamps, and the script asked for a register there.
  The views of the lane and of the 1.0 top had been written. The five view checks of the ECO that
  failed had no views to read.

The script was corrected in ``60f1fb1`` (such a path is a combinational arc, not a setup arc), which
changes nothing that an earlier step reads. In the same clone, moved to ``60f1fb1``, the view steps ran
again with ``make signoff --release`` limited to them: ``views`` and the four view checks of each top
with their bad inputs. 15 of 17 passed, and the views of the lane and of the 1.0 top came out equal to
those of release 1.0 apart from their time stamps. ``views-check-liberty-eco`` and its bad input failed
at the 24 pattern-block outputs: flat timing named the output's clock at the end of the ``rst_core_n``
paths through the clamps and the view's session named none, so the comparison found no pair, although
the two slacks differed by 0.7 ps. ``71a4356`` names no clock at the end of a path from an unclocked
input in both sessions. At ``71a4356`` the 17 view steps ran again in the same clone, and all 17 passed
(``views-check-liberty-eco``: every relation, the 24 new ones among them, within 6.5 ps at SS, TT and
FF).

Both tops rebuilt byte for byte: the final DEF of the 1.0 top equals that of release 1.0
(SHA-256 ``122806594add...``), and that of the ECO equals the one of its recorded run
(``2444e44f4313...``). Figures of this run:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - 1.0 top
     - 1.1 top (ECO)
   * - setup, hold (sign-off)
     - +61.7 ps, +7.9 ps
     - +9.2 ps, +8.0 ps
   * - ``clk_core`` port skew at SS
     - 49.3 ps
     - 49.4 ps
   * - flat timing, setup SS and hold FF
     - +41.9 ps, +10.1 ps
     - +22.2 ps, +10.1 ps
   * - static IR drop VDDL, VSS, VDD
     - 1.79%, 1.27%, 0.59%
     - 1.79%, 1.27%, 0.59%
   * - power, mutants (all, control)
     - 178.35 mW, 28 of 30, 19 of 20
     - 178.36 mW, 28 of 30, 19 of 20
   * - lane clock edges before power-up, 201 starts
     - up to 24 in all, every start fails
     - 0, RTL and netlist

Not run: a whole ``make release`` at ``71a4356``, which would take about two hours more; DRC on other
seeds than the default draw.
