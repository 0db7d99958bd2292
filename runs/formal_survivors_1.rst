formal_survivors_1
==================

Two of the three earlier surviving mutants (``runs/mutants_2.rst``) had proofs that ended undecided:
the inverted clock of correlator 9's clock gate, and the tracker's ``rst || abort`` stuck at 0 in the
logic of ``last_step``. Both are now proved equivalent, and ``make formal-survivors`` runs the four
proofs below. Each proof passes on its survivor and ends ``DONE (FAIL)`` with a counterexample on a
neighbouring mutant that the lane bench kills. The target now accepts a neighbour only with that
verdict, where it had taken any failing run with a trace, the induction step's included.

.. list-table::
   :header-rows: 1
   :widths: 24 36 14 26

   * - proof
     - what it shows
     - survivor
     - neighbour
   * - ``search_group_advance``
     - ``state == RUN`` stuck at 1 in ``lag_pointer`` is equivalent at the ports of ``upl_search``
     - PASS, 172 s
     - FAIL, 117 s
   * - ``correlator_read_window``
     - the search reads a count only after two clocked edges, the earlier of which took no word, because two bubble slots separate the groups
     - PASS, 1 s
     - one bubble slot: FAIL at step 1,053, 53 s
   * - ``correlator_inverted_clock``
     - with that read window, the inverted-clock correlator's count equals the design's at every read
     - PASS, 4 s
     - a stopped correlator clock: FAIL at step 5
   * - ``tracker_last_step``
     - the stuck condition is equivalent at the tracker's ports (k-induction, bit-level model)
     - PASS, 1,038 s
     - ``want_last`` inverted: FAIL at step 2, 49 s

The whole target took about 24 minutes (09:40 to 10:05, one solver at a time). The correlator result
rests on two machine proofs joined by an argument from the RTL: the search reads a count only into
``qualify`` at the end of a group and into ``hit_count`` at the result, and the read-window condition
is the same expression in both files. Without the read window, bounded checking tells the mutant apart
at step 5, so the mutant would become visible if the gap between groups were cut to one slot.

Every proof uses the two-edge model, in which inputs change only at rising edges, ``scan_en``
included, and starts from a state that meets the invariants rather than from a reset sequence. The
tracker's neighbour counterexample also starts from such a state. The tracker proof runs on Yosys's
bit-level model (``smtbmc --syn``), because z3 stalled on the word-level one. The installed Yices
proved the same invariant in 250 s and was not counted, because it is known to pass false properties
on wide sums. The equivalence checker of ``tools/`` was tried on the tracker from a gate-level print
and ended inconclusive after 854 s, so it is not used.
