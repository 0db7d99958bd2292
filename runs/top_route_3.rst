top_route_3
===========

The clamp check on the final top of ``top_route_2`` failed. 115 of the 640 lane outputs reached their
clamps through a buffer on VDD, whose input would float while the lane is off::

   lane 7: 80 outputs, 80 clamps, ... 28 faults
   g_lane[7].u_lane/res_err drives hold4550/A (BUFx4_ASAP7_75t_L), not the data pin of a lane 7 clamp
   CLAMP-CHECK FAIL 115 lane outputs with an open or a load other than their clamp, 115 clamps not driven by their lane

The check passed on the placed top and on the top after the clock tree, so the buffers came from the
route stage. 27 were hold buffers from the repair at global route (``res_valid``, ``res_lock`` and
``res_err`` of every lane, and four status bits), and 88 were long-wire buffers from the slew repair
with ``scan_en`` free (five bits of ``sts_min_count``, five of ``sts_search_cycles`` and
``scan_out[6]``, in every lane).

The nets from the lanes' outputs to their clamps are now marked do-not-touch at the start of the
place, clock-tree and route stages, so repair buffers the clamps' outputs instead. The flat timing
and clock reports also found two delay chains of four buffers each, beside lanes 0 and 7, that no
register hangs on. The clock-tree stage now takes out a chain that no register is nearest to. Both
changes are in the commits after ``26410e2``, and the top was rebuilt from its floorplan.

.. list-table::
   :header-rows: 1

   * - figure
     - ``top_route_2``
     - do-not-touch only
     - do-not-touch, chains removed
   * - lane outputs through a buffer
     - 115
     - 0
     - 0
   * - hold buffers at global route
     - 1,441
     - 1,385
     - 1,279
   * - buffers from the slew repair with scan free
     - 5,173
     - 5,086
     - 206
   * - setup at SS, flow (final)
     - +26.2 ps
     - +6.1 ps
     - +53.7 ps
   * - hold at FF, flow (final)
     - +10.1 ps
     - +9.4 ps
     - +10.6 ps
   * - sign-off setup, worst of every corner and mode
     - +28.5 ps
     - +7.9 ps
     - +81.5 ps
   * - sign-off hold
     - +9.4 ps
     - +8.7 ps
     - +10.1 ps
   * - sign-off clock skew, ``clk_core`` registers
     - 40 ps
     - 41.7 ps
     - 57.5 ps
   * - sign-off port skew
     - 21.7 ps
     - 25.2 ps
     - 35.4 ps
   * - router violations
     - 0
     - 0
     - 0

The sign-off figures come from ``signoff run signoff/upl_top.toml --only slack,electrical,clocks,routing``,
which passed all four groups on both new layouts::

   PASS  electrical   19 of 19 items passed, 182 s
   PASS  slack        54 of 54 items passed, 183 s
   PASS  routing      6 of 6 items passed, 165 s
   PASS  clocks       24 of 24 items passed, 485 s
   figures: wire_length_um=3.6246e+05 period_ns=1 setup_slack_ns=0.081491 hold_slack_ns=0.010057

The slew repair with scan free buffered 25 times fewer nets in the last run, though only the eight
chain buffers and the order of the cells had changed. Why the repair is so sensitive to them was not
investigated. Setup at SS moves by tens of picoseconds between such runs, so it is judged by sign-off
and by flat timing, not by the flow's own figure.
