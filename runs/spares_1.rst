spares_1
========

Release 2.0 carries spare cells at both levels, so that a later functional fix can be made in the
metal layers alone. Neither level of 1.x held any, and the 1.1 fix had to add 35 cells to the routed
top.

What was placed
---------------

``flow/spares.tcl`` places clusters on a grid before the first global placement, as fixed, dont-touch
instances on free sites clear of macros, their keep-outs and the power vias, so that the design is
placed around them. Every cluster holds two AND2, an OR2, a NAND2, a NOR2, two inverters, two
buffers, an AOI21, an OAI21 and an AO22 of the LVT library, and one low and one high tie. The low
tie holds the inputs of the AND2, OR2, buffers and AO22, the high tie those of the rest, so every
spare output rests at 0 and is left open. The kit's libraries have no MUX2; the AO22 with an
inverter stands for one. The counts are of the final layouts of the release run's commit, from
``scripts/spare_map.py``. The mix holds no flip-flop (review finding P1).

=====  ========  =================================  ============  =========================
level  clusters  spare cells and ties               grid          supply
=====  ========  =================================  ============  =========================
lane   30        360 and 60, 1.17% of 30,675 cells  20 x 15 um    VDDL
top    32        384 and 64, 1.55% of 24,725 cells  70 um, one    VDD, in the north and
                                                    row in each   south channels
                                                    channel
=====  ========  =================================  ============  =========================

Every cell of the routed lane lies within 40.0 um of a cluster centre, and of the routed top within
39.2 um, against the bound of 45 um that ``make spare-check`` holds.

What had to change
------------------

- A placed trial showed that three steps would have removed spares: the top's stitcher takes out
  ties with no load and buffers and inverters that drive nothing, and the lane's clock-tree step
  does the same to buffers. All three now skip dont-touch cells.
- Repair warns that the 60 and 64 tie outputs hold too many pins and leaves them, since they are
  dont-touch.
- The early sign-off of both placed levels passed with the spares in, and no check of the whole
  sign-off runs named a spare, so no ``[[allow]]`` entry was needed.

Checks
------

``scripts/check_spares.py`` (``make spare-check``, ``make spare-check-top``; CI runs it on the placed
layouts) checks the mix of every cluster, that each spare input is on a net that one tie drives
alone, that each output is open, the ties' fanout and wire, the supply by the DEF's connection and
by the rail under the power pin, the distance bound and the macros' keep-outs. On
``tests/cases/spares_bad.def`` it reports all eight faults planted there, one of each kind.
``scripts/spare_map.py`` writes the map and summary that the hand-off views carry.

Not done
--------

No ECO has been made with the spares, so their use is argued from the mix, not shown.
