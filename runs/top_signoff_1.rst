top_signoff_1
=============

The whole sign-off command ran on the routed top of ``top_route_2`` (``build/upl_top/final.def`` and
``final.gds`` from ``make final-top LANE_VIEW_SOURCE=route`` at commit ``2016b97``), with the lane as
a hardened block by its routed views and GDS, and the lane's own passing run (``lane_signoff_1``)
for the check ``levels``. It took 48 minutes on six cores, most of it in DRC on 266 windows.

Four checks failed::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    PASS  size         2 of 2 items passed, 27 s
    N/A   antenna      the kit has no antenna rules
    FAIL  structure    5 of 6 items passed, 33 s
    PASS  placement    4 of 4 items passed, 40 s
    PASS  design       14 of 14 items passed, 40 s
    PASS  equiv        6 of 6 items passed, 345 s
    PASS  rtl          6 of 6 items passed, 417 s
    PASS  parasitics   3 of 3 items passed, 423 s
    PASS  electrical   19 of 19 items passed, 425 s
    PASS  corners      14 of 14 items passed, 427 s
    FAIL  crossings    2 of 4 items passed, 429 s
    PASS  slack        54 of 54 items passed, 429 s
    PASS  bench        16 of 16 items passed, 437 s
    PASS  grid         9 of 9 items passed, 458 s
    PASS  routing      6 of 6 items passed, 472 s
    PASS  macros       7 of 7 items passed, 476 s
    PASS  coverage     3 of 3 items passed, 483 s
    PASS  power        4 of 4 items passed, 510 s
    PASS  lvs          7 of 7 items passed, 532 s
    FAIL  gatesim      0 of 24 items passed, 725 s
    PASS  ir           3 of 3 items passed, 729 s
    PASS  exceptions   3 of 3 items passed, 872 s
    PASS  constrained  26 of 26 items passed, 872 s
    PASS  clocks       24 of 24 items passed, 872 s
    PASS  sdc          30 of 30 items passed, 874 s
    PASS  mutants      2 of 2 items passed, 2190 s
    PASS  drc          3 of 3 items passed, 2904 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    ERROR record       0 of 1 items passed, 0 s

- ``structure``: ``htrans[0]`` is an unread input, because NONSEQ and SEQ transfers are served alike.
  It is now listed under ``[[allow]]`` with that reason.
- ``crossings``: 2,058 crossings had no entry. Every crossing of the specification's table is now
  listed with its scheme, and ``--only crossings,structure`` then passed (13 of 13 and 7 of 7 items).
- ``gatesim``: every run on the synthesized top failed at the first clock edge, in the lanes' RTL,
  which the top simulates as RTL::

      [1000] %Error: upl_search.sv:361: Assertion failed in upl_top_tb.dut.u_g_lane[0].u_lane.u_search.bank_granted

  From a random start the lane's reset register can read released before the top's power control
  has put the lane into reset, so the lane's assertions judge a random state. They need arming by
  the first reset. That is an RTL change, which needs both levels built again, and it is open.
- ``record``: no figures are recorded for the top yet.

The static IR drop at the top read 1.11% (7.8 mV) against its 1.8% share, at 197 mW, of which
190 mW are the 32 SRAMs at their assumed power, so the figure is an estimate. Clock skew at the top's
own registers was 40 ps and port skew 21.7 ps.
