Design review
=============

The plan was reviewed against the requirements before design work began. Each finding below was shown with a failing case, and the plan was changed as stated. A second set of cases (C1 to C3) came from a later reading of the plan and the requirements, F1 and F2 from checks on the finished layouts, and F3 to F8 from a reading of the signed-off design and the runs that followed it. H1 and H2 came from reading the hand-off views and the supplies as integration reads them. A review of the clock-gating change (Specification, Clock gating and Lane clocks) worked the power-up, power-down, reset, settings and scan cases through the RTL and found G1. A review of release 1.1, which holds the lane clock gates off while ``rst_core_n`` is low, worked power-on from unknown and random states with ``clk_core`` starting high or low, ``rst_core_n`` falling and rising in each phase of ``clk_core`` with the lanes running and stopped, pulses of the minimum length and shorter, ``hresetn`` alone, the power-down and power-up sequences, and scan through the patched RTL, and found G2 to G4. The plan of release 2.0, the respin that writes 1.1 into the RTL and adds spare cells and margin, was reviewed before work began (P1 to P5). A review of 2.0 worked the same cases and more through its RTL with benches of its own: ``hclk`` or ``clk_core`` starting late, pulses of one to three cycles that one clock domain misses, both resets in either order, a reset in each step of the power sequences, and the way out of test mode (J1 to J6). The plan of release 2.1, which lays the top out again for IR-drop margin and register skew, was reviewed against the 2.0 records before work began (Q1 to Q5). Release 2.2 mends four faults found by tests at the ports of the 2.1 design (U1 to U4). Two of the mends change the plan's slip rule and the tracker's block placement, and the changed plan was reviewed before its RTL, working slips, random and pattern-bound errors and block sequences over periods from 2 to 32,768 (S1 to S6). Release 2.3 mends two faults found by tests at the ports of the 2.2 design (V1 and V2), both in the tracking and slip rules, and the changed plan was reviewed before its RTL, working ties, slips, random errors and distorted square waves through the new rules (W1 to W5). Tests named here are runs of the top-level bench (``tb/upl_top_tb.sv``, selected by ``+test=NAME``) or of the lane bench (``tb/upl_lane_tb.sv``), unless a flow run is named.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - P = 20 at 100% valid: the checker reads words 0 and 1 in every cycle, and the tracker never gets those banks, so the lane never relocks after a slip.
     - high
     - The checker keeps buffer words 0 to 2 in registers and reads at most one word per checked word. The tracker works on stored live words and may fetch its two words in different cycles.
     - top ``slips``; lane ``slip_p20``, ``slip_p100``, ``slip_p1000``, ``slip_p32768``
   * - R2
     - SNAPSHOT, then the low counter word read in the next transfer, returns a torn 48-bit value.
     - high
     - A done toggle clears SNAP_BUSY, and snapshot reads wait while it is set.
     - top ``ahb``
   * - R3
     - Two setting writes to one lane in consecutive transfers: the second changes inside the first update's load window.
     - medium
     - A setting write waits while that lane's previous update is in flight.
     - top ``ahb``
   * - R4
     - A byte read followed by a pipelined command write: with a one-cycle ERROR the master cannot cancel the command.
     - medium
     - Two-cycle ERROR; all other transfers zero-wait except the listed wait states.
     - top ``ahb``
   * - R5
     - A write in the first cycle after ``hresetn`` is lost, and a command during a lane's power-up reset is dropped with OKAY.
     - high
     - The ``hclk`` logic is reset directly by ``hresetn``. A command to a lane that is not READY gets ERROR.
     - top ``resets``, ``power``; lane ``reset``, ``commands``
   * - R6
     - Registering ``scan_en`` at the partition pin lets chain data stop the shift clock at clock gates.
     - high
     - ``scan_en`` drives its own buffer tree to the clock gates' test enables.
     - scan shift simulation through the eight chains of the routed lane and the ten chains of the routed top, which cross all eight lanes, with every functional clock-gate enable at 0 (``make scan-shift-sim scan-shift-sim-top``)
   * - R7
     - THRESHOLD = 4 with one capture error at bit 100 of a P = 1,000 stream learns the wrong bit into the pattern.
     - medium
     - The lane reports M(P), and CHECK on a pattern with M(P) above 0 is refused with PATTERN_ERRORS.
     - top ``learn``; lane ``threshold``
   * - R8
     - P = 1,000 with a 512-bit 1010 preamble: a probe from the preamble locks to a wrong phase.
     - high
     - A phase is accepted only when exactly one candidate fits a whole block of 16 live words, and is confirmed on a second block.
     - top ``patterns``; lane ``preamble``
   * - R9
     - Search at L = 1: the crossbar select is one cycle ahead of the SRAM data.
     - medium
     - Each read's requester and tag travel with it through the SRAM stage.
     - top ``patterns`` (periods 1 to 8); lane ``lags``
   * - R10
     - P = 32,768 with a slip of -1 bit was found only in the tracker's last step.
     - medium
     - Every acquisition runs a full round, so forward and backward slips take the same bounded time.
     - top ``slips``; lane ``slip_p32768``
   * - R11
     - A central read multiplexer needs about 750 wires across the 12 um north channel.
     - high
     - Each lane's register array has its own read multiplexer, with a registered address broadcast and an AND-OR read chain.
     - top global route with no overflow in the north channel (M2, M4 and M6 about 45%, 55% and 46% of their track length in guides; ``runs/top_place_4.rst``)
   * - R12
     - A clock trunk from the centre gives about 130 ps of skew between lanes.
     - medium
     - An equal-length binary tree, about 448 um to every lane driver.
     - top clock tree and flat timing (not yet run)
   * - R13
     - SRAM power counted twice (5.8 mW per macro).
     - medium
     - Each macro draws 3 mW in all: 2.8 mW from its Liberty and 0.2 mW added.
     - lane power report (not yet run)
   * - R14
     - VDD bumps cannot stand over 10 um channels on a 50 um grid.
     - low
     - VDD bumps only in the row over the north channel.
     - top IR-drop run on VDD (not yet run)
   * - C1
     - A square wave of 128 ones and 128 zeros (P = 256): every single-word probe matches about 65 phases, so a unique match on one word never happens and the check never starts.
     - high
     - Candidates are tested against a block of 16 live words (1,024 bits, more than the period), the fitting candidate with the lowest total of differing bits is accepted, and successive blocks step through every word position of the pattern. With TOLERANCE above 0 the phases next to the true one also fit, and the lowest total tells them apart.
     - top ``patterns``; lane ``square``
   * - C2
     - LAG_MAX written, then ``rst_core_n`` alone: the shadow returns to its reset value while software still reads the written value. With ``hresetn`` alone the reverse. A setting write during ``rst_core_n`` gets OKAY and is lost.
     - high
     - After a reset of either domain every settings group is loaded again before READY rises. Setting, PRELOAD, SNAPSHOT and command writes get ERROR while CORE_RESET is set.
     - top ``resets``
   * - C3
     - The 48-bit bit counter fills after about 73 minutes at 64 Gbit/s, and its behaviour then was not defined.
     - medium
     - Both counters wrap modulo 2^48 and set a sticky WRAP flag, which SNAPSHOT copies. CLEAR loads PRELOAD, so a test can start near 2^48.
     - top ``counters``
   * - F1
     - Found in the top's gate-level simulation: from a random start the lane's reset register can read released at the first clock edge, before the top's power control has put the lane into reset, so the lane's assertions (``bank_granted`` in the search first) judge a random state and stop the run.
     - medium
     - Fixed in both benches: every assertion is held off (``$assertoff``) until the resets have acted, 8 clock edges in the lane's bench and 16 in the top's. The design is unchanged, because no output is judged before reset.
     - top gate-level simulation, 24 of 24 runs after the fix (``runs/lane_signoff_2.rst``), failing in ``runs/top_signoff_1.rst`` before it
   * - F2
     - Found by the clamp check on the final top: the repair at global route and the slew repair put VDD buffers between 115 of the 640 lane outputs and their clamps, so those buffers' inputs would float while the lanes are off.
     - high
     - The nets from the lanes' outputs to their clamps are kept free of repair at every layout stage, so repair buffers the clamps' outputs instead.
     - clamp check on the final top (``make clamp-check``, ``runs/top_route_3.rst``)
   * - F3
     - Found in a reading of the finished design against the requirements: clock gating was not used throughout. The top's register arrays, shadows, crossings, snapshots and counters, and the lane's settings and status registers at its pins, were clocked in every cycle, and in ``learner_off`` ``clk_core`` still reached the clock pin of every lane with VDDL off.
     - medium
     - Register groups that hold in most cycles are clocked through gates at both levels, the lane gets ``cfg_load`` for its settings registers, and each lane's clock is gated by the power control (Specification, Clock gating). Registers behind a gate went from 37% to 58% in the lane and from 0% to 89% at the top, and all eight lane clock pins are gated.
     - the clock report's gating lines (``make clock-report``), top ``power_sequence``, ``make lane-probes-sim``, lane ``reset`` (``cfg_load``), ``runs/rtl_gating_1.rst``
   * - F4
     - Found in the placed top: the specification placed each lane's register array above its lane, while the placer draws it toward the centre, and nothing but clamps stood above lanes 0 and 7.
     - low
     - Regions per lane were tried. They lengthened global routes by 43% and filled the north channel's M4 to 72%, so the specification now describes the layout as built.
     - ``runs/top_place_4.rst``
   * - F5
     - Found by classing the repair buffers: the lane's scan chains were stitched before the clock tree, so 31% of shift steps joined flops on different leaves and took 605 of 621 scan hold buffers; at the top, the router's cures for nets into or over the lanes took 5,000 to 7,000 buffers in whichever repair ran first, so the slew repair swung between 206 and 5,086 buffers.
     - medium
     - The lane's chains are stitched again after the tree in the order of its leaves. The top turns those cures off (no limit asks for them) and repairs hold only at the ends below the margin.
     - ``make repair-classes-lane`` and ``make repair-classes-top``, ``runs/lane_route_3.rst``, ``runs/top_route_4.rst``
   * - F6
     - Found in the routed top: the lanes' clock pins spread 26 ps after routing against 4 ps after the tree, because the trunk's middle branches couple to the channel's busiest signal wiring.
     - medium
     - Trunk buffers on late branches are swapped on the extracted trunk for the SLVT cell of the same footprint.
     - the route stage's trunk lines, ``runs/top_route_5.rst``
   * - F7
     - Found by two more draws of mutants: the lane bench left 10 and 6 of 30 alive (bar 85%), mostly in the tracker's compare and accept logic, and the top bench 9 of 30 in the second draw.
     - medium
     - Both benches gained cases that reach that logic at the ports. Survivors that are argued unobservable are listed with their reasons, and one earlier survivor is proved equivalent.
     - the mutants check with ``--seed 2`` and ``--seed 3`` at both levels, ``make formal-survivors``, ``runs/mutants_2.rst``
   * - F8
     - Found when the top was rebuilt with the gated RTL: the tree builder does not balance the trees behind the register clock gates, so the top's ``clk_core`` registers spread over 282 ps and its ``hclk`` registers over 286 ps.
     - high
     - The trees behind the gates are built first, so the trees above them count the gates' delays, and one delay buffer keeps the top's registers at the lanes' latency. The deeper trees needed a placement density of 0.5 for detailed routing to close.
     - the clock report's skew lines and the flat timing script (``runs/make_signoff_3.rst``)
   * - G1
     - Chip power-on with VDDL off and ``rst_core_n`` and ``hresetn`` low from the start: the lane clock enable registers come up at random and keep their value until the synchronized core reset clears them, so a lane can get a clock edge at each of the first three ``clk_core`` edges with its supply off (1 or 2 edges at some lane in each of three random starts of the top, and 3 edges in 9 of 200 random starts of the power control alone). The integration notes said then that a lane whose supply is off never gets a clock edge.
     - low
     - Release 1.0 kept the RTL and stated the bound of three edges. Release 1.1 holds every lane clock gate off while ``rst_core_n`` is low, because only an input that is already low at power-on can stop the gates before the synchronized reset has had the clock edges it needs to clear the enable registers. The gate's enable is its enable register ANDed with ``rst_core_n``, one AND2 beside each gate fed from the input buffer of ``rst_core_n``, and a reset of the minimum length clears the registers before ``rst_core_n`` rises.
     - ``make lane-probes-sim``: the lane probes from a four-state start and 200 random starts on the RTL and on the top's final netlist, with no lane clock edge before power-up, and ``make lane-probes-sim-bad``, in which the same probe fails on a copy of the 1.0 RTL. The sign-off bench stays at the top's ports, where no lane clock pin shows, so this is the project's own check, and ``make signoff`` runs both. In release 1.1 the same checks ran on the patched RTL and the ECO's netlist.
   * - G2
     - Found in the review of release 1.1: ``rst_core_n`` falls with every lane checking. The lane clocks now stop at once, but the clamps close only when the synchronized reset acts, three ``clk_core`` edges later, so each lane's last result stays on ``pb_err_valid``, ``pb_err`` and ``pb_lock`` for up to three cycles. The pattern block sees one word reported up to three times, in place of the words that follow. Top ``resets`` fails with seeds 1 to 3 on the patched RTL and on the ECO's routed netlist (lane 5 shows ``pb_err_valid`` in cycle 11672 with no valid word driven 5 cycles earlier) and passes on release 1.0.
     - high
     - Release 1.1 also ANDs each lane's clamp enable register with ``rst_core_n`` ahead of the gate that opens the clamps in test mode, one AND2 beside that gate, so a lane's outputs read 0 within the bound that the constraints put on every path from ``rst_core_n`` (one period, less the ports' 550 ps budget). The pattern-block outputs then fall without a clock edge when ``rst_core_n`` falls, as the interface document and the integration notes state. The power intent is unchanged, because each strategy names the lane's first clamp pin, which the same enable tree drives. With the change top ``resets`` (seeds 1 to 6), ``power`` and ``power_sequence`` pass on the RTL, and the ECO's sign-off bench passes on the RTL and both netlists.
     - top ``resets`` with seeds 1 to 3, on the RTL and both netlists; the goal ``bench_max_core_reset_clear_edges`` of 0 in the top's sign-off configuration (``clk_core`` rising edges after a fall of ``rst_core_n`` that still see a lane output away from 0, measured by the bench at the top's ports), which ``make core-reset-clear-bad`` reads as 3 on a copy of the 1.0 RTL
   * - G3
     - Found in the review of release 1.1: a ``rst_core_n`` pulse shorter than its minimum length. The gates now see the pin directly, and on the routed ECO at SS lane 0's gate samples it 0.28 ns later in the cycle than the first stage of the synchronizer, lane 7's 0.14 ns later (538 and 677 ps from the pin to the gates, whose clock arrives at 271 ps, against 76 ps to the synchronizer, whose clock arrives at 526 ps). With that offset modelled in the RTL, a pulse of 0.35 ns that falls 0.1 ns after the synchronizer's sampling instant costs every lane one clock edge with no reset, and the top bench with every lane checking then reports errors on every lane. A pulse shorter than about three cycles that the synchronizer does see ends before the enable registers are cleared, so ``rst_core_n`` opens the gates again at an arbitrary instant. Release 1.0 ignored a pulse that its synchronizer missed.
     - low
     - The integration notes require every low pulse of ``rst_core_n`` at the block's pin to last its minimum length, because it now drives the lane clock gates directly, and no longer say that both resets may be asserted and released at any time. Release 2.0 closes the part that shows without delays (P3); the routed offset and a pulse that spans one edge stay open.
     - ``make short-pulse-sim`` for the part that 2.0 closes; none for the rest, because a reset shorter than its minimum length is outside the specification
   * - G4
     - Found in the review of release 1.1: ``rst_core_n`` falls with the lanes running, inside the set-up window of a lane gate's latch. In a transistor simulation of the kit's ICGx2 cell at SS (0.63 V, 100 C, 4 fF load), an enable that falls 18.86523 ps before the clock's rising edge gives a pulse that peaks between 0.15 and 0.46 V at the gate's output, which is a runt at the lane's clock pin. The fall is asynchronous, so no constraint keeps it out of that window.
     - low
     - Open. Any stop that acts without a clock edge, as the fix of G1 requires, has such a window. Here it is about 0.0001 ps wide, so about one fall in 10^7 with the lanes running meets it, and the lane is reset before it is used again, which clears any state that the runt upsets.
     - none
   * - H1
     - Found by reading the views as integration reads them: the top's timing views held the clock latency in the arcs of ``rst_core_n``, of ``hresetn`` towards ``clk_core`` and of ``hrdata`` from ``clk_core``, which the constraints bound by ``set_max_delay -ignore_clock_latency``. Against flat timing the inputs read 221 to 520 ps optimistic and the outputs 340 to 607 ps pessimistic, at 35 arcs in each corner.
     - high
     - The view generator moves those arcs by the latency, and stops if a bound in the constraints counts the latency. The integration notes tell the chip to bound these paths the same way.
     - ``make views-check-liberty`` at SS, TT and FF
   * - H2
     - Found by feeding the top at its bumps: the IR-drop check had fed every M9 strap along its whole length, which left out the sideways spread from bumps 50 um apart. Fed under 16 um pads, VDDL dropped 3.10% and VSS 2.32% against the top's 1.8%.
     - high
     - M8 and M9 straps as wide and close as the rules allow (1.9 um, each net every 8.7 um), the feed points written from the layout under 25 um pads, and a check that they match it. VDDL then drops 1.79% and VSS 1.27%, estimates with a thin margin.
     - the sign-off command's ``ir`` check with ``power.sources``, ``make bump-sources-check``, ``runs/ir_bumps_1.rst``
   * - P1
     - Review of the 2.0 plan: a spare flip-flop with a tied clock reads as an unclocked register to sign-off's constraint check and the flow's endpoint checks, and the scan swap, the stitcher and the floorplan check expect every flip-flop on a chain.
     - medium
     - The spare mix holds no flip-flop. Each cluster holds two AND2, an OR2, a NAND2, a NOR2, two inverters, two buffers, an AOI21, an OAI21 and an AO22 (with an inverter, a multiplexer, which the kit's libraries lack), and a low and a high tie that hold every input. The stitcher and the clock-tree step skip dont-touch cells, so they leave the spares and their ties.
     - ``make spare-check`` and ``make spare-check-top`` on the final layouts (30 and 32 clusters, no flip-flop), the early sign-off of both placed levels and CI's spare check on them; ``make spare-check-bad``
   * - P2
     - Review of the 2.0 plan: the grid's straps are at the widest and closest that the rules allow, and the bump split trades VDDL against VSS, so no drop can be promised below the top's 1.8%.
     - low
     - No aim is set below the specification's limits. The README gives the drop on VDDL, VSS and VDD at the top, and the lane's VDDL drop with the top's, against the 2.4% that 3% at 1.25 times the power leaves, all as estimates.
     - the sign-off command's ``ir`` check at both levels in the release run
   * - P3
     - Review of the 2.0 plan: G4 and the part of G3 that rests on the routed offset between the lane gates and the synchronizer cannot be shown by a bench without delays. The part of G3 that shows at zero delay is a pulse of ``rst_core_n`` of one to three cycles that the synchronizer sees but that ends before the enable registers clear.
     - medium
     - Release 2.0 ANDs the synchronized core reset into each lane clock gate's enable, so a pulse that has reached the synchronizer's second stage keeps the gates closed until the enable registers clear. A pulse that spans one ``clk_core`` edge still reopens the gates at its rise, as a missed pulse does, because only the first stage knows of it in time, and logic on a first stage breaks the synchronizer's structure. That case, G4 and the routed offset stay open.
     - ``make short-pulse-sim`` (pulses of 2, 2.5 and 3 cycles at four phases, lane probes, RTL and final netlist) and ``make short-pulse-sim-bad``, which fails on the 1.1 RTL with one edge a lane (``runs/fold_2_0.rst``)
   * - P4
     - Review of the 2.0 plan: 1.1 reached +9.2 ps on the paths from ``rst_core_n`` through the clamps to the pattern-block ports only through its ECO stage.
     - medium
     - The top's placement gives the clamps' ``rst_core_n`` a buffer and net of its own, repaired alone with the wire of the upper layers, and puts each lane's clamp enable register and gates above that lane's clamps, so the long wire lies on ``rst_core_n``'s own net. The lanes carry the hold delay of their result ports (45 ps of hold margin in the lane's constraints), so the top adds no hold buffer after the clamps, where it also delayed the closing.
     - ``runs/margin_1.rst``; the sign-off command's ``slack`` check and the goal ``setup_slack_ns`` of at least 30 ps
   * - P5
     - Review of the 2.0 plan: each own check needs a bad input that it is seen failing on, and the checks of 1.1 took the 1.0 netlist and the ECO's patches as theirs.
     - medium
     - The way back from 2.0 to 1.0 and to 1.1 is a set of patches in ``tests/releases/``, written by ``make_patches.sh`` there and applied to copies; the bad inputs take the RTL copies, since every failure they show appears on the RTL.
     - ``make lane-probes-sim-bad``, ``make short-pulse-sim-bad`` and ``make core-reset-clear-bad`` in ``make signoff`` and CI
   * - J1
     - Review of 2.0: power-on with ``rst_core_n`` and ``hresetn`` low and ``hclk`` starting only after ``rst_core_n`` rises. CLAMP_EN and LANE_RST are reset only on an ``hclk`` edge, and their synchronizers in the power control only by the core reset, so the lanes follow the POWER register's power-up value: 195 lane clock edges a lane, and clamps open for 126 cycles in one start, in 3 of 6 random starts.
     - medium
     - The synchronized host reset also clears the LANE_RST synchronizer, whose reset value requests a lane reset, so the lanes stay stopped until software powers them up. An ``hresetn`` now stops the lanes through its ``clk_core`` synchronizer without an ``hclk`` edge.
     - the review's own bench, 0 edges in the three failing starts after the fix; the lane probes and the top bench (``power_sequence``, ``resets``) pass on the changed RTL; ``make hclk-late-sim`` (lane probes with ``hclk`` from 200 ns, RTL and final netlist) and its bad input, the 1.1 RTL, in ``make signoff`` and CI
   * - J2
     - Review of 2.0: ``clk_core`` stopped through the whole of a ``rst_core_n`` reset. The synchronized reset never asserts, so after the rise the gates follow the enable registers' random values (1 to 3 edges a lane in 4 of 8 random starts).
     - low
     - The integration notes require ``clk_core`` to run for at least 16 cycles while ``rst_core_n`` is low, and limit the statement that no lane gets an edge whether or not ``clk_core`` runs to the time while ``rst_core_n`` is low.
     - none, because a reset without its clock is outside the integration notes
   * - J3
     - Review of 2.0: a ``rst_core_n`` pulse of two to three ``clk_core`` cycles that no ``hclk`` edge sees resets the ``clk_core`` side alone. A lane's settings crossing can be left without an update to resend, so READY stays 0 for that lane, and the last command is delivered again.
     - low
     - The integration notes say what such a pulse leaves and that software must assert ``hresetn`` and set the block up again; a pulse of the minimum length spans both clocks.
     - none, because the pulse is shorter than its minimum length
   * - J4
     - Review of 2.0: ``test_mode`` falls with both resets high, so the lanes run from the scanned-in state (1,600 lane clock edges in 200 ns in 3 of 6 starts, and the clamps open in one).
     - low
     - The integration notes' scan section requires ``test_mode`` to fall only while both resets are low, ``scan_en`` is 0 and both clocks run, and the resets to stay low for their minimum lengths after it.
     - none
   * - J5
     - Review of 2.0: the release counter still counts cycles of the enable registers, and its comment and the specification called them lane clock edges. A pulse that the gates see and the synchronizer misses removes a lane edge that the counter still counts.
     - low
     - The comment and the specification now say what the counter counts. The lane probes count real edges.
     - ``make lane-probes-sim``
   * - J6
     - Review of 2.0: a pulse whose fall meets the synchronizer's set-up window at the first edge it spans is seen one edge later, so a pulse of just over two cycles can act as one that spans one edge.
     - low
     - The specification's short-pulse table counts edges from the first that meets the fall with set-up margin.
     - none, because a zero-delay simulation has no set-up window
   * - Q1
     - Review of the 2.1 plan: an early clock branch for the input-port capture registers, to take out the gearbox hold cells. The lane view asks 50 to 60 ps of hold at the gearbox pins at FF against a minimum input delay of 0, and clock delay at SS is about 1.6 times that at FF, so the registers would move 81 to 97 ps at SS and end about 70 ps before the lane's mean, past the 50 ps bound. Held within 40 ps they gain only 33 to 37 ps at FF. The one recorded trial removed 193 input buffers, added 227 between registers and cost 70 ps of setup.
     - high
     - Hold recovery is left out of 2.1. The hold goals stay, and the top's hold cells are counted by class before and after, as a record only.
     - ``make repair-classes-top`` on the 2.0 and 2.1 tops, in ``runs/top_skew_1.rst``
   * - Q2
     - Review of the 2.1 plan: trading lane-row bump sites between VDDL and VSS to bring both rails to 1.65%. In the recorded trials 24 and 28 VDDL bumps took VDDL down by 0.05 and 0.16 points and VSS up by 0.62 and 0.63 points, and the hold cells of 2.0 have since added 0.23 points on VSS.
     - high
     - The aim is at most 1.70% on every rail of the top, held as a goal on the sign-off figure. Plans that add conductance are ranked with the router's grid analysis before a layout run, and the sign-off command judges the one chosen.
     - ``make ir-rank`` and the sign-off command's ``ir`` check, in ``runs/ir_bumps_2.rst``
   * - Q3
     - Review of the 2.1 plan: the feed-point script reads no bump map, so a new plan cannot be measured. It assigns each site by row and column parity and always writes 11 VDD, 20 VDDL and 35 VSS bumps, and its check applies the same rule. With straps cut it joins a bump to any strap of its net within 12.5 um in x at any height, so a north-row VDD bump would feed a south-channel strap 111 um away.
     - high
     - The bump map is a table of the specification (Floorplan, Bumps), read from one file by the grid script and the feed-point script. A bump joins only straps of its net that cross its pad, at points inside the pad. The check fails on a VDDL bump off the lanes, a VDD bump off the top's own cells, a site off the 50 um grid and a bump with no strap of its net under its pad.
     - ``make bump-sources-check`` and its five bad inputs
   * - Q4
     - Review of the 2.1 plan: a strap share set by each region's own load. The south channel's cells are on VDD, the lane rows have no VDD bump, and M7 over the lanes carries VDDL and VSS only, so their current crosses about 110 um of lane on M9. Keeping only the VDD straps of the side channels would leave a twelfth of the conductance on that run.
     - medium
     - The south channel's VDD current is counted as carried over the lanes: M8 and M9 keep VDD's third over the lanes, and the south channel's VDD drop is reported by name.
     - ``make ir-maps`` (``region=south_channel``) on the sign-off run of the 2.1 top
   * - Q5
     - Review of the 2.1 plan: a third fewer hold cells in the lane is not reachable by the named means, and the register-skew aim names no figure. The lane's classes total 1,284 cells, scan order by clock arrival is already in the flow, and advancing the SRAM clocks left sign-off hold at +2.0 ps against +10. The top's register skew reads 70.6 ps in the project's clock report and 55.5 ps in the sign-off command's figure on the same layout.
     - medium
     - Withdrawn with Q1. The skew aim is set on the project's clock report, the figure that 2.0 published, with the sign-off figure given beside it.
     - ``make clock-report`` and the sign-off command's ``clock_skew_ns`` on the 2.1 top, in ``runs/top_skew_1.rst``
   * - U1
     - Tests of 2.1: a slip of a pattern of long runs is never declared. A square wave of 128 ones and 128 zeros (P = 256) with its edges on word boundaries, slipped by 64 bits, leaves every second word with 64 errors and the words between right, so no run of SLIP_WORDS bad words forms. A 256/256 wave slipped by 3 bits leaves one word in four with 3 errors, under SLIP_BITS. The lane reports errors for as long as the stream runs.
     - high
     - A second rule (Specification, Lock and slip). The checker watches the error bits of one word at a time, and when they recur unchanged at the same phase in 8 successive periods the tracker searches again. A confirmed phase other than the checker's is taken over as a slip.
     - lane ``square``; model ``test_slip_of_slow_square_wave_relocks``
   * - U2
     - Tests of 2.1: 32 copies of one word followed by 32 of another (P = 4,096) never lock from about one start in 16. After a tie the next block came 16 words later, and where P / gcd(P, 64) is a multiple of 16 the blocks fell on one grid. With the run boundaries on that grid every block lies inside one run and ties.
     - high
     - After a round that accepts nothing, the next block starts at the first word whose phase lies 897 to 960 bits after the previous block's first word, so successive blocks overlap and every boundary between two bits lies inside a block within P / 897 + 3 rounds (Specification, Tracking).
     - lane ``preamble``; model ``test_run_pattern_locks_from_every_start``, ``test_blocks_hold_every_bit_boundary``
   * - U3
     - Tests of 2.1: SLIP_BITS took effect in the cycle it changed, while SLIP_WORDS waited for the next restart of the slip count. Written from 4 and 8 to 8 and 0 while locked, one-bit error words declared a slip on the fourth. TOLERANCE likewise changed in the middle of a round.
     - low
     - SLIP_BITS is taken with SLIP_WORDS at each restart, and the tracker takes TOLERANCE with the first word of each block.
     - lane ``errors``
   * - U4
     - Tests of 2.1: after ``rst_core_n`` falls, STATUS read SNAP_BUSY for one ``hclk`` cycle and a snapshot read waited, with no snapshot in flight. The ``clk_core`` end of the crossing was cleared first and its toggle came back before the ``hclk`` end was reset. The settings, PRELOAD and command crossings had the same shape.
     - low
     - The ``hclk`` copy of the core reset masks the ``hclk`` end's in-flight state of the snapshot, settings, PRELOAD and command crossings from the cycle it rises, one edge before its synchronous reset clears them (Specification, Clock-domain crossings).
     - top ``resets``
   * - S1
     - Review of the 2.2 plan: a recurrence that declared a slip at once would also fire on an error bound to one place in the pattern. P = 32,768 with one bit wrong at word 100 of every period declares a slip every 4,196 words and takes the same phase over again, so the lock drops about 115,000 times a second. A square wave of 1,024 ones and 1,024 zeros whose falling edge comes one bit late after the capture makes two phases equally good.
     - high
     - A recurrence starts a search with the lock held, and only a confirmed phase other than the checker's is a slip, so an error bound to one place changes nothing. The late edge of a slow square wave was left open in 2.2 and is mended in 2.3 (V2).
     - model ``test_error_at_one_place_declares_no_slip``
   * - S2
     - Review of the 2.2 plan: a pattern in which every 1,024-bit stretch occurs twice ties in every round and never locks, for example words A repeated 20 times, B, A repeated 21 times, B (P = 2,752).
     - medium
     - None in 2.2. Mended in 2.3 by the tie walk (V1).
     - lane ``preamble`` (``test_ties``); model ``test_tie_walk_locks_two_word_pattern``, ``test_tie_walk_steps_up_to_true_offset``
   * - S3
     - Review of the 2.2 plan: at a bit error ratio of 10^-2 most of the 9 words of a watch carry a random error, so a slip of a slow pattern is seen after several hundred periods on average, and after seconds at 2 x 10^-2.
     - medium
     - None in the rule. A shorter watch would let random errors start searches that the neighbouring phase of a square wave can win. The specification gives the times, and the first rule still declares a slip that leaves more than SLIP_BITS errors in SLIP_WORDS words.
     - model ``test_random_errors_declare_no_slip``
   * - S4
     - Review of the 2.2 plan: a recurrence that declared a slip at once would add about 3 x 10^-19 slips per word at P = 64 and a bit error ratio of 1/64, where the first rule gives 2.5 x 10^-25.
     - low
     - Answered by S1: random errors that recur only start a search, which confirms the checker's phase.
     - model ``test_random_errors_declare_no_slip``; lane ``errors``
   * - S5
     - Review of the 2.2 plan: at TOLERANCE 2 a 256/256 square wave fits five phases (totals 0, 4, 4, 8 and 8), so the sentence that such a pattern has exactly one fitting phase is wrong.
     - low
     - Reworded: such a pattern has exactly one phase with the lowest total on an error-free link.
     - lane ``square``
   * - S6
     - Review of the 2.2 plan: a next block placed a fixed 15 words later in the pattern waits up to P / gcd(P, 64) words, 32,767 at P = 32,767, and the bound of Q / 15 + 2 rounds is 60 times loose there.
     - low
     - The next block starts at the first word whose phase lies in a 64-bit window, 897 to 960 bits on, which a word reaches within P / 64 + 1 words. The bound is P / 897 + 3 rounds.
     - model ``test_blocks_hold_every_bit_boundary``
   * - V1
     - Tests of 2.2: a pattern of a word A 20 times, a word B, A 21 times and B (P = 2,752) never locks. Every stretch of 16 words occurs at two phases, so every round ties, and the block placement of 2.2 moves the blocks through the pattern without any block telling the two places apart.
     - high
     - A tie is resolved over a whole period rather than started again (Specification, Tracking). The tracker keeps one tied candidate as its hypothesis, named by an offset that is constant along the stream. A hypothesis that is tied in W rounds in a row, whose blocks cover more than P bits, is accepted. One that is not tied moves on to the next tied offset in increasing order. On an error-free link the true phase is tied in every round, so the walk reaches it and accepts it within (m + 1) W rounds of the first tie.
     - lane ``preamble`` (``test_ties``), ``reset`` (``walk_rounds_case``: a walk shorter than W would accept a wrong phase); model ``test_tie_walk_locks_two_word_pattern``, ``test_tie_walk_steps_up_to_true_offset``
   * - V2
     - Tests of 2.2: a square wave of 1,024 ones and 1,024 zeros whose falling edge comes one bit late after the capture loses its lock in one of four runs. The recurrence watch starts a search, a block that holds the late edge and not the other one fits the phase one bit on and rejects the learned phase, and a confirmed phase other than the checker's is taken over as a slip, although it has as many wrong bits a period.
     - medium
     - A search started by recurring errors that confirms another phase weighs the two phases over exactly one pattern period and hands the new one over only if it has fewer wrong bits (Specification, Lock and slip).
     - lane ``square`` (``test_late_edge``); model ``test_moved_edge_keeps_learned_phase``, ``test_recurring_slip_is_weighed_before_hand_over``
   * - W1
     - Review of the 2.3 plan: weighing on blocks placed as in a round, 897 to 960 bits apart, counts the bits where the blocks overlap twice. With the late edge in an overlap and the other edge outside one, the phase one bit on reads better and the slip of V2 remains.
     - high
     - The weighing counts exactly P consecutive pattern bits. Each block starts at the live word that holds the next bit to count and masks the bits before it, and the last block masks the bits after the P-th.
     - model ``test_weighing_counts_one_period``; lane ``square`` (``test_late_edge``), ``commands`` (``weighing_edge``: a block that starts inside a word), ``slip_p20`` (``weighing_last_bit``: a weighing that ends inside a word)
   * - W2
     - Review of the 2.3 plan: a walk that accepts a tied candidate at once would accept a phase next to the true one of a slow square wave at TOLERANCE 2 whenever a block lies inside a run. A walk that weighs each tied pair over a period costs up to a thousand weighings for a square wave with runs of 2,048 bits.
     - high
     - A hypothesis is accepted only after W tied rounds in a row, and a tied candidate matches its block exactly on an error-free link, so a neighbouring phase fails at the first block that holds an edge. Rounds, their block placement and the accept rule of a round that does not tie are those of 2.2, so a pattern that locked in 2.2 locks in the same rounds.
     - lane ``square``, ``preamble``
   * - W3
     - Review of the 2.3 plan: with bit errors the true phase can drop out of a tied set, because an error word raises its total while another phase matches exactly. The walk can then move past the true offset.
     - low
     - None in the rule. The walk wraps round at P and reaches the true offset on its next lap. The bound of (m + 1) W rounds is stated for an error-free link.
     - none
   * - W4
     - Review of the 2.3 plan: with random errors on top of a late edge, both phases see the same live bits, and they differ only at the two edges. An error on the bit of the edge that the learned phase gets right tips the weighing, so at a bit error ratio b about one weighing in 1 / b hands the phase one bit on over, compared with every 9 periods before.
     - low
     - None, because in that period the phase handed over did have fewer wrong bits. The rule compares the counts of one period.
     - none
   * - W5
     - Review of the 2.3 plan: the weighing delays the hand-over of a slip that the recurrence watch finds by up to P / 961 + 2 blocks, about 20,000 cycles at P = 32,768. A slip declared by the first rule is not weighed.
     - low
     - None. The relock times of the slips in the lane bench stay inside the bench's bounds.
     - lane ``square``
