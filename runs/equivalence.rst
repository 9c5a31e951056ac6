Equivalence of the netlists with the RTL
========================================

``make equiv`` chains the routed netlist to the RTL through the synthesized netlist, in two
proofs that must both answer "equivalent". The layout proof pairs every flop of the routed
netlist with its namesake in the synthesized one. The word proof pairs every flop of the
synthesized netlist with its namesake in a word-level reference that synthesis writes from its
own reading of the RTL. Both hold ``scan_en`` at 0, drop ``scan_out`` on both sides, name both
clocks and check them apart, so glitches and clock crossings are left to sign-off. CI and
``make signoff`` fail unless both proofs pass.

Results
-------

Run ``signoff-clean-3`` (commit 8a04c15, LANES = 24, 96,626 synthesized cells, 22,633 flops,
19 macros), on 6 threads. The fault and the independent job ran on the layout of commit
ab2a8a2, whose netlist has 72 flops fewer.

.. list-table::
   :header-rows: 1

   * - proof
     - registers
     - time
     - verdict
   * - synthesized against routed
     - 22,737 storage cells (flops and clock gate latches) paired by name
     - 3 s
     - equivalent (exit 0), certificate accepted
   * - word reference against synthesized
     - 22,737 paired, none unpaired, 47,162 compare points
     - 8 s
     - equivalent (exit 0), certificate accepted
   * - word reference against synthesized, one AND gate of the polar decoder made an OR
     - as above
     - 6 s
     - not equivalent (exit 1), the fault found near ``u_polar``
   * - reference read from the RTL alone against synthesized (``make equiv-independent``)
     - only moved registers searched, stage hints
     - 61 s
     - no answer (exit 2): 504 reference register bits have no partner

What the word proof takes on trust
----------------------------------

The word reference is synthesis's reading of the RTL. Synthesis removed 648 register bits that
no output reads (among them the upper two bits of every correlator lane accumulator and output,
and tag and control bits that travel with the data but are never used), and the reference
leaves them out as its register record says, without proof. The chain RTL, word reference,
synthesized netlist, routed netlist is therefore a weaker claim than a proof from an
independent reading of the RTL. That independent proof is kept as ``make equiv-independent``
and still ends without an answer on those registers. The checker can leave registers that
nothing reads unpaired only where every register has a reset, and the plan leaves the
datapath registers without one, so that setting was refused when we ran it by hand on the
inputs of commit 1d73f74 (the team tools' log excerpts hold the lines). The sign-off command's own ``equiv`` and
``rtl`` checks pass on the same netlists.

Changes that made the proof answer
----------------------------------

The first full layout (run ``signoff-final``, before this change) proved only the layout link.
Three causes stood between the RTL and the netlist.

- The kit models its QN flops with the inverted value as the state, while synthesis stores the
  true value and reads it through QN. The jobs read copies of the sequential libraries in
  which the state is the stored value, with every pin's function unchanged.
- ``re_delay`` read its three banks with a two-bit index, so index 3 read past the end of the
  array and gave x in the reference. The read now selects bank 2 on the high index bit, and an
  assertion holds the index below 3 (commit 1978d30).
- Synthesis removed the 648 unread register bits above. Synthesis now fixes the values that the
  language leaves open as it reads the RTL and writes the word-level reference, which names
  the flops as the netlist does.

A proof unit by unit was not run. The netlist is written flat, and the layout adds cells that
belong to no unit by name (hold and repair buffers, remapped gates, the clock and shift enable
trees), so the unit ports can't be cut out of the routed netlist.
