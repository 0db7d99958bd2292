Integration notes
=================

``upl_top`` is delivered as a hardened block of 1,109.4 x 122.9 um with its own power grid up to M9.
Chip integration places it whole, joins its supplies at M9 and times it by its Liberty views. The
eight lanes inside it are one hardened partition, ``upl_lane``, whose views are delivered too, for
flat timing and for debug. The ports, registers and their timing are specified in the interface
document (Interface, Top-level ports).

Views
-----

``make views`` writes both sets of views from the final layouts, into ``build/views/upl_top`` and
``build/views/upl_lane``. Each folder holds a ``MANIFEST.txt`` with the size and SHA-256 of every view
and the commit it was written from.

.. list-table::
   :header-rows: 1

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
   * - netlist and parasitics
     - ``upl_top.v``, ``upl_top.spef``
     - ``upl_lane.v``, ``upl_lane.spef``
   * - constraints, resolved against the clock tree
     - ``upl_top_func.sdc``, ``upl_top_learner_off.sdc``, ``upl_top_shift.sdc``
     - ``upl_lane_func.sdc``, ``upl_lane_shift.sdc``
   * - power intent
     - ``upl_top.upf``
     - ``upl_lane.upf``

Each timing view is written in a session that loads only its own corner, because with several
corners loaded the fast view would get the slow clock-to-output delays and hide hold misses above it.
The views are written from the functional constraints without ``set_driving_cell``, so the driver of
the clock port is not counted into every arc. They model ``func`` mode. The SRAMs have a typical view
only, which serves every corner with 10% derate, so every arc through an SRAM is an estimate.

The GDS holds the SRAMs as empty cells, because the kit ships no layout for them. The foundry's
views of the memories must be merged at the chip level.

Supplies and power-down
-----------------------

.. list-table::
   :header-rows: 1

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

The bumps stand on a 50 um grid. M8 and M9 carry all three nets over the whole die, and the block's
supply pins are its M9 straps. The static IR drop in the block was 1.09% on VDDL and 0.74% on VDD at
the workload's power (``runs/make_signoff_3.rst``). Both figures are estimates, because the SRAMs'
power is assumed, and the chip's own drop comes on top.

VDDL may be switched off only after the clamps are active and the lane clocks have stopped. The
power-down and power-up sequences are as follows, with cycles counted in ``clk_core`` from the cycle
in which the top first sees the POWER write through its two-flop synchronizers.

.. list-table::
   :header-rows: 1
   :widths: 8 42 50

   * - step
     - software
     - top
   * - 1
     - writes POWER with CLAMP_EN = 1 and LANE_RST = 1
     - stops every lane clock after one more edge, and holds the clamps active from the second cycle
   * - 2
     - reads STATUS until CLAMP_ACTIVE = 1, then has VDDL turned off
     - keeps the lane clocks stopped and the clamps active, and the counters keep their values
   * - 3
     - has VDDL turned on, then writes POWER = 0
     - starts the lane clocks on the second edge, with the lanes in reset
   * - 4
     - waits for READY
     - releases the lane reset after 64 lane clock edges, then, 4 cycles later, the clamps, and sets READY when the settings are loaded

Once the first ``clk_core`` reset has acted, a lane whose supply is off gets no clock edge, and the
lanes come out of power-up through a synchronous reset of 64 clock edges. At chip power-on the lane
clock enables start in an unknown state, so each lane can get up to three ``clk_core`` edges before the
synchronized ``rst_core_n`` clears them. The chip must therefore hold ``rst_core_n`` low from power-on
while ``clk_core`` runs. Such an edge reaches only the clock input of an unpowered lane, and the lane is
reset before it is used. While the clamps are active every lane output is held at 0, and
no top output or counter depends on VDDL. Every lane output passes its clamp directly, and every
clamp stands in a VDD row (``make clamp-check``).

The power-down and power-up sequence is simulated twice. ``make power-down-sim`` runs it on the RTL in
Icarus, and ``make power-down-netlist-sim`` runs it on the routed top's netlist with the kit's cell
functions, each lane modelled by its RTL behind a wrapper that drives every lane output unknown while
VDDL is off and returns the lane with every register and SRAM word unknown, so that only the top's
lane reset brings it back. The netlist run checks patterns on all eight lanes, powers them down with
gearbox traffic and register reads running for 3,000 ``clk_core`` cycles with VDDL off, and powers
them up again, releasing LANE_RST first and CLAMP_EN after READY. It fails on any unknown top output
in any cycle after reset and on any change of the counter snapshots across the off time. A copy of
the netlist in which one clamp (lane 2's ``res_valid``) is bypassed makes ``pb_err_valid[2]`` unknown
one cycle after VDDL is turned off, and the run fails (``make power-down-netlist-sim-bad``). The counter
check has not been seen failing on a bad input, because that run stops at the unknown output first.

Clocks and modes
----------------

``clk_core`` (1.0 ns) and ``hclk`` (4.0 ns) are asynchronous to each other. Every path between them
passes a synchronizer or a handshake listed in the specification's crossing table. The port budgets
count from the mean clock arrival at the block's own registers: gearbox inputs 350 ps, pattern-block
outputs 550 ps, AHB-Lite 1.8 ns in and out. The Liberty views hold the block's clock latency, so the
chip's clock tree needs no allowance of its own for it.

.. list-table::
   :header-rows: 1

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

Scan
----

The block has ten scan chains on ``scan_in[9:0]`` and ``scan_out[9:0]``, with ``scan_en`` and
``test_mode``. Chains 0 to 7 are ``clk_core`` chains. Chain k enters over lane 0, runs through chain
k of every lane from west to east and ends in the top's own ``clk_core`` registers, 6,243 to 6,251
flip-flops in all. Chains 8 and 9 hold the ``hclk`` registers (683 and 664). The scan flip-flops
have an inverting output, so a chain's data inverts at every register. ``test_mode`` makes the
clamps transparent, so the chains pass the lanes' clamps. The shift was simulated through every chain
of the routed block with every functional clock-gate enable at 0 (``make scan-shift-sim-top``).

Checks behind the views
-----------------------

``make signoff`` rebuilds both levels from a clean checkout and runs the sign-off command at each
level and the project's own checks. Its last run is recorded in ``runs/``. The sign-off command ran
its DRC deck on a sample of windows (289 of 1,443 at the top), and judges no marker in the rules that
the stock cells break too.
