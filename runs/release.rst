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
* ``signoff-release-2``, commit 6e5531e, which reads the mark from the beat being sent: it
  had passed every check it reached (lock, size, structure, placement, design, crossings,
  coverage, LVS, equivalence, bench, macros, RTL, electrical, parasitics, slack, corners,
  routing, power, IR, exceptions, constrained, clocks and SDC) when the machine's session
  ended and stopped it. Gate-level simulation, DRC, mutants, goals and the record check did
  not end.
* ``signoff-release-3``, commit 26a6975 (6e5531e with records only): ``SIGNOFF PASS
  eridanus: 29 passed``, and the own checks after it passed. The make target took 72
  minutes. Its layout is byte for byte that of ``signoff-release-1``, so its figures are the
  same. This run was not made the release, because two bench cases added after it failed on its RTL:
  a write of the report width while table reports waited gave format 1 reports with a
  payload bit at A (``backpressure``), and detection turned off in a symbol whose
  detections wait for the hop estimate left the cut slot open until the next slot's event
  (``shared_data``). Both were mended in the RTL (README, RTL freeze).
* ``signoff-release-4``, commit c3637d7, the release commit of release 1.0: ``SIGNOFF PASS
  eridanus: 29 passed``; the own checks after it passed (scan shift through every chain,
  the four-state check on the synthesized and the routed netlist, and the layout, word and
  independent RTL equivalence proofs, each exit 0). The make target took 72 minutes
  (4,325 s, 12.2 GB at most). CI (``.ci/run`` with an empty HOME in another fresh clone)
  passed on the same commit in 21 minutes, with its three proofs at exit 0.

Verdict
-------

::

    SIGNOFF PASS eridanus: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

is the last line of the sign-off command in ``signoff-release-4``. Lines of its report::

    PASS  lvs          7 of 7 items passed, 541 s
    PASS  bench        16 of 16 items passed, 872 s
    PASS  slack        36 of 36 items passed, 985 s
    PASS  ir           2 of 2 items passed, 1969 s
    PASS  gatesim      24 of 24 items passed, 2878 s
    PASS  drc          3 of 3 items passed, 3230 s
            note: the deck ran on 90 of the die's 450 windows; --seed draws others
    PASS  mutants      2 of 2 items passed, 3621 s
    PASS  record       18 of 18 items passed, 0 s

followed by the make target's own checks::

    PASS: scan shift through every chain
    PASS: four-state check, 4 runs
    PASS: four-state check, 4 runs
    layout: ... Verdict: EQUIVALENT (exit 0)
    words: ... Verdict: EQUIVALENT (exit 0)
    rtl: ... Verdict: EQUIVALENT (exit 0)

The record check compares the main figures with ``runs/signoff.csv``, which holds those of
``signoff-release-1``; every figure of ``signoff-release-4`` lies within its 2%.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - ``signoff-clean-4`` (commit 1d73f74)
     - ``signoff-release-1`` and ``-3`` (commits a1baf87, 26a6975)
     - ``signoff-release-4`` (commit c3637d7, release 1.0)
   * - synthesized cells
     - 96,626
     - 114,217
     - 113,243
   * - placed cells
     - 109,556
     - 132,863
     - 131,874
   * - utilization at the floorplan, after routing
     - 62.1%, 65%
     - 68.3%, 72.1%
     - 68.1%, 72.0%
   * - setup slack, func, SS
     - +13.2 ps
     - +9.2 ps
     - +12.1 ps
   * - hold slack, FF
     - +6.1 ps
     - +11.7 ps
     - +11.2 ps
   * - static IR drop, worst rail
     - 1.71%
     - 1.67% (VSS, 11.7 mV)
     - 1.56% (VSS, 10.9 mV)
   * - power, workload at TT
     - 139.1 mW
     - 152.1 mW, of it 91.2 mW SRAMs
     - 151.9 mW, of it 91.2 mW SRAMs
   * - global route, gcell edges over the adjusted capacity (overflow on real tracks)
     - 667 (0), run ``pdn-base``
     - 803 (0)
     - 974 (0)
   * - sign-off DRC, LVS
     - 0, pass
     - 0, pass
     - 0, pass
   * - coverage, lines and branches
     - 98.0%, 96.0%
     - 98.3%, 96.6%
     - 98.5%, 97.0%
   * - mutants caught, all and control draws
     - 27 of 30, 19 of 20
     - 26 of 30, 18 of 20
     - 26 of 30, 18 of 20
   * - equivalence, layout, word and RTL proofs
     - exit 0, exit 0, exit 2
     - exit 0, exit 0, exit 0
     - exit 0, exit 0, exit 0

The layout of ``signoff-release-1`` and ``-3`` is byte for byte that of run ``closure-2``
(record "Closure with the exact detector energies"): the final DEF and the synthesized
netlist have the same SHA-256. The release commit's two RTL changes (a flop and a mask in
the report output, a drop condition in the candidates' queue head) took synthesis to a
netlist that differs throughout, 974 cells smaller, and the layout was made again by the
same scripts and settings in the frozen outline. Its final DEF has the same SHA-256 in a
build of the working tree and in the clean clone of ``signoff-release-4`` (both at 8
threads). The global-route excess rose from 803 to 974 gcell edges, all with free tracks,
and detailed routing ended with no violation.

Own checks
----------

In ``signoff-release-1`` the make target stopped at the failed sign-off command, so its own
checks after it did not run there. In ``signoff-release-3`` and ``signoff-release-4`` they
ran after the sign-off command and passed: scan shift through all 16 chains, the four-state
check (4 runs each) on the synthesized and the routed netlist, and the three equivalence
proofs.

Hand-off views and integration tables
-------------------------------------

``make views`` built every view in the ``signoff-release-4`` build (the make target builds
them before the sign-off command). The tables of the integration notes were written again
from that build, after ``make ir``, and the layout pictures of the README come from it.

Further DRC draws
-----------------

The sign-off command's DRC deck runs on 90 of the die's 450 windows, drawn by a seed. On the
release layout we ran ``signoff run signoff/eridanus.toml --only drc --seed N -j 4`` with
seeds 2 to 12 and 14 to 18, each in a folder of its own, one or two at a time and partly
beside the release run, on a build of the release commit in the working tree, whose final
DEF has the same SHA-256 as that of ``signoff-release-4``. Each took 13.5 to 16 minutes and about 4.5 GB. Seed 13 was not run.

.. list-table::
   :header-rows: 1

   * - draw
     - verdict
     - violations
     - stock-rule markers, not judged
   * - default (``signoff-release-4``)
     - PASS
     - 0
     - 58,797
   * - seed 2
     - PASS
     - 0
     - 54,540
   * - seed 3
     - PASS
     - 0
     - 59,839
   * - seed 4
     - PASS
     - 0
     - 60,664
   * - seed 5
     - PASS
     - 0
     - 58,730
   * - seed 6
     - PASS
     - 0
     - 56,059
   * - seed 7
     - PASS
     - 0
     - 55,318
   * - seed 8
     - PASS
     - 0
     - 58,025
   * - seed 9
     - PASS
     - 0
     - 57,575
   * - seed 10
     - PASS
     - 0
     - 57,936
   * - seed 11
     - PASS
     - 0
     - 55,440
   * - seed 12
     - PASS
     - 0
     - 58,623
   * - seed 14
     - PASS
     - 0
     - 56,251
   * - seed 15
     - PASS
     - 0
     - 57,778
   * - seed 16
     - PASS
     - 0
     - 58,106
   * - seed 17
     - PASS
     - 0
     - 57,855
   * - seed 18
     - PASS
     - 0
     - 59,275

Counted by the centre of each window's clipped layout on a grid of 30 by 15 windows, the 17
draws cover about 352 distinct windows, so about 98 windows of this layout were not checked.

What was not run or rests on estimates
--------------------------------------

* The sign-off DRC ran on its default draw and on 16 further draws, about 352 of the 450
  windows; the others were not checked.
* SRAM timing, power and IR drop rest on the kit's typical-only SRAM views.
* The hand-off views were built by ``make views`` in this build and are not committed.
