Integration notes
=================

``upl_top`` is delivered as a hardened block of 1,130.1 x 125.0 um with its own power grid up to M9.
Chip integration places it whole between the SerDes row (south) and the pattern block (north), joins
its supplies at M9 under the bumps and times it by its Liberty views. The eight lanes inside it are one
hardened partition, ``upl_lane`` (129.5 x 108.0 um), whose views are delivered too, for flat timing and
for debug. The ports and registers are specified in the interface document (Interface), and the
function, structure and budgets in the specification (Aspidiske-UPL specification). Each statement
below names the check that backs it, and the section Checks lists them.

Views
-----

``make views`` writes the views of release 2.0 into ``build/views/upl_top`` and
``build/views/upl_lane``. Release 2.0 is built from one RTL, in which the lane clock gates and the
clamps follow ``rst_core_n`` (Specification, Lane clocks and RTL freeze). Each folder holds a
``MANIFEST.txt`` that gives every view's size and SHA-256, the make step and script that wrote it, and
the commit.

.. list-table::
   :header-rows: 1
   :widths: 24 40 36

   * - view
     - top
     - lane
   * - layout
     - ``upl_top.gds`` (the lanes' GDS merged in), ``upl_top.def``
     - ``upl_lane.gds``, ``upl_lane.def``
   * - abstract
     - ``upl_top.lef``
     - ``upl_lane.lef``
   * - timing views
     - ``upl_top_ss.lib``, ``upl_top_tt.lib``, ``upl_top_ff.lib``
     - ``upl_lane_ss.lib``, ``upl_lane_tt.lib``, ``upl_lane_ff.lib``
   * - functional netlist
     - ``upl_top.v`` (the lanes as ``upl_lane`` instances)
     - ``upl_lane.v``
   * - LVS netlist, with fill, decap, taps and supply pins
     - ``upl_top_lvs.v``
     - ``upl_lane_lvs.v``
   * - parasitics
     - ``upl_top_ss.spef``, ``upl_top_tt.spef``, ``upl_top_ff.spef``
     - ``upl_lane_ss.spef``, ``upl_lane_tt.spef``, ``upl_lane_ff.spef``
   * - constraints, resolved against the clock tree
     - ``upl_top_func.sdc``, ``upl_top_learner_off.sdc``, ``upl_top_shift.sdc``
     - ``upl_lane_func.sdc``, ``upl_lane_shift.sdc``
   * - power intent
     - ``upl_top.upf``
     - ``upl_lane.upf``
   * - static IR drop
     - ``ir/VDD.png``, ``ir/VDDL.png``, ``ir/VSS.png``, ``ir/summary.txt``
     - ``ir/VDDL.png``, ``ir/VSS.png``, ``ir/summary.txt``

Each timing view is written in a session that loads only its own corner, because with several corners
loaded the fast view would get the slow clock-to-output delays and hide hold misses above it. The views
are written from the ``func`` constraints without ``set_driving_cell``, so the driver of the clock port
is not counted into every arc. They model ``func`` mode and hold the block's clock latency. The kit's
extraction rules hold one RC corner, so the three SPEF files of a level are one extraction, as are the
sign-off command's own. The DEF and GDS are the files that the sign-off command judged at each level.

The GDS holds the SRAMs as empty cells, because the kit ships no layout for them. The foundry's views
of the memories must be merged at the chip level.

The arcs of ``rst_core_n``, of ``hresetn`` towards ``clk_core`` and of ``hrdata`` launched by
``clk_core`` hold no clock latency, because the block's constraints bound these paths by
``set_max_delay -ignore_clock_latency``. The chip must bound them in the same way.

The views also hold combinational arcs from ``rst_core_n`` to ``pb_lock``,
``pb_err_valid`` and ``pb_err``, through the clamps. The block bounds these paths to one period less
the outputs' 550 ps, and the chip bounds them in the same way.

Checks of the views
~~~~~~~~~~~~~~~~~~~

Each view is read as integration reads it, by a check that ``make signoff`` runs after ``make views``.

``make views-check-lef`` reads each abstract against the port tables of the interface document
(Interface, Top-level ports and Lane partition ports). Every port bit named there must be a pin with
the same direction and bus width on the side and layer that the table gives, and no other signal pin
may exist. The obstruction must cover the whole outline on every routed layer, and every signal pin
must touch its edge on a layer that runs across that edge, so that the router reaches it from outside.
The supply pins (VDDL and VSS on M6 in the lane, VDD, VDDL and VSS on M9 at the top) must be USE POWER
or GROUND with no obstruction above them. The lane has 238 signal pins (173 north, 65 south) and the
top 656 (136 north, 520 south), all on M5.

``make views-check-sdc`` reads each mode's constraints into the timer against the final netlist of its
level, one session a mode, with the kit's slow Liberty views and, at the top, the lane's abstract and
slow timing view. Every warning of the reader fails the check, in particular one for a port, pin,
instance, net, clock or library cell that matches nothing, and each command is evaluated again with
its queries counted, so that an empty query fails with its line. No endpoint may be unconstrained
apart from an input that no cell reads (``htrans[0]``) and the first stages of the two ``rst_core_n``
synchronizers, which the constraints bound by ``set_max_delay`` alone.

``make views-check-upf`` reads each level's power intent against its netlist and prints every power
domain with its supplies and elements. Every supply pin must feed a domain, and every cell that takes
a lane output must be a clamp named by an isolation strategy, stand in the domain of the strategy's
isolation supply and take its enable from the driver of the pin that the strategy names, traced back
through the buffers and inverters that the layout added. The top has PD_TOP on VDD and VSS and PD_LANE
on VDDL and VSS, and its eight strategies name 80 clamps each, all 640 in PD_TOP. That the clamps
stand in VDD rows is checked on the layout by ``make clamp-check``.

``make views-check-liberty`` compares the top's Liberty views with flat timing at the top's ports, at
SS, TT and FF in ``func``. One session times the view in a wrapper under the ``func`` constraints,
another times the final netlists with every lane's parasitics, and the worst path of each relation
is compared: setup and hold at each input for each capturing clock edge, the latest and earliest
clock-to-output arrival at each output, and the two paths from ``hwdata`` to ``hreadyout`` and
``hresp``. A relation fails when the two differ by more than 10 ps either way (1% of the ``clk_core``
period), because the view's tables are read at the driving cell's slew and at the output load between
their index points, and the scan inputs that enter lane 0's chains take their arcs from the lane's
own view. A relation timed in one session only also fails.

Each of these checks has a bad input on which it is seen to fail: an abstract with a pin on the wrong
edge and a routed layer left out of the obstruction, constraints with a misspelt port and with one
output's delays removed, power intent without one lane's strategy and without PD_LANE, and a timing
view with one setup arc scaled by 1.1 and one output's arcs removed (``make views-check-*-bad``).
The figures of the last run are in the README.

Ports and budgets
-----------------

Every budget counts from the mean clock arrival at the block's own registers (Aspidiske-UPL
specification, Budgets). Inputs are driven by a ``BUFx2_ASAP7_75t_L`` and outputs load 4 fF in every
mode. Pin sides and layers are given in the interface document's port tables.

.. list-table::
   :header-rows: 1
   :widths: 34 16 20 30

   * - ports
     - clock
     - ``func``, ``learner_off``
     - ``shift``
   * - ``gb_valid``, ``gb_data``
     - ``clk_core``
     - 350 ps in
     - 350 ps in
   * - ``pb_lock``, ``pb_err_valid``, ``pb_err``
     - ``clk_core``
     - 550 ps out
     - 550 ps out
   * - AHB-Lite inputs and ``hresetn``
     - ``hclk``
     - 1.8 ns in
     - 350 ps in
   * - ``hrdata``, ``hreadyout``, ``hresp``
     - ``hclk``
     - 1.8 ns out
     - 550 ps out
   * - ``scan_in``, ``scan_out``
     - both
     - 500 ps in and out
     - 350 ps in, 550 ps out
   * - ``rst_core_n``
     - none
     - asynchronous, synchronized inside; every path from it is bounded to one period, which also
       covers the lane clock gates and, less the outputs' 550 ps, the clamps' paths to the
       pattern-block ports
     - asynchronous

Setup and hold are met at SS and FF in every mode with these budgets (sign-off command, checks
``slack`` and ``sdc``, at both levels), and the same holds for the two levels timed flat (``make
flat-timing``).

Clocks and modes
----------------

``clk_core`` (1.0 ns) and ``hclk`` (4.0 ns) are asynchronous to each other. Every path between them
passes a synchronizer or a handshake listed in the specification's crossing table (sign-off command,
check ``crossings``). Setup uncertainty is 30 ps and hold uncertainty 8 ps. ``clk_core`` enters at the
north centre and reaches each lane's clock pin through an equal-length trunk and the lane's own clock
gate. The Liberty views hold the block's clock latency, so the chip's clock tree needs no allowance
of its own for it.

.. list-table::
   :header-rows: 1
   :widths: 16 30 54

   * - mode
     - constraints
     - held
   * - ``func``
     - ``upl_top_func.sdc``
     - ``scan_en`` = 0, ``test_mode`` = 0
   * - ``learner_off``
     - ``upl_top_learner_off.sdc``
     - as ``func``, with the clamps active
   * - ``shift``
     - ``upl_top_shift.sdc``, both clocks at 10 ns
     - ``scan_en`` = 1, ``test_mode`` = 1

No capture mode has constraints of its own. Capture runs with ``test_mode`` = 1 and ``scan_en`` = 0
at the shift clock. Its paths are the functional ones with the clamps transparent and the lane clocks
running, and they are timed at 1.0 ns in ``func``. This rests on the netlist's structure and was not timed
as a mode of its own.

Supplies and bumps
------------------

.. list-table::
   :header-rows: 1
   :widths: 24 46 30

   * - net
     - feeds
     - bumps
   * - VDD, 0.7 V, always on
     - the top's rows: register slave, counters, power control, clamps
     - the row over the north channel only
   * - VDDL, 0.7 V, switched by the board
     - the eight lanes
     - over the lanes only
   * - VSS
     - all
     - throughout

The bumps stand on a 50 um grid in three rows, one over the north channel and two over the lanes, as
the bump map of the specification (Floorplan, Bumps) gives them site by site, with ``doc/bumps.csv`` as
its machine-readable copy. M8 and M9 carry all three nets over the whole die, and the block's supply
pins are its M9 straps, which run north to south, 1.9 um wide, each net every 8.7 um. The static
IR-drop check feeds each net only at its bumps, each taken as a 25 um pad (half the pitch) joined to
the straps of its net that cross it (``scripts/bump_sources.py``). The drop figures are in the README and in ``ir/summary.txt`` of the
views. They are estimates, because they rest on the assumed SRAM power, and the chip's own drop up to
the bumps comes on top.

Power-down and power-up
-----------------------

VDDL may be switched off only after the clamps are active and the lane clocks have stopped. The
registers are POWER (0x008: CLAMP_EN in bit 0, LANE_RST in bit 1) and STATUS (0x00C: CLAMP_ACTIVE in bit
2, READY[7:0] in bits 15 to 8), described in the interface document (Interface, Power control). Cycles
count in ``clk_core`` from the cycle in which the top first sees the POWER write through its two-flop
synchronizer.

.. list-table::
   :header-rows: 1
   :widths: 8 42 50

   * - step
     - software
     - top
   * - 1
     - writes POWER = 0x3 (CLAMP_EN = 1, LANE_RST = 1)
     - stops every lane clock after one more edge, and holds the clamps active from the second cycle
   * - 2
     - reads STATUS until CLAMP_ACTIVE = 1, then has VDDL turned off
     - keeps the lane clocks stopped and the clamps active, and the counters keep their values
   * - 3
     - has VDDL turned on and waits until it is stable, then writes POWER = 0
     - starts the lane clocks on the second edge, with the lanes in reset
   * - 4
     - reads STATUS until READY = 0xFF
     - releases the lane reset after 64 lane clock edges, then, 4 cycles later, the clamps, and sets READY when the settings are loaded

After reset, POWER reads 0x3, so the lanes start powered down in this sense, and step 3 brings them up.
The chip must hold ``rst_core_n`` low from power-on until VDD is stable and for at least its minimum
length with ``clk_core`` running, and ``hresetn`` low until ``hclk`` has run for at least 4 cycles
(Resets). ``hclk`` may start after ``rst_core_n`` has risen, because ``hresetn`` then resets the
``hclk`` side, and its ``clk_core`` synchronizer holds the power control's LANE_RST synchronizer at 1
until LANE_RST itself has been set at an ``hclk`` edge. ``make hclk-late-sim`` starts ``hclk`` about
180 ns after ``rst_core_n`` rises. While ``rst_core_n`` is low no lane gets a ``clk_core`` edge,
whether or not ``clk_core`` runs, because ``rst_core_n`` holds every lane clock gate off by itself
(Specification, Lane clocks). For the time after the rise, the enable registers behind the gates must
have been cleared by ``clk_core`` edges during the reset (Resets). After the resets no lane gets an
edge until step 3, and a lane whose supply is off never gets one. The lanes come out of power-up
through a synchronous reset of 64 clock edges. A fall of ``rst_core_n`` with the lanes running stops
every lane clock after the pulse under way and closes the clamps at once, so the pattern-block outputs
fall to 0 without a clock edge (Interface, Power control). A receiver that is not held in reset with
the block must not read them in the cycle in which ``rst_core_n`` falls. A fall inside the clock gate's
latch window around a rising ``clk_core`` edge can shorten that one pulse, which is harmless because
the lanes are clamped and then reset before use (review finding G4). ``make lane-probes-sim`` checks
the lane clocks from power-on, and the goal ``bench_max_core_reset_clear_edges`` of the top's sign-off
checks the pattern-block outputs. Release 1.0 let each lane get up to three ``clk_core`` edges at
power-on before the synchronized ``rst_core_n`` cleared the lane clock enables (review finding G1), and
``make lane-probes-sim-bad`` shows them on its RTL.

Clamps
------

Every lane output passes a clamp, a kit AND2 gate in a VDD row next to the lane's output pin, 80 for
each lane and 640 in all. While the clamps are active every lane output is held at 0, so ``pb_lock``,
``pb_err_valid`` and ``pb_err`` of that lane read 0 and its status registers read 0. No top output or
counter depends on VDDL while CLAMP_ACTIVE = 1. In test mode the clamps are transparent, so the scan
chains pass them.

Resets
------

Every register is reset synchronously, because the kit's scan flip-flops have no asynchronous reset.
``rst_core_n`` is synchronized inside the block, so it may be asserted and released at any time in the
clock cycle. ``hresetn`` may be asserted at any time and must be released on ``hclk``, because the
``hclk`` registers take it with no synchronizer. Every low pulse must last its minimum length below.
The minimum lengths
count cycles of running clocks. ``clk_core`` must run for at least 16 cycles while ``rst_core_n`` is
low, because the synchronized reset asserts only on its edges. If ``clk_core`` is stopped through the
whole reset, the lane clock enable registers keep their power-on values, and lanes can take clock edges
after ``rst_core_n`` rises. ``hclk`` must likewise run while ``hresetn`` is low. ``rst_core_n`` also
drives the lane clock gates and the clamps directly, so the chip must keep every low pulse at the
block's pin to its minimum length.

A shorter pulse of ``rst_core_n`` that spans two or more rising ``clk_core`` edges, counted from the
first that meets the fall with set-up margin, and also two rising ``hclk`` edges still resets the top
and the lanes, and no lane takes a clock edge before its reset. A pulse that spans fewer ``hclk`` edges
can reset the ``clk_core`` side alone. CORE_RESET then stays 0 and the ``hclk`` ends of the crossings
keep their state, so a lane's settings group can be left with no update to resend and READY stays 0 for
that lane, or for every lane if this happens to PRELOAD. The last command written to a lane can also be
delivered again, in which case a CLEAR loads the counters with PRELOAD, and the lane's status registers
can keep their values from before the pulse until its status next changes. Software that finds READY at
0 for a lane with POWER = 0 and CORE_RESET = 0, once the power-up sequence has had time to end, must
assert ``hresetn`` and set the block up again. A write to one of that lane's settings registers, or to
PRELOAD_LO, loads the group again and brings READY back, but leaves the counters and the status
registers as they are. What a shorter pulse does to the lane clocks and the pattern-block outputs is
given in the specification (Specification, Short pulses; review finding G3).

.. list-table::
   :header-rows: 1
   :widths: 16 22 62

   * - reset
     - minimum length
     - effect
   * - ``hresetn``
     - 4 ``hclk`` cycles
     - resets the AHB-Lite slave and every ``hclk`` register, POWER to 0x3. Through its ``clk_core`` synchronizer it also stops the lane clocks and closes the clamps within a few ``clk_core`` cycles, with no ``hclk`` edge needed (Interface, Power control), and the lanes are reset again when LANE_RST is cleared
   * - ``rst_core_n``
     - 16 ``clk_core`` cycles and 4 ``hclk`` cycles, whichever is longer
     - resets every ``clk_core`` register of the top, counters included, stops the lane clocks and sets CORE_RESET; setting, PRELOAD, SNAPSHOT and command writes end in ERROR while it lasts
   * - lane reset
     - 64 lane clock edges, made inside
     - resets a whole lane after LANE_RST is cleared

A reset shorter than its minimum length is not supported. After a reset of either clock domain every
settings group is loaded again before READY rises.

Scan
----

The block has ten mux-D scan chains on ``scan_in[9:0]`` and ``scan_out[9:0]``. The scan flip-flops have
an inverting output, so a chain's data inverts at every register.

.. list-table::
   :header-rows: 1
   :widths: 14 16 70

   * - chains
     - clock
     - flip-flops
   * - 0 to 7
     - ``clk_core``
     - chain k of every lane in turn, from lane 0 to lane 7 (732 or 733 each), then 389 or 390 of the top's own registers, 6,246 to 6,254 in all
   * - 8, 9
     - ``hclk``
     - 663 and 684 of the top's registers

For a test, ``test_mode`` is held at 1 throughout. It starts every lane clock and makes the clamps
transparent. ``scan_en`` = 1 shifts and opens every register clock gate, and ``scan_en`` = 0 captures,
with the register clock gates on their functional enables. Both clocks shift in phase at up to
100 MHz, because every chain holds registers of one clock only. Every reset acts through the data
path of its registers, so neither reset input disturbs the shift. VDDL must be on for any test that
passes the lanes.

When test mode ends, the registers still hold the scanned-in state, and the lane clock gates and the
clamps follow their enable registers again as soon as ``test_mode`` falls. ``test_mode`` must therefore
fall only while ``rst_core_n`` and ``hresetn`` are low, ``scan_en`` is 0 and both clocks run, and both
resets must then stay low for their minimum lengths (Resets). Otherwise the lanes run from the
scanned-in state, and the clamps can open.

Spare cells
-----------

Both levels carry spare cells for metal-only changes. They are placed in clusters before the first
global placement, so the design is placed around them, and they are fixed and dont-touch from then
on. Every cluster holds the same LVT cells:

.. list-table::
   :header-rows: 1

   * - cell
     - per cluster
   * - ``AND2x2``, ``BUFx4f``, ``INVx2``
     - 2 each
   * - ``OR2x2``, ``NAND2x1``, ``NOR2x1``, ``AOI21x1``, ``OAI21x1``, ``AO22x1``
     - 1 each
   * - ``TIELOx1``, ``TIEHIx1``
     - 1 each

The kit has no MUX2, so a multiplexer is built from the ``AO22x1`` and an ``INVx2`` on the select.
The mix holds no flip-flop, because a spare flip-flop would need a clock from a leaf of the tree and a
place on a scan chain like every other flip-flop.

.. list-table::
   :header-rows: 1

   * - level
     - clusters
     - spare cells and ties
     - grid
     - supply
   * - lane
     - 30, less the points over the SRAMs and their keep-out
     - 360 and 60, 1.21% of the lane's other cells
     - 20 x 15 um
     - VDDL
   * - top
     - 32, one row in the north channel and one in the south channel
     - 384 and 64, 1.59% of the top's other cells
     - 70 um along each channel
     - VDD, outside the lanes and their 0.54 um halo

Every cell of a level lies within 45 um (Manhattan, cell centre to cluster centre) of a cluster; in
release 2.3 the farthest lies 40.5 um from one in the lane and 39.7 um at the top. The top's clusters
stand in the always-on rows, beside each lane's clamps and register arrays.

In each cluster the low tie drives the inputs of the AND2, OR2, buffer and AO22 cells, and the high
tie those of the NAND2, NOR2, inverter, AOI21 and OAI21 cells, so every spare output rests at 0. Each
tie drives 12 pins on a net of less than 4 um. The outputs are open. Cells are named
``spare_<cluster>_<cell>_<n>``, the ties ``spare_<cluster>_tie_low`` and ``spare_<cluster>_tie_high``,
and their nets ``spare_<cluster>_low`` and ``spare_<cluster>_high``.

A change takes the nearest cluster from the spare map (``upl_lane_spares.tsv`` and
``upl_top_spares.tsv`` in the views, with cluster, instance, cell, place, supply and tie net, and the
summary beside each). It cuts the used inputs from their tie net, wires them and the output to the
nets of the fix, and routes again with the base layers unchanged. A constant for the fix comes from
the cluster's tie nets. ``make spare-eco-trial`` and ``make spare-eco-trial-top`` make such a change
on a copy of each routed level: two spare inverters in series ahead of a flip-flop 25 um from their
cluster, routed again on the touched nets only. The sign-off command's equivalence, frozen-placement,
routing, DRC, LVS and timing checks pass on the result (``runs/spare_eco_1.rst``).

``make spare-check`` and ``make spare-check-top`` check the final layout of each level: the mix of
every cluster and no flip-flop, every spare input on a net that one tie drives alone, every output
open, each tie driving at most 16 pins on a net of at most 10 um, every spare on its level's supply
and VSS by its connection in the DEF and by the rail under its power pin, the distance bound, and
every macro's keep-out. ``tests/cases/spares_bad.def`` holds one fault of each kind, and ``make
spare-check-bad`` requires all eight.

Estimates
---------

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - figure
     - why it is an estimate
   * - every timing arc through an SRAM
     - the SRAMs have a typical timing view only, which serves every corner with 10% derate
   * - static IR drop of VDDL and VSS, and power
     - each SRAM is taken to draw 3 mW (2.8 mW from its Liberty and 0.2 mW added), since no power view of the memories exists; the drop also rests on the assumed bump pads
   * - power in ``func`` and ``learner_off``
     - activity from a zero-delay simulation of the named bench test, so glitches are left out

Checks
------

``make signoff`` rebuilds both levels from a clean checkout, runs the sign-off command at the lane and
at the top, writes the views and runs the project's own checks. Each own check has a bad input on
which it is seen to fail. Where that input is an earlier release, its RTL is made from the patches in
``tests/releases`` on a copy, and the check runs on the copy's RTL.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - statement
     - check
   * - timing in every mode at SS and FF, port budgets, clock skew at port registers
     - sign-off command: ``slack``, ``sdc``, ``clocks``, ``corners``; ``make flat-timing``
   * - crossings between ``clk_core`` and ``hclk``, and the reset synchronizers
     - sign-off command: ``crossings``
   * - layout, DRC on a sample of windows, LVS of pins and ports
     - sign-off command: ``placement``, ``routing``, ``drc``, ``lvs``, ``grid``
   * - static IR drop at the bumps
     - sign-off command: ``ir``; ``make ir-maps``
   * - power-down and power-up sequence, counters kept, no unknown top output
     - ``make power-down-sim`` (RTL), ``make power-down-netlist-sim`` (routed top's netlist)
   * - clamps on every lane output, in VDD rows
     - ``make clamp-check``
   * - no unknown control output after the resets at their minimum lengths
     - ``make reset-x-sim``
   * - scan chains, lengths and inversion, shift with every functional clock-gate enable at 0
     - ``make scan-shift-sim``, ``make scan-shift-sim-top``
   * - power intent against the netlists
     - ``make upf-check``
   * - abstracts against the port tables
     - ``make views-check-lef``
   * - constraints against the final netlists
     - ``make views-check-sdc``
   * - power intent of the views
     - ``make views-check-upf``
   * - the top's Liberty views against flat timing
     - ``make views-check-liberty``
   * - no lane clock edge from power-on while ``rst_core_n`` is low and none before power-up, none while
       LANE_RST is set, 64 clocked cycles of lane reset before a clamp opens
     - ``make lane-probes-sim``: four-state and 200 random starts on the RTL and the top's final
       netlist. Bad inputs: the 1.0 RTL (edges at power-on) and lane clocks that never stop
   * - no lane clock edge after a fall of ``rst_core_n`` before the lane's reset is asserted, with
       pulses of 2 to 3 cycles at four phases and every lane checking
     - ``make short-pulse-sim`` (figure ``core_reset_lane_edges``, 0), RTL and final netlist, three
       seeds each. Bad input: the 1.1 RTL, which reads 1
   * - no lane clock edge before power-up, and no clamp opening without a reset hold, with ``hclk``
       starting only after ``rst_core_n`` rises
     - ``make hclk-late-sim``: the lane probes with the first ``hclk`` edge near 203 ns, four-state and
       40 random starts on the RTL and the top's final netlist. Bad input: the 1.1 RTL, whose
       LANE_RST synchronizer follows the register's power-on value
   * - the pattern-block outputs read 0 from the fall of ``rst_core_n``, with no ``clk_core`` edge
       between
     - sign-off command: goal ``bench_max_core_reset_clear_edges`` (0), on the RTL and both netlists;
       ``make core-reset-clear-bad`` reads at least 1 on the 1.0 RTL
