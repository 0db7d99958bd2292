top_constraints_1
=================

The top's constraints were tried on a synthesis of ``upl_top`` with the eight lanes as black boxes,
and then by the early sign-off check with a placed lane's abstract and slow-corner timing model.
This is a check of the constraints, not of the top's timing.

With both crossings bounded to one clk_core period, synthesis missed by 977 ps on ``hrdata`` and by
821 ps on ``hresetn`` into the clk_core reset synchronizer (``tools/logs/top_constraints.txt``). A
bound from a clock includes the port delay at the other end, so 1800 ps of AHB budget could never fit
in 1000 ps. The snapshot registers are read on ``hrdata`` through the read multiplexer while
SNAP_BUSY keeps them still, which is a path into an hclk port.

The clk_core to hclk bound is now one hclk period (4000 ps), as each crossing is captured by hclk
logic. ``hresetn`` into clk_core has its own bound of its 1800 ps budget plus one clk_core period.
Synthesis then met the clock with 34 ps to spare by its estimate.

.. list-table::
   :header-rows: 1

   * - bound
     - before
     - after
   * - hclk to clk_core
     - 1000 ps
     - 1000 ps
   * - clk_core to hclk
     - 1000 ps
     - 4000 ps
   * - ``hresetn`` to clk_core
     - 1000 ps (clock bound)
     - 2800 ps
   * - worst slack by synthesis
     - -977 ps
     - +111 ps

The early check then passed lock, constrained and exceptions in all three modes, and the constraint
check once a trial copy of the configuration had port entries for ``hresetn``, the scan ports and
shift mode. It still failed the derate on the lanes, because the
trial gave one Liberty view for every corner, which a real abstract does not. Those port entries
are not in ``signoff/upl_top.toml`` yet.
The worst top path by synthesis runs from ``hwdata[0]`` to ``hreadyout`` through logic alone, so
it spends both AHB budgets in one cycle.
