rtl_gating_1
============

Commit ``dbdfc0e`` gates the clocks throughout both levels, and the power control now gates each lane's
clock. The lane RTL is ``272405be2588`` after the change and ``ae2a95cd97cf`` before it, and the top RTL
is ``870d38a8adae`` after and ``43de94f3ef72`` before. Both levels were synthesized in a scratch folder,
not in the build of record:

=================================  ===========  ===========  ===============  ===============
figure                             lane before  lane after   top before       top after
=================================  ===========  ===========  ===============  ===============
cells (the top's own)              24,722       22,835       16,678 (16,670)  14,794 (14,786)
area, um2 (the top's own)          6,406.3      6,282.1      (2,444.1)        (2,265.9)
registers                          5,857        5,861        4,448            4,466
registers clocked through a gate   2,181        3,421        0                3,991
clock gates                        14           38           0                174
slack estimate of synthesis, ps    1            4            31               9
=================================  ===========  ===========  ===============  ===============

The top's 174 clock gates are 166 of its own and the 8 lane clock gates.

The clock report on the final layouts of ``24a34ca`` (mode ``func``, SS) agrees with the figures
before the change::

   lane registers=5857 gated=2181 (37.2%), macros 4 gated 0
   top registers=4448 gated=0 (0.0%), macros 8 gated 0

The lane's clock now stops and starts with ``LANE_RST``. Counting from the ``clk_core`` cycle t in
which a change of the bit is first seen, the lane's last clock edge comes at t+1 when it is set. When
it is cleared, the first edge comes at t+2, ``rst_n`` rises at t+66, and the clamps and READY follow at
t+70, one cycle later than before the change.

Power before the change was taken by the sign-off power check at TT, with activity from a zero-delay
run of the named bench test on the final netlists of ``24a34ca``. The ``lanes_off`` test was added
after that commit and was run on its layout. The figures after the change come from the same check,
with the same tests, on the final layouts of ``df74e52`` in the main build (``signoff run`` with
``--record`` at both levels, and ``--only power -D power_workload=+test=lanes_off -D
power_mode=learner_off`` at the top), which ``make signoff`` rebuilt byte for byte
(``runs/make_signoff_3.rst``).

.. list-table::
   :header-rows: 1

   * - power at TT
     - before (``24a34ca``)
     - after (``df74e52``)
   * - lane, ``func``, ``workload``
     - 23.70 mW (internal 18.71, switching 3.64, leakage 0.56)
     - 21.79 mW (internal 17.15, switching 3.29, leakage 0.56)
   * - lane by group
     - clock 2.68, sequential 6.60, combinational 2.01, four SRAMs 12.41 mW
     - clock 2.34, sequential 5.14, combinational 1.95, four SRAMs 12.37 mW
   * - top, ``func``, ``workload``, all
     - 197.29 mW, of which the eight lanes 189.63 mW
     - 178.27 mW, of which the eight lanes 174.35 mW
   * - the top's own cells
     - 7.66 mW (internal 5.66, switching 1.93, leakage 0.08)
     - 3.92 mW (internal 2.50, switching 1.33, leakage 0.09)
   * - the top's own cells by group
     - clock 2.59, sequential 4.31, combinational 0.76 mW
     - clock 2.78, sequential 0.63, combinational 0.51 mW
   * - top, ``learner_off``, ``lanes_off``, all
     - 197.05 mW, of which the eight lanes 189.63 mW
     - 177.88 mW, of which the eight lanes 174.35 mW
   * - the top's own cells
     - 7.42 mW (internal 5.60, switching 1.75, leakage 0.08)
     - 3.53 mW (internal 2.28, switching 1.16, leakage 0.09)
   * - the top's own cells by group
     - clock 2.59, sequential 4.32, combinational 0.51 mW
     - clock 2.68, sequential 0.50, combinational 0.34 mW

The check counts every lane at its own run's 23.7 mW, also in ``lanes_off`` where the lanes are
powered down, so both totals of the top are estimates and only the top's own figures tell the modes
apart. The top's own power fell by half in both modes, mostly in its registers, whose clock now
stops while they hold. Its clock network took slightly more (2.78 against 2.59 mW), since the gates
and the deeper trees behind them count there. With the lanes off the lanes' clock pins are stopped,
which this check does not show, because it counts the lanes by their own runs. The ``lanes_off`` run
lasts 6,103 ns. Timing and layout of the gated RTL are in ``runs/top_route_6.rst`` and
``runs/lane_route_3.rst``.

Registers behind a clock gate on the final layouts (``make clock-report``): lane 3,421 of 5,861
(58.4%), top 3,991 of 4,466 (89.4%), and all eight lane clock pins.
