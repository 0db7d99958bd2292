lane_signoff_1
==============

The whole sign-off command ran on the routed lane of ``lane_route_2`` (``build/upl_lane/final.def``
and ``final.gds`` from ``make final-lane`` at commit ``656f16c``, lane RTL as at ``b036cc5``), with
four cores and ``--record``, which wrote ``runs/signoff.csv``. A run just before it, without
``--record``, had failed only the check ``record``, because ``runs/signoff.csv`` did not exist yet.

The verdict was SIGNOFF PASS at the lane level::

    signoff 1.6d: upl_lane (block, asap7); logs in /var/cache/upl/build/so_lane_full2
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 31 s
    PASS  structure    6 of 6 items passed, 31 s
    PASS  design       14 of 14 items passed, 48 s
    PASS  placement    4 of 4 items passed, 100 s
    PASS  lvs          7 of 7 items passed, 112 s
    PASS  grid         7 of 7 items passed, 208 s
    PASS  crossings    2 of 2 items passed, 227 s
    PASS  parasitics   3 of 3 items passed, 305 s
    PASS  electrical   13 of 13 items passed, 306 s
    PASS  slack        36 of 36 items passed, 306 s
    PASS  corners      11 of 11 items passed, 306 s
    PASS  routing      6 of 6 items passed, 330 s
    PASS  power        3 of 3 items passed, 350 s
    PASS  macros       7 of 7 items passed, 453 s
    PASS  ir           2 of 2 items passed, 490 s
    PASS  coverage     3 of 3 items passed, 515 s
    PASS  equiv        6 of 6 items passed, 546 s
    PASS  bench        15 of 15 items passed, 605 s
    PASS  exceptions   3 of 3 items passed, 677 s
    PASS  clocks       10 of 10 items passed, 677 s
    PASS  constrained  19 of 19 items passed, 677 s
    PASS  sdc          20 of 20 items passed, 678 s
    PASS  gatesim      24 of 24 items passed, 766 s
    PASS  drc          3 of 3 items passed, 767 s
    PASS  rtl          7 of 7 items passed, 930 s
    PASS  mutants      2 of 2 items passed, 944 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    figures: bench_correlators=12 bench_search_pairs_per_cycle=764.5 bench_error_latency_cycles=5 synth_cells=24718 die_area_um2=13448 core_area_um2=12950 cell_area_um2=4402.5 wire_length_um=1.7763e+05 power_mw=23.704 period_ns=1 setup_slack_ns=0.039759 hold_slack_ns=0.01147 timed_endpoints=24182 exceptions=2 excepted_endpoints=0 search_pairs_per_correlator=63.708
    SIGNOFF PASS upl_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The static IR drop read 0.48% (3.4 mV) against the lane's 0.6% share, at 23.7 mW of the workload's
power, of which 12.4 mW are the four SRAMs at their Liberty energy and the 0.2 mW added to each. This
figure rests on the assumed SRAM power and is an estimate. DRC ran on 36 of the die's 143 windows,
as the command does by default on a die of this size, with the SRAMs as black boxes (the kit ships no
layout for them).

This run was made on a layout built in the working tree, not by ``make signoff`` from a clean
checkout, which does not exist yet. The top has no routed layout, so no level above the lane is
signed off.
