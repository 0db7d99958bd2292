fold_2_0
========

Release 1.1 changed the power control as an ECO on the routed 1.0 top, with its RTL and bench changes
kept as patches. Release 2.0 writes the change into ``rtl/`` as a design change and lays both levels
out again from that RTL.

What changed in the RTL
-----------------------

- ``upl_power`` takes ``rst_core_n`` and the synchronized host reset. Each lane clock gate's enable
  is its enable register ANDed with ``rst_core_n`` and with the inverse of the synchronized core
  reset (``core_running``), and each lane's clamp enable is its register ANDed with ``rst_core_n``.
  Synthesis maps these with the rest of the power control, so the layout holds no cell added beside a
  gate.
- The synchronized core reset in the gate enable closes the part of review finding G3 that shows
  without delays: a pulse of ``rst_core_n`` that the synchronizer's second stage has taken before the
  pulse ends no longer reopens the gates at its rise. A pulse that spans one ``clk_core`` edge still
  does, as a missed pulse does, because only the synchronizer's first stage knows of it in time, and
  logic on a first stage breaks the synchronizer structure that the crossing check holds.
- The clamps take ``rst_core_n`` alone. With the synchronized reset in the clamp enable as well, the
  path from the synchronizer in the middle of the strip to the far lanes' pattern-block ports missed
  at placement (-29 ps at SS on ``pb_lock[7]``), so after a pulse shorter than about three cycles the
  clamps reopen from the rise until the clamp enable registers are set (Specification, Short pulses).
- Review of 2.0, finding J1: the LANE_RST synchronizer is also cleared by the synchronized host
  reset, since LANE_RST itself is reset only on an ``hclk`` edge and ``hclk`` may start after
  ``rst_core_n`` has risen.

Checks
------

======================================================  =====================================  ==========================
check                                                   release 2.0 RTL                        bad input
======================================================  =====================================  ==========================
``signoff --only design,bench`` (top)                   14 of 14, 16 of 16                     
``signoff --only coverage`` (top, lane)                 99.64% and 98.82%; 100% and 99.68%     
``make lane-probes-sim-rtl`` (four-state, 200 random)   201 of 201 pass, power-on edges 0       1.0 RTL: 21 of 21 fail
``make short-pulse-sim-rtl``                            0 lane edges after pulses of 2 to 3     1.1 RTL: 1 edge a lane
                                                        cycles
``make core-reset-clear-bad``                           (goal 0 in the sign-off bench)         1.0 RTL: 3
======================================================  =====================================  ==========================

The bad inputs are copies of the RTL patched back to 1.0 and 1.1 (``tests/releases/``, written by
``make_patches.sh`` there), which make keeps under ``build/sims/releases``; the copies equal the RTL
of ``d5b33c9`` and of ``8f5a93f`` with its ``eco/`` patches, byte for byte.

The short-pulse test (``+test=short_pulses``, with the lane probes) lets ``rst_core_n`` fall for 2,
2.5 and 3 cycles at 0.10, 0.35, 0.60 and 0.85 ns after a ``clk_core`` edge with every lane checking.
On 1.1 the 2-cycle pulses and the 2.5-cycle pulses at 0.10 and 0.35 ns give each lane one clock
edge before its reset; the 3-cycle pulses end after the enable registers have cleared and pass on
both. Pulses of one cycle give one edge a lane on 2.0 as on 1.1, and stay open with G3.

Not done
--------

The netlist runs of the lane probes and the short-pulse test wait for the routed top and run under
``make signoff``. The zero-delay simulations cannot show the gate glitch of G4 or the routed offset
between the gates and the synchronizer of G3, which stay open.
