views_liberty_1
===============

The own check ``views-check-liberty`` failed in ``make_signoff_11`` at TT and FF: the top's Liberty
views gave the setup of ``rst_core_n`` at ``clk_core`` 16.1 and 22.8 ps more slack than flat timing
(tolerance 10 ps). SS passed.

Cause
-----

The SDC bounds ``rst_core_n`` by ``set_max_delay -ignore_clock_latency`` to every endpoint, and the
view's arc for such a port is moved by the clock latency of the end that the bound leaves least
slack. At TT and FF the flat worst path ends inside lane 1, at the scan input of
``u_tracker.u_compare.part_count_q[311]``, reached through the clamp on lane 1's ``scan_in[7]``, with
457.0 ps of slack at TT. In the view's own session the lanes are Liberty cells, and the same bound
to ``g_lane[1].u_lane/scan_in[7]`` read 598.0 ps, because the lane view's setup arc at that pin
already credits the clock insertion of the register behind it, which flat timing under
``-ignore_clock_latency`` never sees. The move was therefore set by the reset synchronizers' ends
(485.1 ps, moved by their latency, +340.0 ps at TT), and the view was optimistic by the difference.

Fix
---

``flow/top_lane_views.tcl`` writes, beside each lane view, a table of the lane's input pins with the
early clock arrival at the register that ends the pin's worst setup path
(``build/upl_top/lane/upl_lane_CORNER.insertion``). ``flow/top_views.tcl`` reads it, and for a
bounded end at a lane pin takes that insertion off the slack and adds it to the latency, so the end
stands as the register inside the lane would. The ``rst_core_n`` arc is now moved by +352.3 ps at TT
(+340.0 before); SS is unchanged at +468.7 ps.

Run
---

On the layouts of ``e908d4e``, rebuilt into an empty build and the same as those of
``make_signoff_11``, the views were written by the changed scripts into a folder of their own and
``make views-check-liberty`` was run on them::

    VIEW corner=SS relations=1363 ports=656 optimistic_ps=0.25 pessimistic_ps=-1.68 faults=0 ports_failed=0 result=PASS
    VIEW corner=TT relations=1363 ports=656 optimistic_ps=3.79 pessimistic_ps=-1.22 faults=0 ports_failed=0 result=PASS
    VIEW corner=FF relations=1363 ports=656 optimistic_ps=1.99 pessimistic_ps=-0.97 faults=0 ports_failed=0 result=PASS

.. list-table::
   :header-rows: 1

   * - ``rst_core_n`` setup, view against flat
     - SS
     - TT
     - FF
   * - ``make_signoff_11`` (before)
     - within 10 ps
     - +16.1 ps
     - +22.8 ps
   * - this run
     - at most +0.25 ps
     - +3.79 ps
     - +1.99 ps

The remaining 2 to 4 ps come from the tables being read at the SDC's slews while flat timing uses
each stage's own. ``views-check-liberty-bad`` was not run here; the release run runs it.
