mutants_4
=========

The default mutant draw of the 2.2 RTL (lane ``4258cf66235c``, top ``01bb2ea24e02``) passed both bars
at both levels, with five survivors in the lane and three in the top. Two of the lane survivors were
visible at the ports and now fail the lane bench. One is proved equivalent by a new proof of
``make formal-survivors``. The other five are argued below. Neither the RTL nor the draw was changed.

Draws
-----

Each draw is ``signoff run CONFIG --only design,bench,mutants -j 6`` with its own ``--out``. The bars
are 26 of the 30 drawn over all modules and 14 of the 20 drawn in control logic.

======  ======  ============  ==========  ============  ==========
level   bench   all           survivors   control       survivors
======  ======  ============  ==========  ============  ==========
lane    before  28 of 30      #4, #21     17 of 20      #97, #98, #102
lane    after   29 of 30      #4          18 of 20      #98, #102
top     before  28 of 30      #4, #19     18 of 20      #104
top     after   28 of 30      #4, #19     18 of 20      #104
======  ======  ============  ==========  ============  ==========

The draws did not move with the bench changes, so the numbers name the same mutants before and after.
The top bench was not changed, and its draw was run again on the same bench with the same result.
The mutant check took 174 s on the lane and 601 s on the top. The runs that caught each top mutant
differ in places between the two top draws, because the runs go in parallel, and every mutant caught in
one is caught in the other (a run that hangs counts as caught).

Bench changes
-------------

Lane #21 sets ``phase_settled`` to 1 instead of 0 when a search started by recurring errors hands over
a new phase. The K = 8 words already in the checker's FIFO are then counted toward the lock although
they are still checked at the old phase. The lock model now counts the words checked after the lock
falls at such a hand-over, and the lock must not rise before K + LOCK_WORDS of them. The ``square`` run
gains a 3-bit slip of the P = 512 square wave at LOCK_WORDS 3. Six of the eight words at the old phase
are clean, in runs of three, so the mutant locks on them. The design locked 13 words after the fall,
and the mutant 5 words after it::

    BENCH FAIL cycle 64034: res_lock high 5 words after the hand-over of a new phase, before 8 words at the old phase and 3 at the new one

Lane #97 leaves ``verifying`` set when a slip by the first rule (SLIP_WORDS words over SLIP_BITS)
arrives during a search started by recurring errors. The search that the slip starts then confirms the
checker's own phase, which the checker ignores as if it answered recurring errors, and the lane never
locks again. The ``errors`` run gains that sequence at P = 2048. One pattern bit is wrong in every
period until the eighth recurrence starts a search, and four words with 24 wrong bits then declare a
slip with the stream left at its phase. The design locked again 341 cycles after the burst, and the
mutant not at all::

    BENCH FAIL cycle 59167: P = 2048, slip during a search after recurring errors: no lock within 8448 cycles of the slip

=================================================================  ==========
case                                                               catches
=================================================================  ==========
``square``: no lock before K + LOCK_WORDS words after a hand-over  lane #21
``errors``: a slip during a search after recurring errors          lane #97
=================================================================  ==========

The model's older check at such a hand-over, that the lock does not rise before a word has fitted only
the new phase, cannot tell a word that fits both phases. At LOCK_WORDS 1 and 2 on the same slip it
reported the design, whose first words at the new phase fitted both, so the new case uses LOCK_WORDS 3,
where the design passes both checks. The older check was left as it is.

Both benches pass every run in Verilator (``--only design,bench``; the lane's twelve runs take 3.6 s
together) and in the simulator, one run at a time with the simulator's command line of ``tools/``.

Proof
-----

Lane #98 inverts bit 13 of the value that ``watch_left`` takes at a reset, start, abort or slip.
``watch_left`` is read only while ``watch_on`` is 1, and ``watch_on`` is set only in the two branches
that also load ``watch_left`` with ``watch_reload``, so the reset value is never read. The proof
``checker_watch_reset`` shows this on two copies of ``upl_checker``. Every register and clock-gate latch
corresponds, and ``watch_left`` may differ only while ``watch_on`` is 0. Its neighbour, with
``difference != 64'd0`` inverted in ``watch_load``, is draw #101, which the ``square`` run kills.

=======================  ======================================  ============  ===============
proof                    what it shows                           survivor      neighbour
=======================  ======================================  ============  ===============
``checker_watch_reset``  the reset value of ``watch_left`` is    PASS, 182 s   FAIL at step 1,
                         never read, at the checker's ports                    55 s
=======================  ======================================  ============  ===============

``make formal-survivors FORMAL_PROOFS=checker_watch_reset`` ran it with both verdicts. The other four
proofs of the target were not run again. The copies of the checker drop its two concurrent assertions,
one of which spans three lines, so the script's pattern now also matches those. The copies of the other
modules did not change.

Remaining survivors
-------------------

=============  ==========================================================================================
mutant         argument
=============  ==========================================================================================
lane #4        ``lag_pointer`` reloaded at slot 513 outside RUN, where nothing reads it. The proof
               ``search_group_advance`` (formal_survivors_1) covers it. ``upl_search`` has not changed
               since, and the proof was not run again.
lane #102      ``rd_valid[2]`` inverted in ``head_enable``. The crossbar loads ``rd_owner``, ``rd_tag``
               and ``rd_data`` only behind a read, so while ``rd_valid[2]`` is 0 after the checker's
               head read they still hold that read, and the mutant copies the same word again. Head
               word 2 is therefore loaded one cycle late, 5 cycles after CHECK is taken, where no word
               has a phase for two blocks of 16 words. It differs otherwise only after a lane reset
               that meets a head read in flight (``rd_valid`` is reset and ``rd_data`` still loads),
               and every CHECK loads all three head words again before any use.
top #4         the error counter's low carry kept without a word. ``res_err_bits`` is loaded as 0 with
               ``res_valid`` at 0 in the checker and in the lane's output register, and the clamp
               takes both to 0, so the sum has no carry.
top #19        lane 6 takes its settings in every cycle rather than after ``cfg_load``. The shadow
               changes only with ``cfg_load``, so the lane holds the same values one cycle earlier.
top #104       lane 2's ``hclk`` status copy taken in every ``hclk`` cycle. ``held`` changes only when
               a copy is sent, so the same group reaches STATE, PERIOD, MIN_COUNT and SEARCH_CYCLES up
               to two ``hclk`` cycles earlier.
=============  ==========================================================================================

Top #19 and #104 only shorten a crossing's delay. The interface document gives that delay as an upper
bound alone (a status change within 6 ``hclk`` cycles plus 4 ``clk_core`` cycles, an update in flight
for at most 3 ``hclk`` cycles plus 3 ``clk_core`` cycles), and both mutants stay inside it, so no
bench case can fail them without a rule that the documents don't give. In a zero-delay simulation the
status copy of #104 can't catch ``held`` while it changes, so a mixed group is not seen either.

Not done
--------

The proofs of formal_survivors_1 were not run on this RTL, and the new cases were not run on the
netlists. Seeds 2 and 3 of the draw were not run. No coverage run was made with the new cases.
