lane_route_3
============

The lane's hold buffers were classed by endpoint with ``make repair-classes-lane`` on the final route
database. The figures are on the gated RTL (``272405be2588``, commit ``dbdfc0e``), with the same placed
lane before and after the changes. Before them, shift paths held 1,830 of the 2,834 buffers.

The chains were stitched by location before the clock tree, so 31% of the shift steps joined
flip-flops on different leaves of the tree, and those steps took 605 of the 621 scan buffers inserted
after the tree. ``flow/scan_order.tcl`` now stitches the chains again after the tree. Each chain keeps
its flip-flops, ports and length, and takes whole leaves in the order of a walk down the tree, later
branches first. An order by latency band was tried first and left 248 scan buffers, against 147 for
the walk of the tree.

The worst hold at SS before repair (-54 ps in ``lane_route_2``) is on the input ports (``cfg_*``,
``gb_*``). Their minimum input delay of 0 is taken from the reference register, and the shared clock
path gets no CRPR credit, so the full 5% derates apply to about 200 ps of tree (about 20 ps at SS). The
capture register is clocked 13 to 20 ps after the reference, and 8 ps of uncertainty and 9 ps of hold
time come on top, against about 19 ps through the port buffer. The cure is a minimum input delay taken
from the top's own timing. That is a constraint change and was not made, so the input ports are now the
largest class.

Three changes were tried and not kept. Clocking the input registers one level earlier removed 193 input
buffers, added 227 between registers and cost 70 ps of setup. Feeding the SRAM clock buffer one level
higher (``SRAM_CLOCK_ADVANCE=1``) cut the SRAM class from 400 to 90 (938 buffers in all), but register
skew rose from 26.7 to 33.3 ps, port skew reached 25.5 ps and sign-off hold fell to +2.0 ps, so the
setting stays at 0. The placer's useful-skew options changed nothing. The register-to-register class
grew from 153 to 238 for no cause that was found, and it ranged from 169 to 315 across runs.

============================================  ===================  ===================
figure, gated RTL                             before               after
============================================  ===================  ===================
hold buffers, scan shift (SI)                 1,830                148
hold buffers, SRAM inputs                     400                  382
hold buffers, input ports                     422                  480
hold buffers, register to register            153                  238
hold buffers, ``scan_in`` ports               29                   36
hold buffers, output ports                    0                    0
hold buffers, total                           2,834                1,284
hold buffers at tree, global route, routed    1,562, 712, 560      602, 432, 250
hold at the tree stage before repair, SS, FF  -49.4, -38.9 ps      -48.9, -37.4 ps
flow final, setup and hold at SS              +47.4, +31.6 ps      +30.8, +29.8 ps
flow final, setup and hold at FF              +151.9, +10.4 ps     +143.5, +12.4 ps
sign-off setup and hold                       +70.8, +10.1 ps      +37.4, +11.9 ps
sign-off clock skew, port skew                27.6, 21.3 ps        27.8, 20.7 ps
routed wire length                            173.4 mm             179.5 mm
cells, cell area                              26,807, 4,353.5 um2  25,272, 4,239.8 um2
============================================  ===================  ===================

The same changes on the ungated RTL (``ae2a95cd97cf``, commit ``24a34ca``) took the buffers from 934,
282 and 561 by stage to 543, 167 and 175. Scan shift went from 1,000 to 96, SRAM inputs from 192 to
188, input ports from 489 to 506, register to register from 72 to 85 and ``scan_in`` ports from 24 to
10. Cells fell from 27,870 to 26,924 and cell area from 4,402 to 4,329 um2, and flow setup at SS rose
from +27.8 to +78.5 ps.

Setup at SS fell by 16.6 ps at the flow and by 33.4 ps at sign-off on the gated RTL, while it rose on
the ungated RTL. The records of these layouts hold timing, clock and buffer figures only, and DRC, LVS,
IR drop and the netlist benches were not part of this run.
