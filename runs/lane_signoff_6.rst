lane_signoff_6
==============

The lane of release 2.4: the RTL of 2.3 (``e7bca40fee29``) placed at the required 53% utilization
(``90f5d14``), laid out once from the committed flow on this machine, and the whole sign-off command
with ``--record`` on it (``make signoff-lane SIGNOFF_FLAGS=--record``), eight cores, 18 minutes.

The floorplan check now holds the flow's setting to 53% as well as the placed lane to 53% +- 2. On
the placed lane of ``8798bd9`` (setting 55%) it fails::

    FAIL  utilization    the flow's CORE_UTILIZATION is 55%, not the required 53%; placed 56.6% of 13034 um2, not 53% +- 2

and on the new lane it passes::

    PASS  utilization    54.7% of 13483 um2, setting 53%, required 53% +- 2

The floorplan plans 4,363.6 um2 of cells after the scan swap and 2,809.0 um2 of SRAMs into a core of
127.386 x 105.840 um, a lane of 129.546 x 108.0 um. The layout flow took 1 minute 47 seconds from
the floorplan to the GDS; its own reports gave setup +44.8 ps at SS and hold +16.9 ps at FF on the
extracted routes, no router violation and no antenna. Final DEF ``ca6fed00df4c`` (first 12 hex
digits of its SHA-256).

::

    PASS  ir           2 of 2 items passed, 708 s
    PASS  mutants      2 of 2 items passed, 879 s
    PASS  rtl          7 of 7 items passed, 1081 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        7 of 7 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS upl_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - 2.3 (``lane_signoff_4``, ``lane_signoff_5``)
     - 2.4
   * - utilization: setting, placed (the floorplan check)
     - 55%, 56.6%
     - 53%, 54.7%
   * - lane outline (goal ``die_area_um2``)
     - 13,534 um2 (127.2 x 106.4 um)
     - 13,991 um2 (129.5 x 108.0 um), at most 14,290
   * - setup at SS, hold at FF
     - +63.4 ps, +16.0 ps
     - +51.7 ps, +16.2 ps
   * - power (TT), over the search window
     - 24.3 mW
     - 24.4 mW
   * - IR drop, VDDL and VSS (estimates)
     - 0.47% on VDDL
     - 0.46% (3.19 mV), 0.54% (3.77 mV); at most 0.6%
   * - clock skew, port skew (sign-off)
     - 16.1 ps, 7.0 ps
     - 16.5 ps, 7.1 ps
   * - coverage, lines and branches
     - 100%, 99.7%
     - 100%, 99.7%
   * - mutants, all and control
     - 29 of 30, 16 of 20
     - 29 of 30, 16 of 20
   * - error latency, search rate
     - 5 cycles, 63.7
     - 5 cycles, 63.7

The survivors are those of ``lane_signoff_5``: #4 and #100, each with its equivalence proof in ``make
formal-survivors``, #104, and #97 and #110, which cannot reach a port. Setup lost 11.7 ps in the larger
outline and stays 21.7 ps over its goal of +30 ps. The project's clock report on this layout gave a
``clk_core`` register skew at SS of 18.7 ps and SLVT 3.7% of the lane's cells; the spare check 30
clusters, 1.21% of the other cells.
