margin_1
========

Release 1.1 met its limits with little to spare at the top: setup +9.2 ps on the path from
``rst_core_n`` through a clamp to ``pb_err_valid[7]``, hold +8.0 ps at FF and a ``clk_core`` port skew
of 49.4 ps against 50. Release 2.0 aims at +30 ps of setup, +10 ps of hold and 40 ps of port skew,
held as goals in the sign-off configurations. This record covers the three classes of work on the
2.0 layouts; the figures of the final layouts are those of the whole sign-off runs of both levels at
commit ``3fed94b`` (``top_signoff_2``).

The paths from rst_core_n through the clamps
--------------------------------------------

What was read: the 1.1 path (sign-off at SS) spent 115 ps in six repeaters on ``rst_core_n``, 105 ps
in the clamp enable tree and 78 ps in three hold buffers between the clamp and the port. The hold
buffers were there for the lanes' own paths to the pattern-block ports, whose results reached the
ports early against the mean clock arrival (+11.5 ps at FF without them), and they sat after the
clamps because the nets from the lanes to their clamps are kept free of repair (finding F4).

Fixes, tried in turn on placed and routed trials:

============================================  =========================  =================================
change                                        result                     kept
============================================  =========================  =================================
the synchronized core reset in the clamp      -29 ps placed on           no; the clamps take
enable too                                    ``pb_lock[7]`` from the    ``rst_core_n`` alone
                                              synchronizer
a buffer and net of its own for the clamps'   +44 ps placed, +56 ps      yes
``rst_core_n``, repaired with M5's wire       after the tree
45 ps of hold margin on the lanes' result     no hold buffer after a     yes
ports, in the lane's constraints              clamp at the top
the clamp enable registers and gates above    -102 ps placed while the   yes, with the net repaired
their lanes                                   net stayed unrepaired      ahead of the general repair
                                              through the general
                                              repair
the enable trees' buffers and inverters       +44.2 ps placed, routed    yes
moved with them                               ``rst_core_n`` paths
                                              +92 to +120 ps
============================================  =========================  =================================

Placement drew each lane's clamp enable register and gates to the middle of the strip, where
``test_mode`` and ``rst_core_n`` enter, and the wire to the far lanes then lay on the register's own
path to the ports, which launches at the clock's arrival. Above its lane, that wire is on
``rst_core_n``'s net, whose bound ignores clock latency. These steps are in the top's placement
(``flow/top_clamp_reset.tcl``, ``flow/top_clamp_gates.tcl``, ``flow/top_clamp_reset_repair.tcl``).

The clock taps and the port skew
--------------------------------

What was read: the top balanced each clock tap's registers to the mean of the taps' means, and only
delayed the early taps. Two taps with deep gated trees stayed 70 ps above it, so the top's
``clk_core`` registers spread from 512 to 608 ps at SS in 1.1, the port skew was set by snapshot
registers 49.4 ps after the mean, and the project's clock report read 95.5 ps of register skew.

Fix: every tap is delayed up to the latest tap's mean, and each lane's branch is delayed by as much
as the target moved from the mean over all the top's registers, so the lanes' own registers stay
level with the top's. At the placed tree the top's registers then spread over 23 ps. The mean that
the port budgets count from lies below the top's registers, since the lanes' pins count in it, so
the clamp enable registers, which launch into the pattern-block budget, are timed to that mean.

=======================================================  ==================
trial                                                    port skew at SS
=======================================================  ==================
1.1                                                      49.4 ps
taps to the latest, clamp registers to the taps' mean    95.1 ps (clamps)
clamp registers to the mean, as placed                   41.8 ps (clamps)
clamp registers 30 ps past the mean, as placed           31.7 ps (snapshot)
=======================================================  ==================

The placed estimate read the clamp chains 31 to 37 ps later than the routed tree, hence the
allowance (``TOP_CLAMP_CLOCK_ALLOWANCE``).

Hold and setup margins
----------------------

- Lane: a hold margin of 16 ps in repair gave +16.3 ps in the flow and +9.2 ps at sign-off, on a
  scan input; 24 ps gave +17.9 ps at sign-off.
- Top: a hold margin of 18 ps took 7,500 hold buffers (1.0 took about 3,460), and detailed routing
  of the north channel stopped with 902 violations. 10 ps gave +9.0 ps at sign-off on a snapshot
  register; 13 ps is in the flow.
- Both levels chose the register that the port budgets count from when the constraints were first
  read, on the placed tree, and kept it through routing. Read again on the extracted routes before
  the routed repair, the lane's input-port hold in the flow fell from about +18 ps to +2 ps before
  repair, which then brought it to the margin, and sign-off agreed with the flow within 1 ps
  (+19.7 ps against +20.7 ps). Before, sign-off had read the lane 7 to 10 ps below the flow.
- A lane layout at a hold margin of 14 ps had one register 28 um from its leaf clock buffer, whose
  clock slew read 61.9 ps at TT against 60 ps. The clock-tree step now buffers an inner register that
  far from its leaf buffer (none in the final lane); buffering every long clock net instead, or the
  registers at the ports too, spread the lane's port registers over 107 ps and 62 ps.
- Lane hold margins of 20 and 24 ps added up to 4,000 cells and took the top's VDDL drop to 1.802%
  against 1.8%; the final lane uses 16 ps.
- Repair at both levels aims at 20 ps of setup past zero (``SETUP_SLACK_MARGIN``), the routed repair
  of the top included.

Result
------

Sign-off of both levels at ``3fed94b`` (whole runs, SIGNOFF PASS, every goal met), the project's clock
report and ``make flat-timing`` on the same layouts:

=====================================  =====================  =====================
figure                                 release 1.1            release 2.0
=====================================  =====================  =====================
setup at SS: lane, top, flat           +49.8, +9.2, +22.2 ps  +75.5, +79.5, +72.8 ps
hold at FF: lane, top, flat            +12.2, +8.0, +10.1 ps  +13.8, +14.5, +14.9 ps
``clk_core`` port skew (top, SS)       49.4 ps                31.7 ps
``clk_core`` register skew (top, SS)   95.5 ps                70.6 ps
top VDDL, VSS, VDD drop                1.79, 1.27, 0.59%      1.79, 1.50, 0.55%
=====================================  =====================  =====================

The worst setup path at the top is now from ``rst_core_n`` through a clamp to ``pb_err_valid[0]``.
The register skew at the top remains 70.6 ps, because the registers behind two levels of gating in
the counters and crossings still arrive later within their taps than the ungated ones; the taps
themselves agree within 13 ps. The VSS drop rose with the hold buffers in the south channel.

Not done
--------

No bump plan that lowers VDDL and VSS together was tried. The within-tap spread of the top's gated
registers was not worked on.
