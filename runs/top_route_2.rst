top_route_2
===========

The route stage now runs repair_design once with ``scan_en`` and ``test_mode`` free of case
analysis, after the repair at global route and before detailed routing, so that the scan enable
nets are held to the slew limit as sign-off holds them. The stage and the final stage also count
slew violators with both ports free. The tree stage and everything before it were unchanged from
``top_route_1``::

   route_slew ss: wns -53.1 ps, tns -2305.2 ps, hold 23.1 ps
   route_extracted ss: wns 26.2 ps, tns 0.0 ps, hold 30.8 ps
   slew with scan free: 0 pins over the limit

The repair with a 10% slew margin also resized 2,404 cells and buffered other long nets, which cost
32 ps of setup at SS after the routed repair. The worst setup path at SS is now a
``clk_core`` path, and ``hclk`` paths cross the channel through chains of slew buffers with over
400 ps of slack.

.. list-table::
   :header-rows: 1

   * - figure
     - ``top_route_1``
     - ``top_route_2``
   * - slew violators with scan free, flow
     - 33
     - 0
   * - setup at SS, flow (final)
     - +58.4 ps
     - +26.2 ps
   * - hold at SS, flow (final)
     - +37.6 ps
     - +30.3 ps
   * - setup at FF, flow (final)
     - +227.9 ps
     - +196.2 ps
   * - hold at FF, flow (final)
     - +13.7 ps
     - +10.1 ps
   * - router violations
     - 0
     - 0
   * - sign-off electrical
     - FAIL, 33 pins over 0.32 ns
     - PASS

Sign-off on this ``final.def`` passed all five groups::

   PASS  placement    4 of 4 items passed, 33 s
   PASS  electrical   19 of 19 items passed, 189 s
   PASS  slack        54 of 54 items passed, 189 s
           note: timed by the project's Liberty views as given, not flat: upl_lane
   PASS  routing      6 of 6 items passed, 224 s
   PASS  clocks       24 of 24 items passed, 419 s
   figures: ... cell_area_um2=3743.3 wire_length_um=3.6084e+05 period_ns=1 setup_slack_ns=0.028472 hold_slack_ns=0.009368
   SIGNOFF PARTIAL upl_top (not signed off): 5 passed; not run: ...

Clock figures
-------------

Arrivals are at SS on the final layout, late and derated. A lane's own registers see its pin's
arrival plus its tree, 197 to 208 ps at SS by its view. Latency ranges run from the earliest early
arrival to the latest late one, so they hold the OCV derates.

.. list-table::
   :header-rows: 1

   * - figure
     - after the tree (estimated)
     - final (extracted)
   * - ``clk_core`` at the eight lane pins, SS
     - 323.8 to 328.0 ps
     - 304.2 to 327.9 ps
   * - top registers on the lanes' taps, SS
     - 510.5 to 527.2 ps
     - 489.3 to 532.7 ps
   * - ``clk_core`` register latency, SS / FF
     -
     - 426.5 to 532.7 / 262.7 to 329.7 ps
   * - ``hclk`` register latency, SS / FF
     - 270.9 to 282.0 ps (tree builder)
     - 222.0 to 278.0 / 136.6 to 171.6 ps

The lane pins spread by 4 ps after the tree and by 24 ps after routing. The four centre lanes are
later than the outer ones, although the routed trunk segments differ by at most 13 um (68.7 to
81.6 um between repeaters). Two changes to the route stage were tried in ``build/h_top_route`` and
not kept:

.. list-table::
   :header-rows: 1

   * - route stage
     - lane pins at SS
     - setup at SS after routed repair
   * - as kept
     - 304.2 to 327.9 ps
     - +26.2 ps
   * - trunk held to M4 to M7
     - 306.2 to 328.8 ps
     - -7.2 ps
   * - trunk at double width and spacing
     - 304.7 to 323.6 ps
     - -24.5 ps

The cause of the spread was not found. Sign-off's clock checks count only the top's own registers,
and they passed.

What was not run: flat timing across the lanes, and every sign-off group other than the five above
(DRC, LVS, antenna, power grid and IR drop among them).
