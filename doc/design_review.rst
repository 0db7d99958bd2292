Design review
=============

The plan was reviewed against the requirements before design work began. Each finding below was shown with a failing case, and the plan was changed as stated. A second set of cases (C1 to C3) came from a later reading of the plan and the requirements, and F1 and F2 from checks on the finished layouts. A review of the clock-gating change (Specification, Clock gating and Lane clocks) worked the power-up, power-down, reset, settings and scan cases through the RTL and found G1. Tests named here are runs of the top-level bench (``tb/upl_top_tb.sv``, selected by ``+test=NAME``) or of the lane bench (``tb/upl_lane_tb.sv``), unless a flow run is named.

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
   * - G1
     - Chip power-on with VDDL off and ``rst_core_n`` and ``hresetn`` low from the start: the lane clock enable registers come up at random and keep their value until the synchronized core reset clears them, so a lane can get a clock edge at each of the first three ``clk_core`` edges with its supply off (1 or 2 edges at some lane in each of three random starts of the top, and 3 edges in 9 of 200 random starts of the power control alone). The integration notes (Supplies and power-down) say that a lane whose supply is off never gets a clock edge.
     - low
     - No RTL change, because such an edge only drives the clock input of an unpowered lane, as ``clk_core`` did at every lane before the lane clocks were gated, and the lane is reset before use. The integration notes now state the rule from the first ``clk_core`` reset on, and the bound of three edges at power-on.
     - ``make lane-probes-sim``: the top bench with checks at the lanes' ports, from a four-state start and three random starts, counts the edges at every lane's ``clk_core`` pin at power-on (at most three) and after LANE_RST is set (none)
