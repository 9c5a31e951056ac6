Equivalence of the netlists with the RTL
========================================

``make equiv`` chains the routed netlist to the RTL through the synthesized netlist. The
layout proof compares the synthesized netlist with the routed one, flop by flop. The RTL proof
compares the reference written from the RTL with the synthesized netlist. Both hold
``scan_en`` at 0, drop ``scan_out`` on both sides, name both clocks and check them apart, so
glitches and clock crossings are left to sign-off. Only an answer of "equivalent" from both
proofs counts. At present the layout proof passes and the RTL proof does not, so the routed
netlist is **not proven** equal to the RTL.

All runs below took the final netlist of ``build/eridanus`` (LANES = 24, 96,366 synthesized
cells, 22,561 flops, 19 macros) on 6 threads. Its synthesized and routed netlists are byte for
byte those of ``r24a``.

Results
-------

.. list-table::
   :header-rows: 1

   * - proof
     - registers
     - time
     - verdict
   * - synthesized against routed
     - paired by name, same cells
     - 5 s
     - equivalent: 47,018 compare points, 22,665 storage cells (flops and clock gate latches)
       paired, certificate accepted
   * - RTL against routed
     - paired by name, complement allowed
     - 1.5 min
     - no answer: almost no register found a partner
   * - RTL against synthesized, kit flop models
     - free, only moved registers searched
     - 1.5 min
     - no answer: outputs such as ``m_fwd_tdata`` differ, every flop suspected of holding
       the complement
   * - RTL against synthesized, flop views (see below)
     - free, stage hints
     - 15 min (budget)
     - no answer: 93,044 compare points undecided
   * - RTL against synthesized, flop views (the committed job)
     - free, only moved registers searched
     - 1 min 11 s
     - no answer: 504 register bits of the reference have no partner
   * - same, compared only after a few clock ticks
     - free, only moved registers searched
     - 1 min 7 s
     - no answer: the same 504 register bits
   * - same, unread registers allowed to go
     - free
     - none
     - job refused: this needs a reset on every register of the netlist, and the datapath
       registers have none by design
   * - reference written by synthesis against synthesized
     - paired by name
     - 4 s
     - no answer: ``u_re_delay.seq_data`` rests on an undefined bit of the reference
   * - same, values left open by the language fixed at read time (a second synthesis, 96,422
       cells, not laid out)
     - paired by name
     - 9 s
     - equivalent, certificate accepted

Cause
-----

Three things stand between the RTL and the netlist.

- The kit models its QN flops (the synthesized ``DFFHQN`` and the scan ``SDFH`` cells) with
  the inverted value as the state. Synthesis stores the true value and reads it through QN,
  and its stages record every one of the 22,561 registers as read inverted through QN. Paired by name,
  each register then meets its own complement. The job therefore reads copies of the
  sequential libraries in which the state is the stored value. The function at every pin is
  unchanged (QN is the inverse of D at the last clock edge, and the scan flop still selects SI
  under SE). With these views the false differences at the outputs are gone.
- Synthesis removed 648 register bits that no output reads. Of these, 384 are the upper two
  bits of every correlator lane accumulator and output, and most others are tag and control
  bits that travel with the data but are never used (in ``u_detector``, ``u_correlator``,
  ``u_re_delay``, ``u_re_ingress`` and ``u_reports.u_update``). The reference keeps them, and
  504 of its register bits are left without a partner. The checker either wants a partner for
  each of them or, to let them go, a reset on every register of the netlist. The full search
  with the stage hints does not finish within the budget either.
- ``rtl/re_delay.sv`` reads ``read_data[read3_bank]`` with a two-bit index into three entries.
  Index 3 gives x in the reference and some value in the netlist, so a register-by-register
  proof stops at ``seq_data``.

A proof unit by unit was not run. The netlist is written flat, and the nets between units
carry made-up names (an inverter on the ``re_valid`` register drives ``_0952_``, for example).
The layout also adds about 17,900 cells that belong to no unit by name (hold and repair
buffers, 3,190 remapped gates, the clock and shift enable trees). The unit ports therefore
can't be cut out of the routed netlist.

Fix
---

The synthesis run that passed used two changes to the synthesis script: values that the
language leaves open are fixed when the RTL is read, and synthesis writes a second reference
in word-level cells whose flops carry the netlist's names. That run proved in 9 s, register by
register, but it is a different netlist from the one laid out, so it does not count for this
layout. Note that such a reference takes the removed registers from synthesis's own record
without proof. The cleaner fix for the third cause is in the RTL (four entries in
``read_data``, or an index that can't pass the end).

Once synthesis writes that reference, the RTL proof can pair it with the synthesized netlist,
and the layout proof closes the chain to the routed netlist. Both together take well under a
minute. Until then ``make equiv`` fails, as it should.

Trial of the fix in a scratch copy
----------------------------------

In a copy of the tree (not landed), ``re_delay`` read its three banks with a bounded index
(``read3_bank[1] ? read_data[2] : read_data[read3_bank[0]]``, the same value for indices 0 to
2), synthesis read the RTL with ``-undefined fixed`` and wrote its word-level reference with
``-words``, and the flow ran again (4 minutes on 6 threads: 96,422 cells, setup +7.9 ps and
hold +5.9 ps by the flow's own report, no router violation).

.. list-table::
   :header-rows: 1

   * - proof
     - time
     - verdict
   * - word reference against the synthesized netlist, registers paired
     - 6.6 s
     - exit 0: 47,018 compare points, 22,665 registers paired, none unpaired
   * - synthesized against routed (the committed layout job)
     - 4.4 s
     - exit 0
   * - reference from the RTL (the committed RTL job), for comparison
     - 1 min 20 s
     - exit 2: 504 registers have no partner

The word reference is synthesis's own reading of the RTL, so this chain takes the 648 removed
register bits on synthesis's word; it is a weaker claim than a proof from an independent read
of the RTL. The fix changes the netlist, so it needs a new layout and a whole sign-off run,
which did not fit this landing. The landed layout keeps the open item in ``signoff/pending``.
