spare_eco_1
===========

The spare cells of release 2.0 had been placed and checked, but no change had been made with them.
This run makes one on a copy of each routed level of release 2.0 (lane DEF ``2744115d64a1``, top
``2de24d9c583b``), to show that a fix of that kind can be made in metal alone and still pass the
sign-off command's layout, logic, deck and timing checks.

The change
----------

``make spare-eco-trial`` (``flow/spare_eco_trial.tcl``) takes the cluster nearest the core's centre
(``spare_21``, first inverter at 72.8, 52.1 um) and the flip-flop D pin whose distance from it is
nearest 25 um with at least 150 ps of setup slack: ``u_checker.head_word[143]``, 25.0 um away, on net
``_08298_``. It puts the cluster's two inverters in series ahead of that pin: their inputs leave the
high tie, two new nets join them, and the pin moves to the second inverter's output. The function is
unchanged, and the edit is the one a functional fix needs: spares cut from their tie, new nets, and
the touched nets routed again with every other wire and every cell left as it was. Global routing
ran incrementally and the detailed router took the four touched nets in under a second.

At the top, ``make spare-eco-trial-top`` makes the same change with the cluster ``spare_23`` (first
inverter at 516.3, 115.8 um, in the north channel) ahead of
``g_lane[1].u_counters.u_bits.snapshot_middle[7]``, 25.0 um away on net ``_09158_``, a counter
snapshot register whose worst setup path starts at the core reset's synchronizer.

Results: lane
-------------

Trial script, in the working build:

- router violations after the change: 0;
- cells moved or changed: 0 of all the lane's instances;
- pins on another net: 5, exactly the 5 planned;
- the target's setup slack at SS went from +779.3 to +721.0 ps and its hold slack at FF from +29.9 to
  +55.1 ps; the lane's worst setup and hold in the script's own timing did not change (+72.8 ps at SS,
  +12.9 ps hold at FF).

Sign-off command, ``--only`` with the configuration ``signoff/upl_lane_spare_eco.toml`` (the lane's
limits and constraints, with the routed lane as the ``frozen`` start): 12 checks run, all passed:
structure, crossings, frozen (ports, pins, pin order, outline, placement and clock tree: 0 changes),
equiv (72 of 72 outputs and 5,861 of 5,861 registers proved equal to the synthesized netlist),
placement, grid, routing, parasitics, electrical, slack (setup +75.5 ps, hold +13.8 ps, as the lane's
own), drc and lvs. The verdict is SIGNOFF PARTIAL, since the function, power and project checks were
not run on the copy. DRC ran on the command's sample of 36 of the lane's 143 windows, which is not
known to cover the changed wires; the router's check of the whole lane reads 0.

Results: top
------------

Trial script, in the working build:

- router violations after the change: 0; cells moved or changed: 0; pins on another net: 5 of 5
  planned;
- the target's setup slack at SS went from +620.2 to +494.0 ps and its hold slack at FF from +47.3 to
  +102.1 ps; the top's worst setup in the script's own timing moved from +94.8 to +94.4 ps at SS, and
  its worst hold did not change (+14.9 ps at FF).

Sign-off command, ``--only`` with ``signoff/upl_top_spare_eco.toml`` (the top's limits, modes, lane
views and port budgets, with the routed top as the ``frozen`` start): 10 checks run, all passed:
equiv (58 of 58 outputs and 4,474 of 4,474 registers proved equal to the synthesized netlist), frozen
(0 changes in ports, pins, pin order, outline, placement and clock tree), placement, grid, routing,
parasitics, electrical, slack (setup +79.1 ps against the top's +79.5 ps, hold +14.5 ps as the top's),
drc and lvs. DRC ran on the command's sample of 286 of the top's 1,430 windows, again not known to
cover the change. The run took 72 minutes beside other runs, and DRC ended last, at 71 minutes.

Bad inputs: ``make spare-eco-trial-bad`` runs the script with a fault each. With a second load of
the net moved to the new end as well, it fails on the unplanned pin and on 6 pins changed against 5
planned. With the first inverter shifted by one site after routing, it fails on the moved cell and
on 4 router violations.

Not done
--------

- One cluster was tried at each level, the one nearest the core's centre; none near the SRAMs or
  the edges, and none of the top's clusters beside the clamps.
- The top's trial was not run with the structure and crossing checks, whose lists of allowed
  structures and crossings belong to the top's own configuration.
- The bad inputs were run on the lane only.
- The trial changes no function, so no bench was run on it; the equivalence proof stands for that.
