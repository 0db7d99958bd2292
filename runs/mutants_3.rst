mutants_3
=========

The mutants were drawn on the release 2.0 RTL (commit ``134222c``) at both levels, three draws each:
the default draw, ``--seed 2`` and ``--seed 3``, each a separate ``signoff run --only mutants -j 4``
with its own ``--out``. The lane RTL is the same as in the second record (mutants_2), since release 2.0
changed only the top's power control and the top itself. The bars are 85% of the 30 drawn over all
modules and 70% of the 20 drawn in control logic. Every draw passed both bars before any bench change.
The top's third draw stood exactly at its control bar, with 14 of 20.

Draws
-----

======  =======  ========  =====  =======================  ========  =====  =======================
level   draw     all       %      proved, set aside        control   %      proved, set aside
======  =======  ========  =====  =======================  ========  =====  =======================
lane    default  29 of 30  96.7   3, 0                     19 of 20  95     5, 0
lane    seed 2   28 of 30  93.3   1, 1                     19 of 20  95     2, 0
lane    seed 3   27 of 30  90.0   1, 2                     15 of 20  75     3, 0
top     default  28 of 30  93.3   0, 0                     19 of 20  95     3, 0
top     seed 2   28 of 30  93.3   1, 0                     19 of 20  95     3, 0
top     seed 3   28 of 30  93.3   1, 0                     14 of 20  70     2, 1
======  =======  ========  =====  =======================  ========  =====  =======================

A lane draw took 3.5 to 5 minutes and a top draw 13 to 19 minutes.

Bench change
------------

One top survivor, seed 3 #108, was visible at the ports. It removes the reset of the second stage of
the power control's LANE_RST synchronizer. After a fall of ``hresetn`` with LANE_RST at 0, that stage
takes the first stage's old 0 at the edge where the host reset reaches it, so LANE_RST is seen as 1 one
edge late whenever the ``hclk`` edge that sets LANE_RST comes after the second ``clk_core`` edge. Each
lane then takes one more clock edge and its clamps close one cycle later, and its last result and
``pb_lock`` show at the sixth ``clk_core`` edge after the fall.

The interface document (Interface, Power control) places LANE_RST seen as 1 no later than the third
edge after the fall and the clamps active two edges after that. The top bench now checks, after every
fall of ``hresetn`` outside test mode, that ``pb_lock``, ``pb_err_valid`` and ``pb_err`` read 0 at the
sixth ``clk_core`` edge and later while ``hresetn`` is low. An edge in the time step of the fall is not
counted. The check sits beside the runs and needs no run of its own, so the bench keeps its twelve
runs. It acts at the 26 falls of ``hresetn`` in each ``resets`` run.

=============================================================================  ===============
case                                                                           catches
=============================================================================  ===============
pb outputs at 0 from the sixth ``clk_core`` edge after a fall of ``hresetn``     top seed 3 #108
=============================================================================  ===============

The design showed outputs away from 0 at the fifth edge at the latest (the fourth at seed 3, where
every fall lands on a ``clk_core`` edge)::

    hresetn falls: 26; latest clk_core edge with a pb output away from 0 after a fall: 5

and the mutant, in a build of the bench against the draw's mutated RTL, failed at seeds 1 and 2 and
passed at seed 3::

    FAIL [15449.500 ns, cycle 15449] pb outputs away from 0 at the clk_core edge 6 after a fall of
    hresetn (lock 10111111, valid 10111110, err 00000000)

``signoff run signoff/upl_top.toml --only design,bench,coverage`` passed with the new check: all twelve
runs pass in 25.9 s together (limit 40 s), with 99.6% of lines and 98.8% of branches covered. The third
top draw, run again, catches #108 in ``test=resets,seed=2``:

=======  =============  ========  ============  ========
draw     caught before  control   caught after  control
=======  =============  ========  ============  ========
seed 3   28 of 30       14 of 20  28 of 30      15 of 20
=======  =============  ========  ============  ========

Remaining survivors
-------------------

The other survivors are argued to be invisible at the ports. All but lane seed 3 #98 were
already in the second record. Lane default #4 and seed 3 #94 are covered by the proof
``search_group_advance`` of ``make formal-survivors`` (formal_survivors_1), which shows the whole group
advance taken outside RUN to be equivalent at the ports of ``upl_search``. That proof was not run
again. ``upl_search`` has not changed since it was made.

Lane:

=============================  ================================================================================================
mutant                         argument
=============================  ================================================================================================
default #4, s3 #94             ``lag_pointer`` reloaded at slot 513 outside RUN, where it is never read, and SETUP reloads it
default #98                    ``rd_valid[2]`` inverted in ``head_enable``: head word 2 is loaded in the cycle after its read returns, from the same held ``rd_data[2]``, and nothing reads bank 2 or uses the head words that early in a check
s2 #19                         ``candidate_back`` loaded again at ``accept_count`` 3, from an ``accept_sum`` that has not changed since step 1
s2 #25                         an extra ``group_delay`` pulse at slot 128 reloads ``shift`` and ``lead`` from ``read_lag``, which is constant within a group
s2 #103, s3 #110               ``align`` cleared in CONFIRM, where it is always 0 (cleared on the way out of ACCEPT, and CONFIRM_FILL does not set it)
s3 #23                         an extra clock enable on the first empty queue entry, which takes the entry above it (or holds) and stays empty
s3 #25                         the clear of ``accept_count`` moves from PICK to TEST_START (the constant of the state compare, traced in the mutated netlist), and it is 0 in both
s3 #30                         ``sequence_index`` stepped in the cycle of a start, and TEST_START and CONFIRM_FILL load it before any use
s3 #98                         ``live_phase`` keeps stepping in DONE. The checker reads it only with ``confirm``, in the first DONE cycle before the step, and the first block word after a slip or start reloads it
s3 #99                         ``accept_count`` not cleared at the end of a scan. It is 0 outside ACCEPT, because a slip cannot arrive there (the checker counts no slip from a slip to the first word at a confirmed phase) and every start follows an abort
s3 #103                        ``rd_data[3]`` loaded in every cycle; every reader takes it only with ``rd_valid``
=============================  ================================================================================================

Top:

=============================  ================================================================================================
mutant                         argument
=============================  ================================================================================================
default #4                     the error counter's low carry kept without a word. ``res_err_bits`` is 0 whenever ``res_valid`` is 0, so the sum has no carry
default #19, s3 #110           lane settings taken in every cycle rather than on ``cfg_load``. The shadow changes only with ``cfg_load``, so the lane takes the same value one cycle earlier, inside the crossing's delay
default #103                   the ``hclk`` status copy taken in every cycle; ``held`` changes only when a copy is sent, so the same group arrives up to two ``hclk`` cycles earlier
s2 #9                          the search stays in RUN after it decides. It has the lowest bank priority, and the lane control ignores ``srch_done`` outside SEARCH
s2 #19                         ``held`` not cleared by the handshake reset. The first cycle after the reset sends 0, which the ``hclk`` copy already holds, while the lanes are held in reset and clamped
s2 #107                        ``step_minus_period`` recomputed outside SETUP_STEP, and SETUP_STEP loads it with the final step after every start, before any use
s3 #18                         ``request`` reset to 1: one handshake right after a reset copies ``held`` (0) into a copy that is already 0, while the lanes are held in reset and clamped
s3 #20, #95                    the shadow loaded repeatedly from the ``hclk`` settings registers, which hold their value between writes, so the same settings arrive earlier
s3 #93                         as lane s3 #30
s3 #100                        ``sequence_step`` takes bit 8 in FILL, where no window is issued, and FILL loads 0 before the scan
s3 #101                        the update synchronizer's second stage reset to 1 gives two extra shadow loads after a handshake reset, of the registers that the pending update loads anyway, while the lanes are held in reset
=============================  ================================================================================================

Note that #20 and #95 would load a value that is still changing in a real crossing. The crossings check
is the place for those.

Not done
--------

The lane bench was not changed, so the lane's design, bench and coverage were not run again. The
default and seed 2 draws of the top were not run again with the new check. The new check has not been
run on the netlists (gatesim), and the proofs of ``make formal-survivors`` were not run on this RTL. No
test was found for the top survivors that move a setting or status by a cycle inside a crossing,
because the documents give only an upper bound for that delay. Lane s3 control stands at 15 of 20,
one above its bar, with every survivor argued and only #94 covered by a proof.
