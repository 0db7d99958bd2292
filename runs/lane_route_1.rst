lane_route_1
============

The placed lane of ``lane_place_2`` (RTL ``ae2a95cd97cf``) was taken through the clock tree, routing
and final stages for the first time, and sign-off then ran the groups slack, electrical, clocks,
routing and placement on ``final.def``. The router left no violations and timing met at SS and FF,
but sign-off failed on the clock slew at typical and on five unbuffered input ports::

   FAIL  clocks       8 of 10 items passed, 241 s
           fail slew/func/TT: 70.308 ps (at most 60), lock_words[7]$_DFF_P_/CLK; 37 of 5857 pins over
   FAIL  electrical   12 of 13 items passed, 111 s
           fail port_buffers: 5 ports meet logic with no buffer or pad between: cmd_check, cmd_learn, cmd_stop, gb_valid, rst_n
   PASS  slack        36 of 36 items passed, 112 s
   PASS  routing      6 of 6 items passed, 119 s
   PASS  placement    4 of 4 items passed, 22 s

Clock slew
----------

The SRAM clock pins are taken off the clock net before the tree is built. In this run each one was
then joined to the leaf net of the nearest register whose clock passes no clock gate. Banks 0 and 1
both landed on ``clknet_leaf_32_clk_core``, which then drove 37 registers and two SRAMs, the farther
one 35 um away. Its slew was 106 ps at SS on extracted wires, and 70.3 ps at typical at all 37
registers, which are exactly the pins that sign-off counted. The SRAMs were also clocked late, up to
271 ps at SS after the tree (248 ps on the final layout) against 176 to 214 ps at the registers,
and the SRAM inputs then needed hold buffers.

The fix gives each SRAM a clock buffer of its own (the tree's cell, ``BUFx12f_ASAP7_75t_L``). It is
fed from the input net of the nearest leaf buffer whose registers pass no clock gate, so that it
stands beside that leaf in the tree and adds no load to it.

Port buffers
------------

Five inputs fed logic directly. The other ports had met a hold buffer or a register first. The
clock tree stage now puts a buffer on every input before the tree is built (155 buffers).
``scan_en`` is held by case analysis and keeps its own buffer tree.

Other faults on the way
-----------------------

The shift-mode constraints, read after the tree for hold repair, define ``clk_core`` anew, and the
timer warned of it. The strict reader of the placement stage treats every warning as a fault, so
the clock is now deleted before the constraints of another mode are read.

The first routed figures were still the global-route estimates, because the extracted parasitics
reach the timer only once they are written and read back as SPEF. The route and final stages now
do that.

Filler placement stopped at the first SLVT cell, because the list held only LVT fillers. The SLVT
fillers were added to ``FILL_CELLS``. The router's own messages from this run are kept in
``tools/logs``.

Hold at FF read -20.1 ps on global routes, at the write data of bank 0. A repair on the global
routes followed by a full global route left -19.8 ps, so the estimate moved with the new routes.
On extracted wires it was -2.0 ps, and the repair on the routed layout closed it.

Figures
-------

Flow figures are on placement estimates (tree), global routes and extracted wires (route, final).

.. list-table::
   :header-rows: 1

   * - stage
     - setup SS (ps)
     - hold SS (ps)
     - setup FF (ps)
     - hold FF (ps)
   * - tree, before repair
     - +55.3
     - -78.6
     - +149.9
     - -47.4
   * - tree, repaired (1,258 hold buffers)
     - +57.9
     - +24.1
     - +151.9
     - +10.0
   * - global route
     - +49.1
     - +24.3
     - +144.1
     - -20.1
   * - detailed route, extracted
     - +77.5
     - +18.2
     - +165.5
     - -2.0
   * - final, after the routed repair
     - +77.6
     - +28.2
     - +165.5
     - +11.9

Sign-off read +103.9 ps of setup slack at SS and +12.2 ps of hold slack at the worst corner.
The tree builder gave 200.0 to 208.7 ps of insertion delay at SS and 8.6 ps of skew, and the timer
read 43.4 ps between registers with derates. Global routing had no overflow and used 18.7% of the
M2 to M5 resources. Its tightest spot, at 115% of what detailed routing can fill, lay just below
bank 2 at (91.2, 61.6) um. The router ended with 0 violations.

The worst hold before repair was on input ports. With derates, a port register was clocked up to
56 ps after the reference register of the port budgets, so with an input delay of 0 the inputs
need hold buffers.
