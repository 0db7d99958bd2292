eco_goal_1
==========

Why the ECO's goal moved
------------------------

The sign-off configuration of release 1.1 (``signoff/upl_top_eco.toml``) held the goal
``bench_max_power_on_lane_edges``: no lane clock edge at an unpowered lane from power-on. The sign-off
bench sees only the top's ports, and may not reach inside the design, and no port of the top shows a
lane's clock pin, so no sign-off bench could give that figure, and the goal stood in
``signoff/pending`` as an open row. A target that the sign-off command does not measure is the
project's own check: a short script under ``make signoff`` that prints its figure, fails the run when
it misses, and is seen failing on a bad input. The lane clock target had that check already, so only
the goal moved:

- ``make lane-probes-sim-eco`` (``flow/eco_sims.mk``) runs the top bench with the lane probes from a
  four-state start and 200 random starts, on the patched RTL and on the ECO's routed netlist. It
  prints the largest ``power_on_lane_edges`` and fails above 0. ``make lane-probes-sim-eco-bad`` runs
  the same probe on the 1.0 netlist, where some starts must fail on a lane clock edge at power-on.
  Both are steps of ``make signoff``.
- The goal of the ECO's configuration is now one that its bench measures at the top's ports and that
  the ECO changes: ``bench_max_core_reset_clear_edges``, with a maximum of 0.

The figure
----------

Review finding G2: in release 1.0 the clamps close only when the synchronized core reset acts, so
after ``rst_core_n`` falls with the lanes checking, each lane's last result stays on ``pb_err_valid``,
``pb_err`` and ``pb_lock`` for up to three ``clk_core`` cycles. Release 1.1 closes the clamps as
``rst_core_n`` falls.

The bench (through ``eco/upl_top_tb.patch``) watches every fall of ``rst_core_n`` after its first
release. From the fall it counts the ``clk_core`` rising edges that still see any of the 24 outputs
``pb_err_valid``, ``pb_err`` and ``pb_lock`` away from 0 (read at the edge, before the edge's own
updates; an edge in the time step of the fall is not counted), until they all read 0. The run prints
the largest count as ``FIGURE core_reset_clear_edges N``, and lists each fall with its phase after
the last ``clk_core`` rise and the number of lanes that the bench holds to be checking. The sign-off
command takes ``bench_max_core_reset_clear_edges`` over the runs. The 1.0 configuration and its bench
are not touched.

Falls with all eight lanes checking, in the runs of the ECO's sign-off bench (from
``build/signoff/upl_top_eco/bench`` of the full sign-off run below); each resets run has 61 more
falls, with the lanes stopped:

.. list-table::
   :header-rows: 1

   * - run
     - falls with every lane checking
     - phase after the last ``clk_core`` rise (ns)
     - ``core_reset_clear_edges``
   * - ``test=counters``
     - 1
     - 0.78
     - 0
   * - ``test=power_sequence,seed=2``
     - 2
     - 0.39, 0.00
     - 0
   * - ``test=resets,seed=1``
     - 2
     - 0.78, 0.00
     - 0
   * - ``test=resets,seed=2``
     - 2
     - 0.39, 0.20
     - 0
   * - ``test=resets,seed=3``
     - 2
     - 0.00, 0.00
     - 0

A phase of 0.00 is a fall in the time step of a ``clk_core`` rise. The gate-level runs of the same
check (synthesized and final netlists, three random starts and all ones each) print the same falls and
0 in every run. Those runs have no cell delays, so the goal shows that the clamps close with no clock
edge; the delay from the pin through the clamps is bounded by the constraints and judged by timing.
Four phases in nine falls is a sample, not a sweep of the cycle.

On the 1.0 RTL
--------------

``make core-reset-clear-eco-bad`` runs the patched bench against the 1.0 top's RTL in the simulator of
``tools/README.rst``, with ``+test=resets +seed=2``. It reads 3, and fails unless it reads at least 1
with at least one fall with every lane checking::

   rst_core_n falls: 63, 2 with every lane checking; phase after the last clk_core rise (ns)/lanes checking: 0.39/8 1.00/8 0.90/0 ...
   FIGURE core_reset_clear_edges 3
   BENCH PASS

The phases differ from those of the sign-off bench because the two simulators draw the random delays
of the bench differently.

Runs
----

- ``signoff run signoff/upl_top_eco.toml --record -j 8``, from the files of the commit that brought
  this record (before it was committed), on the layouts that ``make_signoff_6`` rebuilt (final DEF
  of the ECO ``2444e44f4313...``, lane ``5780cf6b9aa7...``, 1.0 top ``122806594add...``), not in
  release mode: SIGNOFF PASS, 30 checks passed, ``goals`` 6 of 6 with
  ``bench_max_core_reset_clear_edges`` 0; ``mutants`` 28 of 30 and 19 of 20 as before, DRC 2,185 s,
  36 min in all. ``--record`` added ``bench_core_reset_clear_edges`` 0 to ``runs/signoff.csv``; the
  other 17 figures of the ECO were written again unchanged.
- The release run with this configuration is ``make_signoff_7`` (``runs/make_signoff_7.rst``), from a
  clean checkout of ``8f5a93f``: SIGNOFF PASS in release mode at the lane, the 1.0 top and the ECO, and
  70 of 70 steps passed. That commit is release 1.1.
