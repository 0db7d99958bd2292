eco_1
=====

Release 1.1 holds every lane clock gate off while ``rst_core_n`` is low (review finding G1) and closes
the clamps with it (G2). It is an ECO on the routed top of release 1.0: ``make layout-eco`` runs
``flow/top_eco.tcl`` on ``build/upl_top/route.odb``, which ``make`` builds from the 1.0 sources, and
``signoff/upl_top_eco.toml`` judges the result, with a ``[frozen]`` table whose start is that database
written as DEF. The RTL changes are ``eco/upl_top.patch`` and ``eco/upl_power.patch``, and the bench's
is ``eco/upl_top_tb.patch``, all applied by ``make eco-sources`` to copies in
``build/upl_top_eco/src``. The reference netlist for the equivalence checks is the patched RTL through
the top's own synthesis script (``make synth-eco``, 14,809 cells against 14,764).

Cells added and nets rerouted
-----------------------------

The script adds the gates beside the cells that they serve, then locks every cell of the start and
lets the legalizer place only the new ones::

   eco: eco_lane_clock_and_0 beside g_lane\[0\].u_lane_clock_gate.u_icg at 74.30 116.10 um
   eco: eco_lane_clock_and_7 beside g_lane\[7\].u_lane_clock_gate.u_icg at 1026.86 116.10 um
   eco: eco_clamp_and_0 beside _15385_ at 297.32 111.51 um
   eco: eco_clamp_and_7 beside _15392_ at 796.07 111.78 um
   eco: 35 cells added in all
   eco: 53 nets routed again in all

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - cells
     - count
     - where
   * - AND2 between each lane clock enable register and its clock gate, with ``rst_core_n``
     - 8
     - beside each gate, in the north channel over its lane (x = 74 to 1,027 um)
   * - AND2 between each clamp enable register and the OR gate that opens the clamps in test mode
     - 8
     - beside each OR gate, x = 297 to 796 um, where 1.0 placed the clamp enable registers
   * - buffers and inverters on the new ``rst_core_n`` nets, from repair
     - 19
     - along the north channel from the ``rst_core_n`` pin (x = 547 um)

The 53 nets that the script rerouted are the 8 enable nets that it split at each clock gate, the 8 clamp
enable register nets, the ``rst_core_n`` port and input buffer nets and the new nets. The router moved
neighbours as well, and sign-off counts 625 nets whose wires differ from the start. Sign-off's
``frozen`` check passed: no start cell moved, removed or resized, the ports, pins, pin order, outline
and clock tree as in the start, 35 cells added.

1.0 and 1.1
-----------

Figures of the release run ``make_signoff_5``, which made both tops from a clean checkout: the sign-off
command at the 1.0 top and on the ECO, and the project's own checks on each. The 1.0 figures equal
those of ``make_signoff_4``, and the ECO's those of its recorded run.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - 1.0
     - 1.1
   * - setup, worst of every mode and corner (sign-off)
     - +61.7 ps
     - +9.2 ps
   * - hold, worst (sign-off, FF)
     - +7.9 ps
     - +8.0 ps
   * - ``clk_core`` port skew at SS (limit 50 ps)
     - 49.3 ps
     - 49.4 ps
   * - flat timing, setup (SS) and hold (FF)
     - +41.9 ps, +10.1 ps
     - +22.2 ps, +10.1 ps
   * - static IR drop VDDL, VSS, VDD at the bumps (limit 1.8%)
     - 1.79%, 1.27%, 0.59%
     - 1.79%, 1.27%, 0.59%
   * - power at the workload, TT
     - 178.35 mW
     - 178.36 mW
   * - cells of the routed top
     - 22,251
     - 22,286
   * - lane clock edges at an unpowered lane from power-on, four-state and 200 random starts
     - up to 3 a lane, up to 24 in all, in every start (``make lane-probes-sim-eco-bad``)
     - 0 in every start, RTL and netlist (``make lane-probes-sim-eco``)

The worst setup path of 1.1 is new: ``rst_core_n`` through a clamp to ``pb_err_valid[7]``, bounded by
the SDC's one period less the port's 550 ps budget, in sign-off and in flat timing alike. The clocked
paths keep the slack of 1.0. SLVT cells are 7.36% of the 1.1 top (7.3% in 1.0), and the eight lane
clock pins and 89.4% of the registers are gated in both.

What went wrong on the way
--------------------------

- The first ECO added only the lane clock gates' AND2. Its own sign-off bench failed ``resets`` with
  seeds 1 and 3, and the review of the change found the cause (G2): the lane clocks stopped at once
  while the clamps waited for the synchronized reset, so each lane's last result stayed on the
  pattern-block ports for up to three cycles. The clamp enables now follow ``rst_core_n`` too.
- The top's Liberty view of ``rst_core_n`` was 188 ps pessimistic against flat timing, because the
  generator moved the arc by the latest latency of its bounded ends (a synchronizer) while the worst
  end was now a clock gate, whose clock arrives 188 ps earlier. It now moves each arc by the latency of
  the end with least slack, and the 1.0 views come out unchanged.
- With the clamp AND2, the paths from ``rst_core_n`` to the pattern-block ports missed the SDC's
  bound by 89.7 ps after the first repair. The platform's estimate for signal wires carries the
  resistance of M2 and M3, so repair placed a repeater every 31 um, while the router takes these
  nets on M5 to M7. With the estimate taken from M5, the clamps' ``rst_core_n`` taken from the port
  itself, and repair rounds on the extracted routes, the flow reads +19.3 ps. An earlier layout that
  the flow read at +10.2 ps missed by 3.5 ps at sign-off (``rst_core_n`` to ``pb_err_valid[7]``), so
  the rounds on the routes work to a margin of 25 ps.
- A new net and a new cell under one name (``eco_lane_clock_enable_0``) stopped sign-off's netlist
  reader; the cells are now ``eco_*_and_k`` and their nets ``eco_*_enable_k``.
- In the release run (``make_signoff_5``) the view script stopped on the 1.1 top, because a bounded
  path from ``rst_core_n`` now ends at the ``pb_*`` ports through the clamps. Such a path is now taken
  as a combinational arc. The Liberty check then paired no relation at those 24 ports, because flat
  timing named the output's clock at the end of such a path and the view's session none; it now
  names none in both, and the two agree within 0.7 ps.
- A probe bound into ``upl_lane`` from the bench, so that the sign-off bench could count lane clock
  edges, was refused by sign-off's design check as reaching inside the design. The ECO's goal on
  that figure stays open in ``signoff/pending`` (a 'tool:' row), and the lane probes stand in.

Not run here: DRC on other seeds than the default draw of windows (two more draws, on the same layout, are
``runs/drc_seeds_2.rst``).
