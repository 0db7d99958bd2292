drc_seeds_2
===========

The sign-off command's DRC check runs the kit's deck on a sample of windows of the GDS, and
``--seed`` draws other windows (``runs/drc_seeds_1.rst`` did this for the lane and the 1.0 top). The
final top of release 1.1, the ECO of ``runs/eco_1.rst`` whose final DEF has the SHA-256
``2444e44f4313...`` (the one that the release run ``make_signoff_6`` rebuilt), was checked with two
more seeds, each a run of ``signoff run signoff/upl_top_eco.toml --only drc --seed N`` with its own
``--out``, while the release run was on the same machine.

.. list-table::
   :header-rows: 1

   * - level
     - seed
     - windows
     - result
     - markers in rules that stock blocks break too (not judged)
     - time
   * - 1.1 top
     - default (``signoff-eco`` of ``make_signoff_6``)
     - 286 of 1,430
     - PASS, 0 violations
     - 245,810 in 15 rules
     - 2,311 s
   * - 1.1 top
     - 2
     - 286 of 1,430
     - PASS, 0 violations
     - 251,916 in 15 rules
     - 1,519 s
   * - 1.1 top
     - 3
     - 286 of 1,430
     - PASS, 0 violations
     - 249,081 in 15 rules
     - 1,932 s

The three draws checked up to 858 of the die's 1,430 windows; which windows two draws share was not
worked out, and the other windows were not checked. No marker of a judged rule was found, so nothing
needed a fix. The ECO's 35 cells lie in the top's north channel (y about 111 to 116 um, ``runs/eco_1.rst``);
whether the draws' windows cover each of them and each rerouted net was not worked out either.
