lane_scan_check_1
=================

The first run of ``scripts/check_floorplan.py`` on the placed lane passed utilization, keep-outs,
SRAM orientation, pin sides and layers, and failed the chains::

   FAIL  chains         chain 0 does not end on scan_out[0]; chain 1 does not end on scan_out[1]; ...

Two things broke the trace, not the chains. Placement repair had resized the port buffer in front of
each ``scan_out`` to a hold buffer (HB1xp67), which the layout scripts had not barred, and timing-driven
placement had put inverter pairs between a flip-flop's QN and the next SI on some loaded nets. The
first is a cell that synthesis is not allowed to use either, and the second is legal.

The place stage now bars the same cells as synthesis (``*x1p*``, ``*xp*``) and keeps repair away
from flip-flops and clock gates. The check follows a chain through buffers and inverters, as far as
eight cells deep, and still fails where a net reaches no SI or more than one.

.. list-table::
   :header-rows: 1

   * - run
     - chains found
     - result
   * - before
     - chains 0 to 3 reported short of ``scan_out`` (the report lists four)
     - fail
   * - after
     - 8 chains of 727 to 728 flip-flops
     - pass

The failure of each of the six checks is shown by ``make floorplan-check-bad`` on
``tests/cases/lane_bad.def``.
