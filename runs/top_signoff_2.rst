top_signoff_2
=============

Whole sign-off runs of release 2.0 at commit ``3fed94b`` (layouts and RTL) with the top bench of
``52e7148``, on the working build, each with ``--record``: first the lane, then the top, whose check
``levels`` reads the lane's run. The final DEFs of both levels are byte for byte those that ``make
release`` built from a clean checkout of ``3fed94b`` (lane ``2744115d64a1``, top ``2de24d9c583b``,
first 12 hex digits of the SHA-256).

Lane: SIGNOFF PASS, 28 checks passed, every goal met::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 49 s
    PASS  design       14 of 14 items passed, 49 s
    PASS  structure    6 of 6 items passed, 52 s
    PASS  placement    4 of 4 items passed, 133 s
    PASS  electrical   13 of 13 items passed, 140 s
    PASS  parasitics   3 of 3 items passed, 140 s
    PASS  corners      11 of 11 items passed, 141 s
    PASS  slack        36 of 36 items passed, 142 s
    PASS  lvs          7 of 7 items passed, 148 s
    PASS  equiv        6 of 6 items passed, 190 s
    PASS  routing      6 of 6 items passed, 297 s
    PASS  crossings    2 of 2 items passed, 328 s
    PASS  exceptions   3 of 3 items passed, 460 s
    PASS  constrained  19 of 19 items passed, 460 s
    PASS  clocks       10 of 10 items passed, 460 s
    PASS  sdc          20 of 20 items passed, 460 s
    PASS  grid         7 of 7 items passed, 462 s
    PASS  coverage     3 of 3 items passed, 614 s
    PASS  macros       7 of 7 items passed, 615 s
    PASS  bench        15 of 15 items passed, 646 s
    PASS  power        3 of 3 items passed, 753 s
    PASS  drc          3 of 3 items passed, 831 s
    PASS  gatesim      24 of 24 items passed, 837 s
    PASS  ir           2 of 2 items passed, 869 s
    PASS  mutants      2 of 2 items passed, 963 s
    PASS  rtl          7 of 7 items passed, 1084 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        7 of 7 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS upl_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Top: SIGNOFF PASS, 29 checks passed, every goal met::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  size         2 of 2 items passed, 43 s
    N/A   antenna      the kit has no antenna rules
    PASS  structure    7 of 7 items passed, 54 s
    PASS  design       14 of 14 items passed, 83 s
    PASS  placement    4 of 4 items passed, 162 s
    PASS  equiv        6 of 6 items passed, 400 s
    PASS  crossings    15 of 15 items passed, 424 s
    PASS  rtl          6 of 6 items passed, 480 s
    PASS  grid         9 of 9 items passed, 483 s
    PASS  bench        16 of 16 items passed, 621 s
    PASS  macros       7 of 7 items passed, 628 s
    PASS  parasitics   3 of 3 items passed, 659 s
    PASS  electrical   19 of 19 items passed, 661 s
    PASS  corners      14 of 14 items passed, 661 s
    PASS  slack        54 of 54 items passed, 664 s
    PASS  coverage     3 of 3 items passed, 705 s
    PASS  lvs          7 of 7 items passed, 746 s
    PASS  power        4 of 4 items passed, 761 s
    PASS  gatesim      24 of 24 items passed, 1004 s
    PASS  ir           3 of 3 items passed, 1084 s
    PASS  routing      6 of 6 items passed, 1104 s
    PASS  exceptions   3 of 3 items passed, 1234 s
    PASS  clocks       24 of 24 items passed, 1234 s
    PASS  constrained  26 of 26 items passed, 1235 s
    PASS  sdc          30 of 30 items passed, 1236 s
    PASS  mutants      2 of 2 items passed, 2064 s
    PASS  drc          3 of 3 items passed, 3293 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        9 of 9 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS upl_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Figures of the top (the sign-off command's report)::

    setup_slack_ns=0.079546 hold_slack_ns=0.014535 port_skew_ns=0.031683 clock_skew_ns=0.055491
    ir drop: VDD 0.55086%, VDDL 1.7886%, VSS 1.4987% (at most 1.8%)
    power_mw=179.42 synth_cells=14804 cell_area_um2=3741.5 bench_core_reset_clear_edges=0
    mutants 28 of 30 and 19 of 20; coverage 99.642% of lines and 98.821% of branches

Figures of the lane::

    setup_slack_ns=0.075454 hold_slack_ns=0.013807 port_skew_ns=0.021771 ir_drop_pct=0.40286
    power_mw=21.816 synth_cells=22831 cell_area_um2=4369.4
    mutants 29 of 30 and 19 of 20; coverage 100% of lines and 99.676% of branches

These runs are not in release mode, and the top's release-mode run from a clean checkout of the
commit that holds its recorded figures was not made in this record.
