lane_equivalence_1
==================

The first equivalence check of the placed netlist against the RTL gave no answer. It reported 3,842
points that differ and 69 reference registers without a partner, and suggested naming the reset
(``tools/logs/lane_equivalence_first.txt``).

Two causes were present at once. ``upl_checker.sv`` and ``upl_tracker.sv`` had changed two minutes
after the netlist was synthesized, so the reference was built from newer RTL than the netlist. The job
also named no reset, so the netlist could start in states that the RTL never reaches.

The job now holds ``rst_n`` low for two cycles before the comparison, and the flow's stamps rebuild
synthesis whenever an RTL file changes, so the reference and the netlist come from the same text.
The next run on consistent RTL was proved equivalent. Which of the two causes alone would have
blocked the proof was not tried.

.. list-table::
   :header-rows: 1

   * - run
     - reset in the job
     - RTL of netlist and reference
     - result
   * - before
     - none
     - different
     - no answer
   * - after
     - ``rst_n`` = 0 for 2 cycles
     - the same
     - equivalent
