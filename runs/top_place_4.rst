top_place_4
===========

The trial of ``top_place_2`` that fenced each lane's cells into the north channel over its lane failed
at legalization, 6,379 sites short. The placer treats a region as a fence, which keeps out every cell
not in its group. A test with one region over the whole north channel, holding 79 cells, pushed every
other cell out of the channel, with an average move of 156 um and 406% more wire. The regions of the
old trial covered the lane's width plus 5 um over the channel's full height, so the AHB slave, the
global registers, the clock trees and the repair buffers had only the narrow gaps between regions and
the south channel.

The new trial places one region over each lane. It holds the cells named ``g_lane[k].*`` and
``u_power.lane_clamp[k]``, and the unnamed logic cells whose nets (of 16 pins or fewer) touch only that
lane. Each region covers the lower 28 of the channel's 40 rows over its lane, so a free band runs the
full length of the channel, and the regions are removed once the cells are placed. The top legalized,
and every named lane cell landed over its lane.

The run took the ungated RTL (``43de94f3ef72``, netlists of commit ``24a34ca``) with the lane copied
from the clean sign-off build of that commit. Figures are at global route unless noted:

.. list-table::
   :header-rows: 1

   * - figure
     - current layout
     - per-lane regions
   * - wire length
     - 422,641 um
     - 604,468 um
   * - north channel track use, M2, M4, M6
     - 44.9%, 57.1%, 47.4%
     - 60.9%, 72.2%, 61.8%
   * - setup at SS before repair
     - -45.7 ps
     - -145.5 ps (TNS -3,843 ps)
   * - hold endpoints under the margin
     - 325
     - 442
   * - setup and hold buffers
     - 187, 428
     - 1,535, 718
   * - buffers added at placement
     - 343
     - 3,120
   * - routed wire length
     - 351,986 um
     - 544,226 um
   * - flow final, setup at SS and hold at FF
     - +47.6 ps, +5.2 ps
     - +65.0 ps, +9.4 ps
   * - top cells
     - 21,069
     - 24,731

The regions were not adopted, and the placement is left as the placer chooses it. They cost 3,662 more
cells and about 43% more wire at global route, and they fill the north channel's M4 to 72.2%. Their
final setup at SS is 17.4 ps better, but setup moves by as much between runs of one placement. Two
runs from the same placement and tree gave -45.7 and -25.2 ps at global route before repair.

In the kept layout, lanes 0 and 7 have only their 80 clamps over them, and their other 530 cells stand
elsewhere. Lanes 1 and 6 have 334 and 347 of their cells over them, and lanes 3 and 4 almost all.

The figures are the flow's own, and no sign-off figures of the trial layout are recorded.
