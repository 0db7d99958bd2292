hclk_late_1
===========

Review finding J1 of release 2.0 (power-on with ``hclk`` starting only after ``rst_core_n`` rises)
had been shown only by the review's own bench. This run adds the case to the project's checks.

What was added
--------------

- The top bench takes ``+hclk_start_ns=N``, which delays the first ``hclk`` edge by ``N`` ns rounded
  down to whole ``clk_core`` periods, so that ``hclk`` edges still never meet ``clk_core`` edges. No
  run of the sign-off command's bench passes it, so its runs are unchanged.
- ``make hclk-late-sim`` runs the lane probes (``+test=power_sequence`` with ``LANE_PROBES``) with
  ``+hclk_start_ns=200``: ``rst_core_n`` rises at about 23.9 ns and the first ``hclk`` edge comes at
  201 to 205 ns, so ``hresetn`` stays low for about 180 ns with no ``hclk`` edge. The probes fail on
  any lane clock edge before the bench powers the lanes up and on any clamp that opens without a
  reset hold of 64 lane clock edges. It runs the four-state start and 40 random starts on the RTL
  (``make hclk-late-sim-rtl``, in CI) and the same on the top's final netlist.
- ``make hclk-late-sim-bad`` runs it on the 1.1 RTL (the copy made by ``tests/releases/to_1_1``),
  whose LANE_RST synchronizer is reset by the core reset alone.
- ``make_patches.sh`` wrote the release patches of the top bench again.

Results
-------

In the working build, on the layouts of ``top_signoff_2`` (top DEF ``2de24d9c583b``), one start at a
time:

- RTL: 41 starts, 0 failed, largest ``power_on_lane_edges`` 0.
- Final netlist: 41 starts, 0 failed, largest ``power_on_lane_edges`` 0; 24 clamp openings checked in
  each, the shortest after a reset hold of 65 lane clock edges.
- 1.1 RTL: 12 of 21 starts failed on a lane clock edge at power-on or an early clamp opening, no
  start failed otherwise; the four-state start fails from the first lane clock edge at 29.5 ns. The
  largest ``power_on_lane_edges`` read 40, where the bench stops a run at its 40th failure.
