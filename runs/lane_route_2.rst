lane_route_2
============

The fixes of ``lane_route_1`` (a clock buffer for each SRAM, input buffers) were run from the clock
tree stage on the same placed lane, RTL ``ae2a95cd97cf``. All five sign-off groups passed on
``final.def``::

   PASS  placement    4 of 4 items passed, 18 s
   PASS  electrical   13 of 13 items passed, 95 s
   PASS  slack        36 of 36 items passed, 95 s
           note: paths that touch fakeram_256x64 are estimates: the timing views are typical only
   PASS  routing      6 of 6 items passed, 104 s
   PASS  clocks       10 of 10 items passed, 205 s
   figures: ... setup_slack_ns=0.039759 hold_slack_ns=0.01147
   SIGNOFF PARTIAL upl_lane (not signed off): 5 passed; not run: ...

The worst setup path runs from the tracker's ``live_phase`` through a 16-bit carry chain of full
adders into ``confirm_phase``, with 27.8 ps of slack at SS by the flow and 39.8 ps by sign-off.
In ``lane_route_1`` the flow gave it 77.6 ps. The rebuilt tree now clocks its launch register at
201 ps and its capture register at 167 ps at SS (derated, 25 ps of which CRPR gives back). The cause
of that spread was not looked into further, since the path meets. The worst hold is a scan path at
FF (``sts_period[0]`` to ``sts_min_count[9]/SI``).

.. list-table::
   :header-rows: 1

   * - figure
     - ``lane_route_1``
     - ``lane_route_2``
   * - clock slew at typical, worst register
     - 70.3 ps, 37 pins over 60 ps
     - 29.9 ps
   * - ports without a buffer
     - 5
     - 0
   * - SRAM clock latency at SS on the final layout, derated
     - up to 248 ps
     - up to 220 ps
   * - hold buffers inserted
     - 1,258 + 433 + 555
     - 934 + 282 + 561
   * - setup at SS, sign-off
     - +103.9 ps
     - +39.8 ps
   * - hold at FF, sign-off
     - +12.2 ps
     - +11.5 ps
   * - cells (taps in, fill out), cell area
     - 4,413 um2
     - 27,866, 4,402 um2, 56.2%

Figures by stage
----------------

.. list-table::
   :header-rows: 1

   * - stage
     - setup SS (ps)
     - hold SS (ps)
     - setup FF (ps)
     - hold FF (ps)
   * - tree, before repair
     - +55.0
     - -54.0
     - +151.9
     - -34.8
   * - tree, repaired (934 hold buffers)
     - +57.6
     - +22.7
     - +154.5
     - +10.0
   * - global route
     - +19.9
     - +22.3
     - +137.0
     - +7.5
   * - global route, repaired
     - +22.2
     - +27.6
     - +139.2
     - +9.5
   * - detailed route, extracted
     - +27.8
     - +25.5
     - +159.9
     - +8.5
   * - final, after the routed repair
     - +27.8
     - +30.8
     - +159.8
     - +11.9
   * - sign-off (TT: +145.1 setup, +17.8 hold)
     - +39.8
     - +30.0
     - +173.8
     - +11.5

Shift-mode hold after the tree was +22.7 ps at SS and +10.0 ps at FF, and needed no buffers of its
own, because the scan paths are already timed in functional mode.

The tree builder gave 197.2 to 204.9 ps of insertion delay at SS and 7.7 ps of skew (42.2 ps between
registers by the timer, with derates). On the final layout sign-off read a mean arrival of 181 ps at
SS, 15.6 ps of skew and 10.8 ps of port-register skew. The SRAM clock pins still arrive later, up to 220 ps
with the late derate, and hold repair covers their inputs. ``report_clock_skew`` shows 157 ps, which is
the gating check of the tracker's block clock gate, clocked early on purpose.

Global routing had no overflow and used 18.7% of the M2 to M5 resources. The tightest spot was at
114% of what detailed routing can fill, just below bank 1 at (42.2, 59.3) um, with 0.8% of the die
above 100%. Detailed routing ended with 0 violations, and with 0 again after
fill. ASAP7 has no antenna rules, so the antenna check counts nothing. Sign-off's own router check
and trace found no violation, open or short, and no net above M5.

The routed netlist, with fill and taps taken out and ``scan_out`` removed, was proved equivalent to
the RTL with ``scan_en`` at 0, as the placed one was. That check was run by hand and has no make
target yet.

Not run or not checked: DRC, LVS, the power grid, IR drop and power, which need the groups left out
here. The SRAM stays an empty cell in ``final.gds``, because the platform has no layout for it. The
chain from the clock tree to the GDS takes under a minute. After this run the scripts were changed
to keep the router's own options and steps in the tool folder and to pass extracted parasitics to
the timer through SPEF, and a full rerun gave the same ``final.def``, byte for byte. The scripts have not been run in OpenROAD
itself, which cannot read the router's databases.
