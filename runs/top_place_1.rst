top_place_1
===========

The first top runs took the top RTL as it was being finished, before the clamp enable was registered
per lane. Synthesis with the eight lanes as black boxes, timed by the placed lane's slow-corner view,
gave 16,703 cells, of which 16,695 are the top's own (4,440 registers and 640 clamps). The floorplan
placed the lanes in one row of a 1,105.9 x 123.1 um die, and the top's cells used 18% of the rows in
the north and south channels.

The first complete placement missed by 157 ps. Two kinds of path failed. In the first, scan chain 7
left lane 7's clamp at the east end and went straight to its share of the top's flip-flops above lane
0, because each chain took one stretch of the channel::

  528.14 v g_lane[7].u_clamp.g_bit[79].u_and/Y (AND2x2_ASAP7_75t_L)
  ...   (nine buffers along about 900 um)
 1090.63 v g_lane[0].u_counters.u_bits.low[7]$_SDFFE_PP0P_/SI (SDFHx1_ASAP7_75t_L)
 -156.99   slack (VIOLATED)

The SI pins are timed in every mode, so that wire had to go. The chains now deal the top's
flip-flops in turn from east to west, each chain takes every eighth one, and every chain ends above
lane 0, next to its own scan_in pin. The SI paths then met.

The second kind ran from ``u_power.clamp_active`` through the single clamp enable to all 640 clamps
and on to the ``pb_*`` ports of the end lanes, with 550 ps of output budget. Repair left the enable
as one chain of buffers along the strip. Timing repair after placement, with area priced low because
the channels are four fifths empty, and then a buffer tree built by halving the clamps by place
brought the miss down, but the one register at the centre could not reach both ends in 420 ps.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
   * - a
     - chains by stretch of the channel
     - -157.0
     - -883
     - +0.9
   * - b
     - chains dealt in turn along the channel
     - -156.6
     - -1,461
     - -2.5
   * - c
     - and setup repair after placement
     - -108.5
     - -902
     - -2.5
   * - c2
     - and area priced low in that repair
     - -106.8
     - -806
     - -2.4
   * - d
     - newer top RTL, same flow
     - -89.6
     - -448
     - -3.0
   * - e
     - and a tree for the clamp enable
     - -52.6
     - -247
     - -3.9

All figures are at SS with ideal clocks and placement parasitics. The top RTL that followed
registers the clamp enable once for each lane, next to its clamps (``top_place_2``). Two
endpoints, the first stages of the ``rst_core_n`` synchronizers, are bounded only by the SDC's
``set_max_delay`` from that port, which the timer's own check lists as unconstrained. The flow's check
accepts exactly those two and fails on any other. Global routing, the clock tree and hold repair were
not run.
