mutants_2
=========

The mutants were drawn again on the gated RTL (lane ``272405be2588``, commit ``dbdfc0e``) with the
benches of ``f3c7a37``. Each draw was a separate ``signoff run --only mutants`` with its own ``--out``,
the default draw and ``--seed 2`` and ``--seed 3`` at the lane, and ``--seed 2`` at the top. The bar is
85% caught. The second and third draws fell short of it. The second left survivors mostly in the tracker
(``upl_popcount16`` pair and quad bits, ``part_count`` of ``upl_track_compare``, bit 15 of
``accept_sum``, ``candidate_back``, bit 5 of ``head_index_next``, ``candidate_back_minus_period``) and
one in the search (slot 7 of ``group_delay``).

=======  =============  ==========  =========  ========  ============  ========
draw     caught before  equivalent  set aside  control   caught after  control
=======  =============  ==========  =========  ========  ============  ========
default  29 of 30                              17 of 20  29 of 30      19 of 20
seed 2   20 of 30       1           1          19 of 20  28 of 30      19 of 20
seed 3   24 of 30       1           2          14 of 20  27 of 30      16 of 20
=======  =============  ==========  =========  ========  ============  ========

The second draw caught 66.7% and the third 80% before the bench changes, and all three draws pass
the bar after them. The cases added to the lane bench in ``181ad3f`` and the mutants they catch:

==============================================================================  =====================
case                                                                            catches
==============================================================================  =====================
error shapes at TOLERANCE + 1 in every compare group at P = 64 (320 cases)      s2 #3, #14, #20, #31, s3 #2
a period found by a group's seventh lag                                         s3 #24
a search from LAG_MIN 128                                                       s3 #7
blocks at P = 31,000 (phases 2,500, 20,000, 30,500) and P = 32,740 (32,400)     s2 #5, #22, #29
P = 2,000 blocks stepping from word 31 to word 0                                s2 #23
a P = 2,000 block at phase 200                                                  default #96, #104
STOP in IDLE after a stopped capture keeps STOPPED                              s3 #90
==============================================================================  =====================

The remaining survivors are argued to be invisible at the ports. Only default #4 has a proof.

====================  ===============================================================================
mutant                argument
====================  ===============================================================================
default #4, s3 #94    ``lag_pointer`` reloaded at slot 513 outside RUN, read only in RUN, reloaded by SETUP
default #98           head word 2 loaded one cycle late, the same word, the bank idle
s2 #19                ``candidate_back`` reloaded at ``accept_count`` 3 with ``accept_sum`` unchanged
s2 #25                an extra group-delay pulse reloads shift and lead from ``read_lag``, unchanged within a group
s2 #103, s3 #110      ``align`` cleared in CONFIRM, where it is already 0
s3 #23                an extra clock enable on queue entry 3, whose data path holds
s3 #25, #99           ``accept_count`` cleared, which is 0 outside ACCEPT (#25 not traced in the netlist)
s3 #30                ``sequence_index`` reloaded before it is used
s3 #103               ``rd_data[3]`` loaded every cycle, read only with ``rd_valid``
====================  ===============================================================================

Bits 5 and 6 of the compare totals cannot be reached by error shapes, and bits 7 and 8 of the head
index (P near 8,192 and 16,384) have no case.

The three survivors of the default draw in ``make_signoff_2`` (commit ``24a34ca``) were put to the
equivalence proofs of ``tests/formal`` (``make formal-survivors``). Each proof is a miter of the module
against a mutant copy made at run time from the current RTL, in a two-edge model with the project's
clock-gate model and register-equality invariants. It assumes that inputs change only at rising
``clk_core`` edges, each from a lane register, that both copies start in one state that meets the
invariant, and that ``srch_row`` and ``srch_tag`` are compared only where ``srch_req`` is set, as
``upl_bank_sched`` uses them. These assumptions are not checked as assertions on ``upl_lane``.

=========================================================  =======================================================
survivor                                                   result
=========================================================  =======================================================
lane, ``state == RUN`` stuck at 1 in ``lag_pointer``       proved at the ports of ``upl_search`` with its 12 correlators, abc pdr, 256 s
top, clock of correlator 9's clock gate inverted           undecided, base case passes on smtbmc z3, induction timed out at 1,500 s, abc pdr stalled at about 7,000 clauses
top, tracker ``rst || abort`` stuck at 0 in ``last_step``  undecided, z3 induction after 15 min, abc pdr after 18 min
=========================================================  =======================================================

The lane proof was seen to fail on a nearby mutant that the bench kills (bit 8 of the slot increment
stuck at 1), with a counterexample in 165 s.

At the top, ``--seed 2`` before the top bench work caught 21 of 30 (70%), with 1 proved equivalent and
4 control survivors. The cases added to the top bench in ``c16a8f3`` brought every draw to 28 of 30:

=======  =============  ========  ============  ========
draw     caught before  control   caught after  control
=======  =============  ========  ============  ========
default  28 of 30       19 of 20  28 of 30      19 of 20
seed 2   21 of 30       16 of 20  28 of 30      18 of 20
seed 3   27 of 30       14 of 20  28 of 30      14 of 20
=======  =============  ========  ============  ========

The new top cases: SEARCH_CYCLES after a STOP inside a window of 324 to 412 cycles, so bit 8 is set on
every lane (s2 #2, a clamp enable stuck on that bit); no wait state on snapshot writes right after
SNAPSHOT (s2 #96, s3 #11) or on a lane's first setting write; OKAY for writes to read-only registers
and empty COMMAND writes during a core reset (s2 #5); no phase taken at TOLERANCE 0 with an error in
every word (s2 #95); a square wave at TOLERANCE 2 with one error per word on a bit that neighbouring
phases share, and a neighbour exactly two errors above the true phase (s2 #3, #29); the lane bench's
error shapes on all eight lanes (s2 #4, #8); counters a few words short of a carry; an extra slip at
P = 32,768 at 70% valid (s2 #27). The third draw's control figure stands exactly at its 70% bar.

The top's remaining survivors, argued and not proved: s2 #9 (the search runs on after it decides;
its results are ignored outside SEARCH), s2 #19 and s3 #18 (a status handshake step right after a
reset, while the lanes are held in reset and read as clamped), s2 #107 (``step_minus_period``
recomputed from values that no longer change), s2 #110 (``live_phase`` moved before FILL and
overwritten first), default #4 (the error counter's low part cannot carry with no word counted),
default #19 and s3 #110 (settings taken in every cycle rather than on ``cfg_load``, one cycle earlier
inside the crossing's delay), default #103, s3 #95 and s3 #20 (crossing structure, equal values in a
zero-delay simulation; the crossings check is the place for these), s3 #93, #100 and #101 (values
reloaded before use), s3 #108 (a LANE_RST synchronizer stage in a core reset, at most one lane clock
edge inside the lane's reset). The top bench does not reach a CHECK sent during SEARCH or the tie
branch of the tracker's RANK step.
