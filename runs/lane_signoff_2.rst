lane_signoff_2
==============

The whole sign-off command ran again on the routed lane of ``lane_route_2``, at commit ``0fb24d8``,
with four cores and ``--record``. The lane's layout and RTL were those of ``lane_signoff_1``. The
benches had changed: every assertion is held off until the resets have acted (F1 of the review
table), because from a random start the lane's assertions had judged a state that no reset had set
in the top's gate-level simulation. The lane's own gate-level simulation had passed without that,
since the lane's netlist holds no assertions.

The verdict was SIGNOFF PASS, and the recorded figures did not move::

    PASS  gatesim      24 of 24 items passed, 698 s
    PASS  drc          3 of 3 items passed, 730 s
    PASS  rtl          7 of 7 items passed, 790 s
    PASS  mutants      2 of 2 items passed, 879 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    figures: ... setup_slack_ns=0.039759 hold_slack_ns=0.01147 ... search_pairs_per_correlator=63.708
    SIGNOFF PASS upl_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The same bench change made the top's gate-level simulation pass 24 of 24 runs
(``signoff run signoff/upl_top.toml --only gatesim``), against 0 of 24 in ``top_signoff_1``.

The mutants check caught 27 of 30 mutants and 18 of 20 in control logic, as before. Its survivors
were the basis of the lane bench's new checks in commit ``f9d0c37`` (LOCK_WORDS of a single set bit,
two-bit bursts at TOLERANCE 1, and block-by-block acquisition at P = 8), after which a run of
``--only design,bench,coverage,mutants`` caught 29 of 30 and 20 of 20. The one survivor left,
``state == RUN`` stuck at 1 in the search's group advance, acts only when a search is stopped in the
cycle of its last slot, and every register that it touches is loaded again before the next search
reads it. No lane output can show it, by that reasoning. No formal proof of this was run.
