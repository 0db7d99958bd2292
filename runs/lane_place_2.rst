lane_place_2
============

The lane RTL ``ae2a95cd97cf`` went through synthesis, floorplan, power grid, scan and global placement,
then equivalence and the floorplan check. All passed.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - cells after synthesis (buffers and ties out)
     - 24,708 of 24,722, with 5,857 registers and 14 clock gates
   * - SLVT cells
     - 324, 1.3%
   * - core and die
     - 124.9 x 103.7 um, die 127.1 x 105.8 um
   * - utilization
     - 53.2% planned, 54.6% placed (taps, scan_en tree and repair)
   * - scan
     - 8 chains of 732 and 733 flip-flops, 272 buffers for ``scan_en``
   * - setup at SS, ideal clock
     - WNS +88.2 ps, TNS 0
   * - hold at SS, ideal clock
     - -11.9 ps, on ports before hold repair
   * - global route
     - no overflow, 18% of the M2 to M5 tracks used
   * - equivalence with the RTL
     - equivalent, from two cycles of reset, ``scan_en`` at 0

The worst setup path is now a status output rather than logic. ``sts_period[1]`` drives a 13.8 fF
wire to the inverter at its pin, which takes 181.8 ps of the 270 ps that the 700 ps output budget
leaves::

   0.00    0.00 ^ sts_period[1]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_SL)
 103.39  103.39 ^ sts_period[1]$_DFF_P_/QN (SDFHx1_ASAP7_75t_SL)
  77.26  180.65 v _26864_/Y (INVx1_ASAP7_75t_L)
   1.18  181.83 v sts_period[1] (out)
         270.00   data required time
          88.17   slack (MET)

The output registers are placed where their sources pull them, not beside the north edge. The
budget is met, so nothing was changed. The densest spot of the global route is at the mouth of the
east pair's channel (96.9, 60.4 um), at 114% of what detailed routing can fill, with 0.9% of the die
above 100%. Detailed routing, the clock tree and hold repair were not run.
