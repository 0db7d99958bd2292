top_place_2
===========

This run took the committed top RTL, in which the power control registers the clamp enable once for
each lane (``u_power.lane_clamp[k]``), and the lane as placed after its own latest run, through
synthesis, floorplan, power grid, scan and global placement, and then through the early sign-off
check.

The lane's abstract and its timing views came from the placed lane, one corner a session, from its
func SDC without ``set_driving_cell``. The lane has no clock tree yet, so its clock-to-output arcs
(about 56 ps at SS) and its clock pin load leave out the tree, and the top's figures that rest on
them are estimates.

The lane's abstract is now 127.062 x 105.84 um, which makes the die 1,109.4 x 123.1 um (9.0 to 1),
with channels of 10.37 um at the west edge, 10.31 um between the lanes and at the east edge, 12.15 um
in the north and 5.13 um in the south. Synthesis gave 16,680 cells, of which 16,672 are the top's
own, against the planned 14,000 and the ceiling of 28,000. 4,448 of them are registers and 640 are
clamps. The top's cells and taps take 3,264 um2 after placement, 21.0% of the rows in the north and
south channels.

The clamp enable no longer crosses the strip. The worst clk_core path at SS now runs from lane 1's
clamp register through its clamp to ``pb_err_valid[1]``::

    59.16   59.16 ^ u_power.lane_clamp[1]$_SDFF_PP1_/QN (SDFHx1_ASAP7_75t_L)
    ...
   276.08 ^ g_lane[1].u_clamp.g_bit[0].u_and/Y (AND2x2_ASAP7_75t_L)
   318.27 ^ pb_err_valid[1] (out)
   420.00   data required time
   101.73   slack (MET)

Hold misses by 9.8 ps, on the paths from ``scan_in[8]`` and ``scan_in[9]`` into the first flip-flop
of the hclk chains, with an ideal clock and a minimum input delay of 0. It is left to the hold repair
after the clock tree.

The picture shows the lanes' register arrays and counters drawn towards the AHB slave at the centre,
so that little of the top's logic stands over lanes 0 and 7. A trial that fenced each lane's own
cells into the north channel over its lane (inclusive regions of the lane's width plus 5 um) made the
placer spread the rest thinly, and repair then added 4,420 buffers for 3,294 long wires, after which
legalization failed (6,379 sites short). The trial was dropped, and the placement is left as the
placer chose it.

.. list-table::
   :header-rows: 1

   * - figure
     - ``top_place_1`` (e)
     - ``top_place_2``
   * - top's own cells
     - 16,695
     - 16,672
   * - WNS at SS (ps)
     - -52.6
     - +101.7
   * - TNS at SS (ps)
     - -247
     - 0
   * - hold (ps)
     - -3.9
     - -9.8
   * - cells beside the lanes
     - 0
     - 0

The early check on the placed DEF cannot run with ``signoff/upl_top.toml`` as it stands, because it
names no view of ``upl_lane`` and the DEF's lanes are then unknown cells. A copy of that configuration
with the lane added as a macro, with these views at SS, FF and TT, passed lock, placement (taps),
constrained, exceptions and the constraint check in all three modes (SIGNOFF PARTIAL). The copy is not
committed. An earlier copy without the port entries that the configuration has since gained failed
only the constraint check, on port budgets, drivers and loads. Routing, the clock tree, hold repair
and the full sign-off were not run.
