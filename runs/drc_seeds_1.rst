drc_seeds_1
===========

The sign-off command's DRC check runs the kit's deck on a sample of windows of the GDS, and
``--seed`` draws other windows. The final lane of ``df74e52`` (the layout that ``make signoff``
rebuilt, ``runs/make_signoff_3.rst``) was checked with two more seeds, each a run of
``signoff run signoff/upl_lane.toml --only drc --seed N`` with its own ``--out``, and so was the final
top of ``a77ab81``.

.. list-table::
   :header-rows: 1

   * - level
     - seed
     - windows
     - result
     - markers in rules that stock blocks break too (not judged)
   * - lane
     - default (the ``--record`` run)
     - 36 of 143
     - PASS, 0 violations
     - 11,721 in 10 rules
   * - lane
     - 2
     - 36 of 143
     - PASS, 0 violations
     - 13,454 in 9 rules
   * - lane
     - 3
     - 36 of 143
     - PASS, 0 violations
     - 12,276 in 10 rules
   * - top
     - default (the ``--record`` run of ``runs/ir_bumps_1.rst``)
     - 286 of 1,430
     - PASS, 0 violations
     - 245,405 in 15 rules
   * - top
     - 2
     - 286 of 1,430
     - PASS, 0 violations
     - 251,487 in 15 rules
   * - top
     - 3
     - 286 of 1,430
     - PASS, 0 violations
     - 248,695 in 15 rules

The three lane draws checked up to 108 of the lane's 143 windows, and the three top draws up to 858 of
the die's 1,430; which windows two draws share was not worked out. The top's draws ran on its final
layout with the denser M8 and M9 straps (``runs/ir_bumps_1.rst``), whose DEF the clean release run
rebuilt byte for byte. No marker of a judged rule was found, so nothing needed a fix. Most of the
unjudged markers at the top are V7.M8.AUX.2 (a V7 cut narrower than the M8 strap across it), a rule
that the sign-off command counts among those that stock blocks break; no M8 or M9 spacing marker was
reported.
