top_route_6
===========

The top was rebuilt with the gated RTL (``dbdfc0e``) and the routed lane of the same RTL. Every top
register group now stands behind a clock gate, and the tree builder does not balance the trees
behind the gates against the free registers. The runs below went from the first gated layout to the
one that ``make signoff`` rebuilt (``runs/make_signoff_3.rst``). Each changed the clock-tree or route
stage only, unless the table says otherwise.

Gated trees against the taps
----------------------------

With each gate hung on its lane's register tap and its tree built apart, the top's ``clk_core``
registers spread over 282 ps and its ``hclk`` registers over 286 ps at SS::

   insertion level=upl_top mode=func corner=ss clock=clk_core registers_min_ps=425.1 registers_max_ps=767.7
   skew level=upl_top mode=func corner=ss clock=hclk registers_ps=285.5 registers_ocv_ps=312.9

Moving each gate up its own clock path, to the net whose arrival plus the gate's insertion came
nearest to the free registers, loaded the delay chain's small buffers, and detailed routing stopped
with 754 violations in the channel's crowded middle. Taps of their own for the gates (one driver per
lane from the start or middle of its delay chain, one for ``hclk`` from its port) brought
``clk_core`` to 203 ps but ``hclk`` to 472 ps, because one driver spread its tree over the whole die.

The tree builder counts the delay behind the design's own gates when it balances a tree, if those
trees stand when it runs. The trees behind the gates are therefore built first and the taps' trees
after them. That balanced ``hclk`` to 38.5 ps and ``clk_core`` to 127 ps, and made the taps' trees
deeper, so the delay chain went from four buffers to one. At a placement density of 0.6 detailed
routing did not close (754 violations, "more nets than tracks" at x 565 to 586 um), at 0.5 it
closed, and after the lane's SRAM clock buffers moved (``lane_route_3``) global routing overflowed
at 0.5 (133% near x 588 um) and passed at 0.45.

Taps and clamp enables
----------------------

Sign-off then read a port skew of 61 ps against 50 ps: the taps' trees differ in depth with their
gates, and the registers beside lane 6 arrived 125 ps before those beside lane 3. Early taps now get
delay buffers at their roots, one at a time and timed again after each, until their mean comes
nearest to the mean of all taps (550 ps at SS on the placed tree). Balanced to the latest tap
instead (610 ps), the clamp enables missed the pattern-block outputs' 550 ps budget by 31 ps and the
repair crowded the channel's north edge at the centre (127%). The clamp enables now get chains of
their own from the tap's root, timed to the taps' mean. Timed 20 ps ahead of it they came out 54 ps
before the port registers' mean at sign-off.

Slew on long nets
-----------------

Sign-off read up to twice the flow's slew at the far end of some long routed nets, for example
476 ps at SS behind an INVx2 on 65 um of wire that the flow put at 230 ps, against a limit of 320 ps.
A length limit of 50 um on every net added 2,788 buffers and lost 160 ps of setup, and was dropped.
The slew repair before detailed routing now takes a 20% margin and holds drivers to half their
capacitance limit, and the routed repair works to 200 ps of slew in its own session. Sign-off's
electrical check then passed.

.. list-table::
   :header-rows: 1

   * - run
     - ``clk_core`` / ``hclk`` register skew at SS
     - flow setup SS / hold FF
     - result
   * - gates on the taps, built apart
     - 281.7 / 285.5 ps
     - +44.4 / +10.1 ps
     - not adopted
   * - gates moved up their paths
     - 510 to 730 ps at the registers
     - not reached
     - detailed route, 754 violations
   * - gate taps
     - 203.1 / 472.5 ps
     - +35.0 / +7.2 ps
     - not adopted
   * - gated trees first, density 0.5
     - 127.2 / 38.5 ps
     - +57.1 / +10.2 ps
     - port skew 61 ps at sign-off, two slew pins
   * - taps balanced, clamp chains, slew repair, density 0.45
     - see ``runs/make_signoff_3.rst``
     - +46.8 / +9.4 ps
     - sign-off setup +86.8 ps, hold +8.2 ps, port skew 38.2 ps, electrical passed

The skews are the clock report's spread of late arrivals at the registers, and the flow's figures
come from its own extraction.
