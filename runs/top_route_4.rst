top_route_4
===========

The top's repair buffers were classed by endpoint on the final route database with
``make repair-classes-top`` (``flow/top_repair_classes.tcl``). The run took the ungated RTL
(``43de94f3ef72``, netlists of commit ``24a34ca``), with the lane copied from the clean sign-off build
of that commit. The sign-off figures and cell counts before the changes are those of ``top_route_3``.

=====================  ======  ======  ======  ======  ======  ======
class                  hold            slew            rebuffer
---------------------  --------------  --------------  --------------
\                      before  after   before  after   before  after
=====================  ======  ======  ======  ======  ======  ======
scan shift             276     191     483     14      132     91
port                   411     541     782     29      377     188
to or from a lane pin  660     35      1,634   18      656     71
crossing               233     57      790     6       327     151
functional             38      8       3,325   70      1,135   393
shared                 17      14      160     3       173     6
total                  1,635   846     7,174   140     2,800   900
=====================  ======  ======  ======  ======  ======  ======

The slew repair with ``scan_en`` free added 206 buffers in the last run of ``top_route_3`` and 5,086
in the one before. The swing came from the router's own cures for nets into or over the hardened
lanes (4,476 nets, about 11 um long on average), which no limit asks for, and whichever repair runs
first applies them. With about 30 ps of setup slack at global route, the finishing step of the setup
repair (area priced at 20 per percent of the period) inserted 6,896 buffers and left 206 for the slew
repair. At about 60 ps it only resized, and the slew repair inserted 5,184 (5,182 when reproduced).
Neither the mode nor the free ``scan_en`` was the cause. Those cures are now turned off at placement.
The slew repair then added 52, 48 and 61 buffers in three runs, and the setup repair at global route
inserted none.

The 1,279 hold buffers at global route served about 120 endpoints, because by default the hold repair
keeps adding slack at every endpoint that already meets the margin. Its log showed a worst hold of +4.6
ps after 344 buffers, and about 1,065 more followed while one scan hop
(``g_lane[5].u_regs.lag_max[9]/SI``) stayed at 4.56 ps. The extra buffers went on paths from lane
outputs through their clamps to ``u_status_cdc.held``, which had 23 ps at FF. The repair now treats only
the ends that miss, aimed 5 ps past the margin, and adds 378 buffers at global route. The scan chains
are stitched again after timing-driven placement, in the order of the final placement, and 133 buffers
left idle on the old hops are removed. There is no reorder after the tree and no lockup latch.

The largest class left is the gearbox inputs into lane pins, with 392 hold buffers. Their ports have a
minimum input delay of 0 at the mean clock arrival, while the lane's view asks for about 50 to 60 ps of
hold at FF. The budget is locked, so they stay.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - placed, setup and hold at SS
     - +158.9 ps, -11.0 ps
     - +87.8 ps, 0.0 ps
   * - global route before repair, setup at SS, hold at FF
     - +29.6 ps, -13.5 ps
     - -25.2 ps, -19.0 ps
   * - flow final, setup at SS, hold at FF
     - +54.6 ps, +10.6 ps
     - +32.2 ps, +10.0 ps
   * - sign-off setup and hold
     - +81.5 ps, +10.1 ps
     - +94.2 ps, +9.8 ps
   * - sign-off clock skew, port skew
     - 57.5 ps, 35.4 ps
     - 49.2 ps, 16.0 ps
   * - routed wire length
     - 362,443 um
     - 352,026 um
   * - top cells, cell area
     - 29,162, 3,883 um2
     - 21,133, 3,217 um2

Two runs from the same placement and tree gave -45.7 and -25.2 ps at global route, so the flow's
setup figures before routing are not repeatable to better than about 20 ps. In one run the routed
repair estimated 10.0 ps of hold, and extraction then read 5.2 ps. No DRC, LVS or IR figures are
recorded for the new layout.
