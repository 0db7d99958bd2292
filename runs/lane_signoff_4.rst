lane_signoff_4
==============

The whole sign-off command ran with ``--record`` on the lane of release 2.3's candidate: the tie walk
and the weighing of a recurrence search's phase (commit ``0381b24``), the lane benches of ``698d713``,
and the lane laid out from that RTL at 55% utilization (``0d5b79d``), eight cores, 12 minutes 30
seconds.

A first whole run on the same RTL at the old setting of 53% failed one goal and passed the other 27
checks::

    FAIL  goals        6 of 7 items passed, 0 s
            fail die_area_um2: 13991 (at most 13720)

The new logic adds 288 um2 of cells, and at 53% the lane came out 129.5 x 108.0 um. At 55% it is
127.2 x 106.4 um, and the run gave SIGNOFF PASS::

    PASS  mutants      2 of 2 items passed, 641 s
    PASS  goals        7 of 7 items passed, 0 s
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS upl_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - 2.2 (``lane_signoff_3``)
     - 2.3 candidate
   * - synthesized cells, registers
     - 23,473, 5,984
     - 25,812, 6,250
   * - lane outline
     - 13,420 um2 (126.8 x 105.8 um)
     - 13,534 um2 (127.2 x 106.4 um), goal at most 13,720
   * - setup at SS, hold at FF
     - +63.5 ps, +16.1 ps
     - +63.4 ps, +16.0 ps
   * - power (TT), over the search window
     - 24.0 mW
     - 24.3 mW
   * - IR drop on VDDL (estimate)
     - 0.43%
     - 0.47% (3.28 mV, share 0.6%)
   * - clock skew, port skew (sign-off)
     - 20.3 ps, 12.7 ps
     - 16.1 ps, 7.0 ps
   * - coverage, lines and branches
     - 100%, 99.7%
     - 100%, 99.2%
   * - mutants, all and control
     - 29 of 30, 18 of 20 (with the benches of ``mutants_4``)
     - 26 of 30, 16 of 20

The mutants check passed its bars (85% and 70%) with eight survivors. Three are those of 2.2: the
search's ``state == RUN`` stuck at 1 (#4) and the bit of ``watch_left``'s reset value (#100), each
with its equivalence proof in ``make formal-survivors``, and the checker's head-word enable on bank 2
(#104). Five are in the new logic:

- #3, ``sequence_index == 0`` read as ``== 1`` in the weighing's low mask, and #20, bit 3 of the high
  mask inverted in the probe mask. Each changes what a weighing counts, and a weighing's decision
  only when a miscounted bit is one where the two phases differ. The lane bench's late-edge case runs
  two weighings in 150,000 cycles at P = 2,048, where the low mask is never used; a sweep of 84 square
  waves with P not a multiple of 64, 100,000 cycles each, ran 11 weighings and killed neither. A case
  that steers the blocks with bursts and pauses, as ``acquire_in_blocks`` does, was not written. They
  remain open.
- #15, bit 1 of ``walk_rounds`` stuck at 0, accepts a walk after W - 2 rounds where W has that bit.
  For P from 3,715 to 4,096, 4,612 to 5,120 and 7,303 to 8,192 those rounds can cover less than P
  bits, so a pattern with a long run of one word could lock at a wrong phase. No bench case holds
  such a pattern, so it remains open.
- #97, a slip or verify in ``TEST_START`` also writing ``candidate_key``, and #110, ``anchor_phase``
  stepping in the setup states. Neither can reach a port: the key is written again in ``TEST_START``
  before every ``RANK``, and ``anchor_phase`` is loaded at the first block of every search and read
  only while a walk runs.

Branch coverage fell from 99.7% to 99.2% with the new tracker branches.
