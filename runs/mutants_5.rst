mutants_5
=========

The default mutant draw of the 2.3 lane RTL (``e7bca40fee29``) left three survivors of the new logic
with no bench case that kills them (``runs/lane_signoff_4.rst``): #3 and #20 in the weighing's bit
masks and #15 in the tie walk's W. The lane bench gains three cases, one for each, and all three now
fail the bench. Neither the RTL nor the draw was changed.

Draws
-----

Each draw is the sign-off command's ``mutants`` check on this machine, by ``signoff run
signoff/upl_lane.toml --only mutants`` with its own ``--out`` or within the whole run
``lane_signoff_5``. The bars are 26 of the 30 drawn over all modules and 14 of the 20 drawn in control
logic.

======  ==============  ==========  ==============  ==========  ====================
bench   commit          all         survivors       control     survivors
======  ==============  ==========  ==============  ==========  ====================
before  ``cae86d9``     26 of 30    #3, #4, #15,    16 of 20    #97, #100, #104,
                                    #20                         #110
#3      ``093e9d0``     27 of 30    #4, #15, #20    16 of 20    as before
after   ``4741e78``     29 of 30    #4              16 of 20    as before
======  ==============  ==========  ==============  ==========  ====================

The draw before the change gave the same survivors as ``lane_signoff_4``, and the draws did not move
with the bench, so the numbers name the same mutants throughout. The row "after" is the mutants check
of ``lane_signoff_5``. The survivors left are those of ``runs/lane_signoff_4.rst``: #4 and #100, each
with its equivalence proof in ``make formal-survivors``, #104, and #97 and #110, which cannot reach a
port.

The cases
---------

A weighing counts one pattern period at the new phase and at the checker's, in blocks of 16 words.
At P not a multiple of 64 the blocks after the first start inside their first word, which counts only
the bits from the block's first bit on, and the last block ends inside its last word, which counts
only the bits up to the P-th. The late-edge case of the ``square`` run is at P = 2,048, where every
block starts and ends on a word boundary.

``commands`` (``weighing_edge``), for #3: ``sequence_index == 0`` with bit 0 stuck at 1 in
``mask_low``, so the mask of a block's first word is never applied and the block also counts the bits
that its first word holds ahead of its first bit, which the block before has counted. The case learns
a square wave of 1,082 ones and 1,082 zeros (P = 2,164), locks, and then sends every period with its
falling edge one bit late for 100,000 cycles, with ``gb_valid`` high in 80% of the cycles from a
16-bit LFSR with seed 2 in place of ``$urandom``, so that the gaps are the same in every simulator and
every run. Its first weighing starts its second block 28 bits ahead of that block's first bit, and the
late edge, the checker's one wrong bit a period, lies among those 28 bits. The design keeps the lock
with one bit counted a period; under #3 the weighing counts 1 wrong bit at the new phase and 2 at the
checker's, and hands the phase one bit on over::

    ERROR cycle 108742: res_lock fell during a search after recurring errors, with the checker's phase right

``slip_p20`` (``weighing_last_bit``), for #20: bit 3 of ``mask_high`` inverted in one of the 64
comparators of the probe mask, the one of bit 30 (``5'h1e < ...`` in the draw's mutated netlist).
When a weighing's last word ends at bit 31, bit 30 is the last bit counted, and the mutant counts it by
the pattern bit alone at each phase. With one wrong bit a period at each phase, that tips the weighing
only if the last bit is the new phase's wrong bit. The case learns a wave of 560 ones and 559 zeros
(P = 1,119 = 1,024 + 95), locks, and moves the falling edge one bit late. ``gb_valid`` pauses after
each word with the late edge, and bursts place the search's blocks: the block after the eighth
recurrence fits the learned phase, its confirming block is put on the late edge and fails, the next
block fits only the phase one bit on, and its confirming block and one more word put the weighing's
first word on the bit after the first one of a run. The weighing's first block counts 1,024 bits, its
second starts on the word after it and counts 95, and its last word 31, so the last bit counted is the
first one of a run, the new phase's wrong bit. The design counts one wrong bit at each phase and keeps
the lock; under #20 the weighing reads 0 at the new phase and 2 at the checker's::

    ERROR cycle 216699: res_lock fell without a slip

``reset`` (``walk_rounds_case``), for #15: bit 1 of ``walk_rounds`` stuck at 0, so a walk accepts its
hypothesis after W - 2 tied rounds where W has that bit. The case learns a word A 30 times, a word B,
A 31 times and B (P = 4,032, W = 6). Four rounds, whose blocks start 15 words apart, cover 61 of its
63 words, and the phase 31 words on differs from the stream only at words 30 and 31. The search starts
with its block at word 32, where that phase is the first tied candidate in scan order and so the walk's
first hypothesis; each block comes as a burst, two more words follow it at once while the round runs,
and the words up to the next block's position come after a pause longer than a round. The design walks
on to the true phase, checks from live word 955 on and counts no error. Under #15 the fourth round accepts the phase 31
words on, its confirming block is words 32 to 47, which that phase fits, and the lane counts errors at
words 30 and 31 of every period::

    ERROR cycle 90068: res_err_bits 30, expected 0 at phase 1920

The ``commands`` run grows from 8,135 to about 134,000 cycles, ``slip_p20`` from 2,957 to about
237,000 and ``reset`` from 16,508 to about 185,000, within the bench's watchdog of 400,000 cycles a
run.

How the cases were found and checked
------------------------------------

Each case was run in the simulator on the design and on a copy of ``upl_tracker.sv`` with its mutant
written into the source; the ``commands`` and ``slip_p20`` cases also on a copy of the bench with a
monitor of the tracker's states, which is not committed. On the design the monitor showed the first
weighing of the ``commands`` case with the late edge among its second block's leading 28 bits. In the
``slip_p20`` case it showed the first round accepting and its confirmation failing, the second round
accepting and its confirmation leading to a weighing whose first word was at the new phase's bit 0
and whose second block started at offset 0, and 1 wrong bit counted at each phase.

The ``commands`` case came from sweeps: at 100% valid cycles, half periods from 1,000 to 1,200 and bit
phases 3 and 40, no first weighing was tipped by #3 (177 weighings); with gaps from the LFSR, seeds 2
to 13 at 60 and 80% and half periods from 1,040 to 1,100 in steps of 3, 10 of 504 runs were, and half
period 1,082 with seed 2 at 80% tipped at the first weighing soonest. The ``slip_p20`` and ``reset``
cases were worked out from the rules of the specification (Tracking, Lock and slip) and placed by
bursts, as ``acquire_in_blocks`` places its blocks. Before the draw's single comparator of #20 was
read from the mutated netlist, a copy with all 64 comparators changed was tried and tipped in one
sweep run (half period 1,076, seed 1,234); that case does not catch the draw's mutant and was not
kept.
