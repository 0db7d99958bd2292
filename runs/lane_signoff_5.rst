lane_signoff_5
==============

The whole sign-off command ran with ``--record`` on the lane at ``4741e78``: the 2.3 RTL
(``e7bca40fee29``) and layout, with the lane bench's three new cases for the survivors of
``lane_signoff_4`` (``runs/mutants_5.rst``), on this machine, eight cores, 21 minutes 40 seconds
(``make signoff-lane SIGNOFF_FLAGS=--record``). The layout was rebuilt from the committed sources on
this machine, and its final DEF is the one of ``lane_signoff_4`` byte for byte (``48cf6ec044f2``).

::

    PASS  coverage     3 of 3 items passed, 543 s
    PASS  bench        15 of 15 items passed, 624 s
    PASS  gatesim      24 of 24 items passed, 869 s
    PASS  mutants      2 of 2 items passed, 1054 s
    PASS  goals        7 of 7 items passed, 0 s
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS upl_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The 18 recorded figures are those of ``lane_signoff_4`` to the digit, so ``runs/signoff.csv`` did not
change. The figures that the bench changes:

.. list-table::
   :header-rows: 1

   * - figure
     - ``lane_signoff_4``
     - ``lane_signoff_5``
   * - coverage, lines and branches
     - 100%, 99.2%
     - 100%, 99.7%
   * - mutants, all and control
     - 26 of 30, 16 of 20
     - 29 of 30, 16 of 20
   * - the bench's twelve runs in Verilator, together
     - 8.7 s (``make_signoff_14``)
     - 13.2 s

The survivors left are #4 and #100, each with its equivalence proof in ``make formal-survivors``,
#104, and #97 and #110, which cannot reach a port (``runs/lane_signoff_4.rst``). The figures of timing,
power, IR drop and outline are unchanged: setup +63.4 ps, hold +16.0 ps, 24.3 mW, lane outline
13,534 um2.
