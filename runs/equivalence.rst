Equivalence of the netlists with the RTL
========================================

``make equiv`` writes the reference from the RTL, a copy of the final netlist without
``scan_out``, and a job that holds ``scan_en`` at 0, names both clocks and both resets, checks
the clocks apart and takes synthesis's inner stages as hints. No run gave an answer. Each
took the RTL of ``snap1`` (127,553 cells).

.. list-table::
   :header-rows: 1

   * - netlist and job
     - time
     - verdict
   * - routed, free registers, stages as written
     - 40 min (budget 60)
     - exit 2: "968 registers have no partner", "no relation between the registers was found"
   * - synthesized, free registers, stages as written
     - 15 min (budget)
     - exit 2, the same diagnosis
   * - synthesized, free registers, stage names with dots
     - 15 min (budget)
     - exit 2: "ladder: budget-exhausted: 126234 compare points are not decided"
   * - synthesized, registers paired by name
     - 3 min
     - exit 2: "52534 registers have no partner", the netlist's flops suspected of holding
       the complement

The first two runs had no usable hints: the stages name the kept units with a slash
(``u_correlator/g_row[1]...``) and the netlist with a dot. The job now copies the stages
with dots, and with them the checker followed the ladder but did not finish within its
15 minutes. A run without an answer is not a pass: equivalence is unproven.

Next tries, in order: a longer budget outside CI (the job allows an hour), then a proof unit
by unit, since each unit is kept as a block in synthesis.
