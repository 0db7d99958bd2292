top_signoff_4
=============

The whole sign-off command ran with ``--record`` on the top of release 2.2's candidate at ``2faecbd``:
RTL ``01bb2ea24e02`` with the lane ``4258cf66235c`` of ``lane_signoff_3``, the top laid out again
(final DEF ``ac626687a561``), eight cores, in 37 minutes. The power comes from the workload run's
stretch in which all eight lanes search one stream in 24 full-width groups.

A first layout of the same RTL, before the routed repair's allowance on the pattern-block outputs,
had also passed the sign-off command (setup +33.3 ps, hold +10.2 ps), but ``make flat-timing`` failed
it at FF with +9.2 ps of hold at ``pb_err[7]``: flat timing counts that output's hold from a register
at the mean arrival of every register, the lanes' own included, 27 ps later at FF than the routing
session's reference, where each lane is one clock pin. The routed repair now gives these outputs 30 ps
more hold (``TOP_PATTERN_HOLD_ALLOWANCE``), and on this layout flat timing's worst FF hold is +11.5 ps,
at ``scan_out[6]``.

The verdict was SIGNOFF PASS::

    PASS  power        4 of 4 items passed, 708 s
            note: activity is counted from 27016 to 39054 ns of the run's 39351.3
    PASS  slack        54 of 54 items passed, 859 s
    PASS  ir           3 of 3 items passed, 964 s
    PASS  goals        10 of 10 items passed, 0 s
    N/A   record       20 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS upl_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - 2.1 candidate (``top_signoff_3``)
     - 2.2 candidate
   * - setup at SS, hold at FF (sign-off)
     - +107.9 ps, +13.8 ps
     - +32.5 ps, +10.2 ps (goals +30 and +10)
   * - flat timing: setup at SS, hold at FF
     - +72.8 ps, +13.7 ps
     - +52.5 ps, +11.5 ps
   * - ``clk_core`` port skew (worst corner)
     - 39.6 ps
     - 27.1 ps (FF)
   * - register skew at SS (clock report); sign-off ``clock_skew_ns``
     - 24.5 ps; 61.7 ps
     - 31.9 ps; 45.4 ps
   * - power (TT)
     - 179.6 mW, whole workload run
     - 197.0 mW, search window (192.3 mW of it in the lanes)
   * - IR drop: VDDL, VSS, VDD (estimates)
     - 1.16%, 0.97%, 0.64%
     - 1.25%, 1.06%, 0.49%
   * - VDDL, lane plus top
     - 1.56%
     - 1.68% (within 2.4%)
   * - SLVT share of cells
     - 5.2%
     - 8.9%
   * - die
     - 134,420 um2
     - 135,862 um2 (1,105.9 x 122.9 um)
   * - coverage, lines and branches
     -
     - 99.7%, 98.9%
   * - mutants, all and control
     -
     - 28 of 30, 19 of 20 (3 proved equivalent)

The worst setup path runs from the PRELOAD shadow at the centre to lane 0's error counter, 0.88 ns of
wire and repeaters with the shadow's clock 63 ps after the counter's; the worst hold, +10.2 ps, is the
scan path from lane 4's status crossing into lane 5's error counter. Both stand within their goals by 2.5 and 0.2 ps. The wider lane
(13,420 um2 against 13,260) widened the die by 7 um. The mutant survivors are those of ``mutants_4``.
