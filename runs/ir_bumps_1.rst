ir_bumps_1
==========

The sign-off command feeds a supply net over all of its block pins unless ``power.sources`` names the
feed points. The top's pins are its M9 straps, so until now every strap was fed along its whole
length, and the static drop of ``runs/make_signoff_3.rst`` (VDDL 1.09%, VSS 0.81%, VDD 0.74%) left out
the current's way from the bumps to the straps. The bumps stand on a 50 um grid (Aspidiske-UPL
specification, Floorplan), so the top is now fed only under them. ``scripts/bump_sources.py`` writes
the feed points from the top's DEF into ``signoff/upl_top.toml``, and ``make bump-sources-check`` fails
when they differ from the layout's, as it did on a copy with one point moved by 1 um.

Each run below is ``signoff run signoff/upl_top.toml --only ir`` with its own ``--out``, on the routed
top of the given grid, at the workload's power (174 mW on VDDL, 4 mW on VDD). Bumps alternate power and
ground along each row and from row to row. The "strict" rule gives VDDL only to bumps whose whole pad
lies over a lane, the "centre" rule to bumps whose centre does, and the ratio is that of VDDL to VSS
bumps in the two lane rows.

.. list-table::
   :header-rows: 1
   :widths: 18 22 22 14 8 8 8

   * - run
     - M8 and M9 straps
     - pads, rule, ratio
     - bumps VDD, VDDL, VSS
     - VDD
     - VDDL
     - VSS
   * - ``make_signoff_3``
     - 1.6 um, each net every 12 um
     - every strap fed along its length
     -
     - 0.74%
     - 1.09%
     - 0.81%
   * - ``so_top_ir1``
     - 1.6 um, every 12 um
     - 16 um, strict, alternate
     - 11, 18, 37
     - 0.88%
     - 3.10%
     - 2.32%
   * - ``so_top_ir2``
     - 1.9 um, every 8.7 um
     - 16 um, strict, alternate
     - 11, 18, 37
     - 0.61%
     - 2.07%
     - 1.40%
   * - ``so_ir_c21``
     - 1.9 um, every 8.7 um
     - 16 um, centre, 2 to 1
     - 11, 28, 27
     - 0.61%
     - 1.85%
     - 1.94%
   * - ``so_ir_c32``
     - 1.9 um, every 8.7 um
     - 16 um, centre, 3 to 2
     - 11, 24, 31
     - 0.61%
     - 1.95%
     - 1.92%
   * - ``so_ir_c21p25``
     - 1.9 um, every 8.7 um
     - 25 um, centre, 2 to 1
     - 11, 28, 27
     - 0.59%
     - 1.63%
     - 1.90%
   * - ``so_ir_c32p25``
     - 1.9 um, every 8.7 um
     - 25 um, centre, 3 to 2
     - 11, 24, 31
     - 0.59%
     - 1.74%
     - 1.89%
   * - ``so_ir_lanep25``
     - 1.9 um, every 8.7 um
     - 25 um, centre, alternate within each lane
     - 11, 20, 35
     - 0.59%
     - 1.80%
     - 1.29%
   * - ``so_ir_cp25`` (adopted)
     - 1.9 um, every 8.7 um
     - 25 um, centre, alternate
     - 11, 20, 35
     - 0.59%
     - 1.79%
     - 1.27%

Fed at its bumps, the first grid dropped 3.10% on VDDL against the top's limit of 1.8%, the worst at a
lane's node. The current spreads sideways on M8 and M9 from bumps that stand, for each rail, 100 um
apart in a row. Those straps were 1.6 um wide with each net every 12 um. The router's own drop analysis
on the grid alone, with the lanes as the only loads, was used to compare grids before a layout run: M8
and M9 denser than 1.0 um apart break the deck's spacing for long edges (M8.S.8 and its M9 twin), and
straps of 1.9 um at 1.0 um spacing took VDDL from 2.77% to 1.50% there. Moving the VSS straps of M8 away
from VDD was not possible, because VDD would then need stacked vias through 1.0 um gaps. Denser M7
straps over the lanes gave 9% less drop in that analysis and were not tried, because M7 carries the
top's signals over the lanes. The analysis read 1.4 to 1.6 times lower than the sign-off command on the
same grid and bumps, so it served only to rank grids.

With the grid at 1.9 um and 8.7 um (``flow/top_pdn.tcl``), the top was laid out again. Only M8 and M9
changed in intent, but placement, the tree and routing came out differently: final timing at SS went
from +46.8 to +36.1 ps, hold at SS from +10.3 to +13.1 ps and at FF from +9.4 to +10.1 ps, with no
routing violation, and the lanes' clock pins within 3.6 ps of one another (332.5 to 336.1 ps).

More VDDL bumps lower the VDDL drop and raise the VSS drop by about as much, because the lanes draw both
rails' current. Pads of 25 um, half the pitch, join about three straps of their net in place of two.
The adopted plan is the plain alternation with the centre rule and 25 um pads: VDDL 1.79%, VSS 1.27%
and VDD 0.59%, within the limit of 1.8% by 0.01 point on VDDL. That margin is thin. The figure rests on
the assumed SRAM power, on the assumed pads and on the bump grid being centred on the die, so it is an
estimate. Together with the lane's own 0.36% it is 2.15% against the 2.4% that the requirement leaves
at the workload's power.
