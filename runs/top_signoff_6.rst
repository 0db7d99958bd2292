top_signoff_6
=============

The whole sign-off command ran with ``--record`` on the third 2.3 top (``830b20b``): the lanes of
``lane_signoff_4``, the clamp enables kept from the route stage's repair, and the eight ``clk_core``
scan outputs given 120 ps of hold allowance in the routed repair (``runs/top_signoff_5.rst``), eight
cores, 42 minutes. The verdict was SIGNOFF PASS::

    PASS  ir           3 of 3 items passed, 889 s
    PASS  drc          3 of 3 items passed, 2123 s
    PASS  goals        10 of 10 items passed, 0 s
    SIGNOFF PASS upl_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - 2.2 (``top_signoff_4``)
     - 2.3
   * - setup at SS, hold at FF (sign-off)
     - +32.5 ps, +10.2 ps
     - +74.2 ps, +10.8 ps
   * - ``clk_core`` port skew, ``clock_skew_ns``
     - 27.1 ps, 45.4 ps
     - 39.2 ps, 51.4 ps
   * - power (TT) with the lanes, over the search window
     - 197.0 mW
     - 199.4 mW
   * - IR drop: VDDL, VSS, VDD (estimates)
     - 1.25%, 1.06%, 0.51%
     - 1.20%, 1.08%, 0.53%
   * - VDDL, lane plus top
     - 1.68%
     - 1.67% (within 2.4%)
   * - coverage, lines and branches
     - 99.7%, 98.9%
     - 98.0%, 95.6%
   * - mutants, all and control
     - 28 of 30, 19 of 20
     - 28 of 30, 19 of 20
   * - die
     - 135,862 um2
     - 136,886 um2 (1,109.4 x 123.4 um)

The survivors are those of 2.2 (#4 the counter carry, #19 a settings clock gate's enable, #105 a
status crossing's take). Coverage fell with the new tracker branches, which the top bench reaches less
often than the lane bench. On the same layout ``make flat-timing`` gave SS setup +56.2 ps and hold
+24.6 ps, FF hold +13.1 ps, every mode passing, and the project's clock report a ``clk_core`` register
skew at SS of 27.9 ps at the top and 19.4 ps in the lane, SLVT 6.3% of the top's cells and 3.2% of
the lane's. The port skew, 39.2 ps, stays under its 40 ps aim by 0.8 ps, and hold meets its goal by
0.8 ps.
