lane_place_1
============

The first lane RTL that elaborated went through synthesis, floorplan, power grid, scan swap and
global placement. The checker's ``phase_step`` input was still left open in ``upl_lane``.

Synthesis at 1000 ps gave 24,100 cells, of which 5,690 are registers, and 6,315 um2 with the four
SRAMs (``tools/logs`` keeps the report lines of the later run). The floorplan sizes the core from
the netlist with every flip-flop swapped to its scan twin: 3,978 um2 of cells and 2,809 um2 of SRAM
at 53% give a core of 123.9 x 103.1 um inside a 1.08 um margin. After taps, the scan_en tree and
repair the placed utilization was 54%. The eight chains came out at 711 and 712 flip-flops.

Placed timing met at SS with 77 ps to spare. The worst path runs from the tracker's
``confirm`` register through a 16-bit carry chain into the checker's ``fetch_phase``::

   0.00    0.00 ^ u_tracker.confirm$_DFF_P_/CLK (SDFHx1_ASAP7_75t_SL)
  48.46   48.46 ^ u_tracker.confirm$_DFF_P_/QN (SDFHx1_ASAP7_75t_SL)
  ...
   0.03  855.91 ^ u_checker.fetch_phase[2]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)
         933.28   data required time
          77.37   slack (MET)

Hold shows -11 ps on input ports, whose registers sit at the pins with an input delay of 0 and 8 ps of
uncertainty, under an ideal clock. It is left to the hold repair after the clock tree.

The picture showed the two channels between the SRAM pairs kept clear by the soft blockage and the
logic spread under the SRAM row and into the 38 um gap between the pairs. Nothing was changed.
