top_route_1
===========

The top was taken from placement to a routed, filled layout for the first time, on views written
from the routed lane (``lane_route_2``) with its clock tree and extracted wires. The placed lane's
view had an ideal clock, so its ``clk_core`` pin carried every register's clock pin (1,829.5 fF) and
no insertion delay. The routed lane's view gives 2.4 fF and a clock tree path of 160 to 208 ps at SS
(97 to 133 ps at FF). Synthesis and placement of the top were run again on these views (placed WNS
+158.9 ps at SS, hold before repair -11.0 ps).

``clk_core`` runs from the north centre along the north channel through an equal-length trunk of
BUFx12f cells: a root, three repeaters and a branch buffer to each half, one repeater and a branch
buffer to each quarter, and then one driver above each lane. Every lane driver is 480.8 um of trunk
from the root. The plan's 448 um was for 118 um lanes, and the lanes are now 127.1 um wide. The tree
builder was first given one tap per lane with the lane's pin and the top's registers beside it. It
then left those registers about 200 ps ahead of the lane's own registers, because it did not delay
them by the lane's insertion delay::

   [INFO CTS-0901]  Latency 37.0 - 240.3 ps, skew 203.3 ps, largest slew at a register 30.1 ps, wire 576 um

The top's registers now hang on a chain of four BUFx4 cells from the same branch point as the lane
driver, and the tree builder builds only below those chains and on ``hclk``. Eight cells gave
registers 100 ps behind the lanes, and four put them within about 15 ps of the lane pin's arrival
plus the lane's own tree. The tree was then repaired at SS and FF together with a 10 ps hold margin,
routed globally on M2 to M7 and in detail with 8 threads. The global route had no overflow, and the
north channel's horizontal tracks were about half used::

   north channel M2: 330 tracks, 46.7% of their length in guides
   north channel M4: 247 tracks, 58.6% of their length in guides
   north channel M6: 185 tracks, 48.7% of their length in guides

Sign-off (slack, electrical, clocks, routing, placement) failed on slew only::

   PASS  placement    4 of 4 items passed, 27 s
   FAIL  electrical   16 of 19 items passed, 162 s
           fail slew/func/SS: 33 pins over; worst load_slew6053/A 0.396 ns (at most 0.32), g_lane[5].u_counters.u_bits.low[8]$_SDFFE_PP0P_/SE 0.3929 ns (at most 0.32)
   PASS  slack        54 of 54 items passed, 163 s
   PASS  routing      6 of 6 items passed, 184 s
   PASS  clocks       24 of 24 items passed, 344 s
   figures: ... setup_slack_ns=0.053708 hold_slack_ns=0.013514

The 33 pins are on the scan enable tree. A BUFx2 (``rebuffer750``), which setup repair had put on
the tree, drives 32 ``SE`` pins of lane 5's counters. The flow's timer found no slew violation
because case analysis holds ``scan_en`` constant in every mode and repair skips constant nets.
With ``scan_en`` and ``test_mode`` left free, the same session counted the same 33 pins. The fix is
in ``top_route_2``.

.. list-table::
   :header-rows: 1

   * - stage
     - setup SS (ps)
     - hold SS (ps)
     - setup FF (ps)
     - hold FF (ps)
   * - tree, before repair
     - +103.3
     - -62.0
     - +230.1
     - -38.9
   * - tree, repaired (258 + 2 hold buffers)
     - +67.9
     - +30.3
     - +210.6
     - +10.0
   * - global route
     - +68.0
     - +1.4
     - +212.7
     - -6.3
   * - global route, repaired (1,441 hold buffers)
     - +78.3
     - +27.9
     - +223.2
     - +5.6
   * - detailed route, extracted
     - +64.2
     - +30.6
     - +228.7
     - +9.3
   * - final, after routed repair
     - +58.4
     - +37.6
     - +227.9
     - +13.7

The router left no violations and found no antenna fault. Hold repair at global route took 1,441
buffers for 110 endpoints, which was not looked into.
