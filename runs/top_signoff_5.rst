top_signoff_5
=============

The whole sign-off command ran with ``--record`` on the first 2.3 top: the lanes of
``lane_signoff_4``, the top laid out again on the wider lanes with the bump map written again on the
new die's grid (``0d5b79d``), eight cores, 45 minutes. It failed one goal and passed the other 28
checks::

    PASS  mutants      2 of 2 items passed, 1758 s
    FAIL  goals        9 of 10 items passed, 0 s
            fail setup_slack_ns: 0.024282 (at least 0.03)
    SIGNOFF FAIL upl_top (not signed off): 28 passed; failed: goals; not applicable: frozen, antenna, rebuilt, faults, record

The worst setup path ran from ``rst_core_n`` to ``pb_lock[0]`` under its one-cycle max delay::

    0.2703 v rebuffer4549/Y (INVx8_ASAP7_75t_SL)
    0.3078 v _15438_/Y (AO21x2_ASAP7_75t_SL)
    0.3467 v hold10859/Y (BUFx4_ASAP7_75t_L)
    0.3751 v hold10860/Y (BUFx2_ASAP7_75t_L)
    0.4041 v g_lane[0].u_clamp.g_bit[9].u_and/Y (AND2x2_ASAP7_75t_L)
    0.4257 v pb_lock[0] (out)
    0.0243   slack (MET)

The route stage's repair had put two hold buffers (67 ps) on lane 0's clamp enable, after the gate
that joins ``rst_core_n``, for the enable register's hold to the pattern-block outputs. The routed
session saw this path at +35.3 ps, above the repair's setup margin of 20 ps, and sign-off 11 ps lower.
On the 2.2 top one buffer of 33 ps stood there and the path had +79.5 ps. ``f4c60aa`` keeps the nets
from each clamp's enable pin back to that gate from the route stage's repair, as the lane outputs are
kept, so the hold is repaired on the register's own branch. A run of the sign-off command's
``slack`` check alone on that layout gave setup +81.6 ps and hold +10.5 ps.

``make flat-timing`` on that second layout then failed its hold bar: ``scan_out[4]`` had +1.5 ps at
SS, launched from a settings shadow whose clock arrives about 100 ps before the lanes' registers that
set flat timing's port reference. The whole sign-off run begun on it was stopped after its ``lvs``
check and decided nothing. ``830b20b`` gives the eight ``clk_core`` scan outputs a hold allowance of
120 ps in the routed repair, and flat timing on the third layout passed every corner and mode (SS
hold +24.6 ps, FF hold +13.1 ps). ``top_signoff_6`` is the whole run on that layout.

Other figures of this run, on the first layout: power 199.4 mW with the lanes, IR drop 1.20% on its
worst rail, clock skew 50.1 ps, port skew 38.5 ps, mutants as in 2.2 (survivors #4, #19 and #105,
the top's counter carry, a settings clock gate's enable and a status crossing's take).
