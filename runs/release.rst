Release 1.0
===========

The release runs are ``make signoff SIGNOFF_FLAGS=--release FLOW_THREADS=8`` in a fresh clone
with an empty build folder, so the sign-off command ran with the release bars and with
``signoff/pending`` empty, after synthesis, the layout, the GDS, the picture, the own layout
checks and ``make views``, and is followed by the own scan-shift and four-state checks and the
three equivalence proofs.

* ``signoff-release-1``, commit a1baf87: ``SIGNOFF FAIL``, 28 passed, gate-level simulation
  failed. The bench's check that a marked LLR beat is taken at once read the case file's
  array at the index of the bench's own codeword in ``ring_resets``, past the file's beats.
  Those entries are zero in the RTL runs and from a random start, and all ones in the
  sign-off command's all-ones start, so the run failed from that start alone on both
  netlists (463 errors, the first ``LLR beat 38 was not taken in the first cycle it was
  offered``). Every other check passed, the record check among them. CI (``.ci/run`` with an
  empty HOME in another fresh clone) passed on this commit in 22 minutes.
* ``signoff-release-2``, commit 6e5531e, which reads the mark from the beat being sent:
  still running when this record was written. It had passed lock, size, structure,
  placement, design, crossings, coverage, LVS, equivalence, bench, macros, RTL, electrical,
  parasitics, slack, corners, routing, power, IR, exceptions, constrained, clocks and SDC;
  gate-level simulation, DRC, mutants,
  goals and the record check had not ended. The tag ``v1.0`` is not set.

Verdict
-------

::

    SIGNOFF FAIL eridanus (not signed off): 28 passed; failed: gatesim; not applicable: frozen,
    antenna, rebuilt, levels, faults

is the last line of ``signoff-release-1``. Lines of its report::

    PASS  slack        36 of 36 items passed, 926 s
    PASS  ir           2 of 2 items passed, 1468 s
    PASS  drc          3 of 3 items passed, 3214 s
            note: the deck ran on 90 of the die's 450 windows; --seed draws others
    PASS  mutants      2 of 2 items passed, 3657 s
    PASS  record       18 of 18 items passed, 0 s
    FAIL  gatesim      22 of 24 items passed, 3024 s

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - ``signoff-clean-4`` (commit 1d73f74)
     - ``signoff-release-1`` (commit a1baf87)
   * - synthesized cells
     - 96,626
     - 114,217
   * - placed cells
     - 109,556
     - 132,863
   * - utilization at the floorplan, after routing
     - 62.1%, 65%
     - 68.3%, 72.1%
   * - setup slack, func, SS
     - +13.2 ps
     - +9.2 ps
   * - hold slack, FF
     - +6.1 ps
     - +11.7 ps
   * - static IR drop, worst rail
     - 1.71%
     - 1.67% (VSS, 11.7 mV)
   * - power, workload at TT
     - 139.1 mW
     - 152.1 mW, of it 91.2 mW SRAMs
   * - global route, gcell edges over the adjusted capacity (overflow on real tracks)
     - 667 (0), run ``pdn-base``
     - 803 (0)
   * - sign-off DRC, LVS
     - 0, pass
     - 0, pass
   * - coverage, lines and branches
     - 98.0%, 96.0%
     - 98.3%, 96.6%
   * - mutants caught, all and control draws
     - 27 of 30, 19 of 20
     - 26 of 30, 18 of 20
   * - equivalence, layout, word and RTL proofs
     - exit 0, exit 0, exit 2
     - exit 0, exit 0, exit 0

The layout is byte for byte that of run ``closure-2`` (record "Closure with the exact
detector energies"): the final DEF and the synthesized netlist have the same SHA-256, and
the recorded figures of ``runs/signoff.csv`` matched. Commit 6e5531e changes only the bench,
so ``signoff-release-2`` lays out the same netlist.

Own checks
----------

In ``signoff-release-1`` the make target stopped at the failed sign-off command, so its own
checks after it did not run there. ``make scan-shift`` was run by hand in that build
afterwards and passed on all 16 chains (15 of 1,693 or 1,694 flops, one of 113 on
``ring_clk``). CI passed the three equivalence proofs on the same commit (exit 0 each).
The own checks of ``signoff-release-2`` had not run when this record was written.

What was not run or rests on estimates
--------------------------------------

* The sign-off DRC ran on its default draw of 90 of the 450 windows.
* SRAM timing, power and IR drop rest on the kit's typical-only SRAM views.
* The hand-off views were built by ``make views`` in this build and are not committed.
