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
after that commit and was run on its layout. The figures after the change come from the final sign-off
in ``make_signoff_3`` and are to be copied from that record into the last column.

.. list-table::
   :header-rows: 1

   * - power at TT
     - before (``24a34ca``)
     - after (from ``make_signoff_3``)
   * - lane, ``func``, ``workload``
     - 23.70 mW (internal 18.71, switching 3.64, leakage 0.56)
     -
   * - lane by group
     - clock 2.68, sequential 6.60, combinational 2.01, four SRAMs 12.41 mW
     -
   * - top, ``func``, ``workload``, all
     - 197.29 mW, of which the eight lanes 189.63 mW
     -
   * - the top's own cells
     - 7.66 mW (internal 5.66, switching 1.93, leakage 0.08)
     -
   * - the top's own cells by group
     - clock 2.59, sequential 4.31, combinational 0.76 mW
     -
   * - top, ``learner_off``, ``lanes_off``, all
     - 197.05 mW, of which the eight lanes 189.63 mW
     -
   * - the top's own cells
     - 7.42 mW (internal 5.60, switching 1.75, leakage 0.08)
     -
   * - the top's own cells by group
     - clock 2.59, sequential 4.32, combinational 0.51 mW
     -

The check counts every lane at its own run's 23.7 mW, also in ``lanes_off`` where the lanes are
powered down, so both totals of the top are estimates and only the top's own figures tell the modes
apart. The top's clock took 2.59 mW in both modes before gating. The workload runs for
6,103 ns. Timing, layout and sign-off of the gated RTL are not in this record.
