top_place_3
===========

The top floorplan check showed the north channel at 12.15 um, over the 12 um limit on channels. The
floorplan script had rounded the channel up to whole rows (41 rows and the 1.08 um core margin). It
now takes the whole rows that fit, 40, which gives 11.88 um, and the flow was run again from the
floorplan with the same RTL and lane views as ``top_place_2``.

The check then passed on every item::

    PASS  outline        die 1109.4 x 122.8 um, aspect 9.03:1, target 8.5 to 9.5
    PASS  channels       west, between and east 10.31 to 10.37 um, north 11.88 um, south 5.13 um, limit 12

Placement in the smaller channel gave better setup slack at SS, because the clamps and counters
stand closer to the lanes' pins. Hold still misses only at ``scan_in[8]`` and ``scan_in[9]``, before
any hold repair.

.. list-table::
   :header-rows: 1

   * - figure
     - ``top_place_2``
     - ``top_place_3``
   * - north channel
     - 12.15 um
     - 11.88 um
   * - die
     - 1,109.4 x 123.1 um
     - 1,109.4 x 122.8 um
   * - WNS / TNS at SS, ideal clocks
     - +101.7 / 0 ps
     - +130.1 / 0 ps
   * - hold before repair
     - -9.8 ps
     - -4.4 ps
