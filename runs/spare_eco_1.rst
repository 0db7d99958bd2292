spare_eco_1
===========

The spare cells of release 2.0 had been placed and checked, but no change had been made with them.
This run makes one on a copy of the routed lane of release 2.0 (DEF ``2744115d64a1``), to show that a
fix of that kind can be made in metal alone and still pass the sign-off command's layout, logic,
deck and timing checks.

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

Results
-------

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

Bad inputs: ``make spare-eco-trial-bad`` runs the script with a fault each. With a second load of
the net moved to the new end as well, it fails on the unplanned pin and on 6 pins changed against 5
planned. With the first inverter shifted by one site after routing, it fails on the moved cell and
on 4 router violations.

Not done
--------

- No change has been made with the top's spares, and no change in the lanes' clusters near the SRAMs
  or the edges.
- The trial changes no function, so no bench was run on it; the equivalence proof stands for that.
