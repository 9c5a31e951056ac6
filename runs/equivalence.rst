Equivalence of the netlists with the RTL
========================================

``make equiv`` runs three proofs, and each must answer "equivalent". The layout proof pairs
every flop of the routed netlist with its namesake in the synthesized one. The word proof
pairs every flop of the synthesized netlist with its namesake in a word-level reference that
synthesis writes from its own reading of the RTL. The RTL proof compares the synthesized
netlist with a reference read from the RTL apart from synthesis. All three hold ``scan_en`` at
0, drop ``scan_out`` on both sides, name both clocks and check them apart, so glitches and
clock crossings are left to sign-off. CI and ``make signoff`` fail unless all three pass.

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

Unread register bits
--------------------

The RTL proof pairs registers by name and finds no partner for a register that synthesis
removed, so it can only answer once the RTL holds no register that nothing reads. We listed
the bits from synthesis's register record (fate "removed", nothing reads them) on commit
f2f9bea, LANES = 24, and removed those outside the detector and the LLR path in commit 3695545.
Every output is unchanged. The bench passed all twelve runs (``signoff run
signoff/eridanus.toml --only bench``), and the RE path and detector unit benches passed with
the new control layout.

.. list-table:: Register bits that synthesis removed as unread
   :header-rows: 1

   * - unit
     - bits
     - after commit 3695545
   * - correlator lanes, upper two bits of ``acc_*`` and ``out_*``
     - 384
     - kept, the detector is to read all 24 bits
   * - correlator rows, row 1 tag and group bit 0
     - 42
     - removed, row 0 alone carries the tag
   * - correlator raw bus, ``symbol_last``, ``replay_id``, ``last_pass``
     - 10
     - removed
   * - RE delay, ``replay_id``, ``last_pass``, job id
     - 19
     - removed
   * - RE ingress, PRB field of the tag copy
     - 9
     - removed
   * - polar sorter, other-child bit of the keys
     - 9
     - removed
   * - candidate update and report scan, product bits beyond their sums
     - 11
     - removed
   * - detector (energy units, block exponent, noise floor, format 2 search)
     - 161
     - open, with the detector's new arithmetic
   * - LLR rate recovery, ``walk_index[12:10]``
     - 3
     - open, with the LLR time-out

.. list-table:: RTL proof before and after, synthesized netlist against the RTL reference
   :header-rows: 1

   * - commit
     - synthesized cells
     - flops
     - reference bits without partner
     - time
     - verdict
   * - f2f9bea
     - 96,626
     - 22,633
     - 504
     - 87 s, 4 threads
     - no answer (exit 2)
   * - 3695545
     - 97,489
     - 22,631
     - 401
     - 68 s, 4 threads
     - no answer (exit 2)

The 401 are the 384 correlator bits, 14 bits of the noise floor and the 3 of the rate
recovery. The other detector bits are not among them, but synthesis still removes them. The
layout and word proofs on the same build (run ``unread-bits-1``, 22,735 storage cells) answer
"equivalent" (exit 0) in 5 s and 9 s, so ``make equiv`` fails on the RTL proof alone, as it
must until the remaining bits are read or gone.

Synthesis gave 863 cells more after the change although it kept two flops fewer. The growth
is spread over every unit, the untouched ones too, because synthesis aims at the period it
can reach, and the estimated miss moved from 103 ps to 98 ps. The routed build met timing by
the flow's final report (+5.5 ps setup, +5.3 ps hold) with no router DRC violation, in the
frozen outline at 65% utilization.

All register bits read
----------------------

With the exact detector energies the detector reads all 24 bits of every accumulator, and the
noise floor, the detector's tags and the job id, the rate recovery's index bits and the
remaining unread bits were removed (README, RTL freeze). Synthesis of commit 762c1a1 removes no
register, and both the independent reference and the synthesized netlist hold 25,625 storage
cells. The job as it stood, which searched only for moved registers, still ended without an
answer (exit 2, 60 s) on the build of run ``closure-1``. Two variants of it were run by hand on
the same inputs, each on 4 threads:

.. list-table::
   :header-rows: 1

   * - RTL job
     - compare points
     - time
     - verdict
   * - registers searched for moves (``search: moved``), as committed then
     - none decided
     - 60 s
     - no answer (exit 2)
   * - every register searched (``search: all``)
     - 1,920
     - 122 s
     - equivalent (exit 0), certificate accepted
   * - every register paired by name (``registers: paired``, strict)
     - 1,920
     - 114 s
     - equivalent (exit 0), certificate accepted

The RTL job now pairs every register by name, the strictest of the three claims
(commit 134ab5f). ``make equiv`` runs the layout, word and RTL jobs, and CI and ``make
signoff`` fail unless all three exit 0. Run ``signoff-release-1`` gives the three verdicts of
record (record "Release 1.0").

What the word proof takes on trust
----------------------------------

The word reference is synthesis's reading of the RTL. Synthesis removed 648 register bits that
no output reads (among them the upper two bits of every correlator lane accumulator and output,
and tag and control bits that travel with the data but are never used), and the reference
leaves them out as its register record says, without proof. The chain RTL, word reference,
synthesized netlist, routed netlist is therefore a weaker claim than a proof from an
independent reading of the RTL. That independent proof is the third job of ``make equiv``
(``make equiv-independent`` runs it alone), and it answers now that no such registers
remain. The checker can leave registers that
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
