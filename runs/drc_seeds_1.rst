drc_seeds_1
===========

The sign-off command's DRC check runs the kit's deck on a sample of windows of the GDS, and
``--seed`` draws other windows. The final lane of ``df74e52`` (the layout that ``make signoff``
rebuilt, ``runs/make_signoff_3.rst``) was checked with two more seeds, each a run of
``signoff run signoff/upl_lane.toml --only drc --seed N`` with its own ``--out``.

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
     - default (in ``make signoff``)
     - see ``runs/make_signoff_3.rst``
     - see ``runs/make_signoff_3.rst``
     -
   * - top
     - 2 and 3
     - not run
     - not run
     -

The three lane draws checked up to 108 of the lane's 143 windows; which windows two draws share was
not worked out. No marker of a judged rule was found, so nothing needed a fix. The top's two extra
draws were started on the final top and stopped unfinished, because each takes about 35 minutes and
they slowed the clean ``make signoff`` that had to end the session; they remain to be run.
