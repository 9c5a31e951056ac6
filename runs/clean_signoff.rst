Sign-off from a clean clone
===========================

Each run below is ``make signoff SIGNOFF_FLAGS=--record FLOW_THREADS=8`` in a fresh clone of
the named commit with an empty build folder: synthesis to GDS, the hand-off views, the
sign-off command at ``-j 4``, the scan-shift and four-state checks and ``make equiv``. Each
took about an hour. The last run, ``signoff-clean-4``, is the sign-off of record, and its
``runs/signoff.csv`` is committed.

.. list-table::
   :header-rows: 1

   * - figure
     - ``signoff-clean-1``
     - ``signoff-clean-2``
     - ``signoff-clean-3``
     - ``signoff-clean-4``
   * - commit
     - ab2a8a2 (bounded RE delay read, word reference)
     - 3de067c (eight-run format 2 list)
     - 8a04c15 (outline held at freeze)
     - 1d73f74 (soft-bit slot cases, new machine)
   * - verdict
     - SIGNOFF PASS, 28 passed
     - SIGNOFF PASS, 28 passed
     - SIGNOFF PASS, 28 passed
     - SIGNOFF PASS, 28 passed
   * - core
     - 294.84 x 147.42 um
     - 295.38 x 147.69 um
     - 294.84 x 147.42 um
     - 294.84 x 147.42 um
   * - setup slack, func, SS
     - +11.7 ps
     - +8.9 ps
     - +13.2 ps
     - +13.2 ps
   * - hold slack, func, FF
     - +5.7 ps
     - +3.6 ps
     - +6.1 ps
     - +6.1 ps
   * - static IR drop, worst rail
     - 1.59%
     - 1.55%
     - 1.71% (12.0 mV)
     - 1.71% (12.0 mV)
   * - placed cells (synthesized)
     - 110,359 (96,403)
     - 109,998 (96,626)
     - 109,556 (96,626)
     - 109,556 (96,626)
   * - own checks and ``make equiv``
     - pass
     - pass
     - pass
     - pass

Run ``signoff-clean-2`` passed, but its floorplan had derived the core again from the larger
netlist (72 more flops), so the outline frozen at RTL freeze had grown by 0.54 x 0.27 um and
the power feed points no longer sat on the straps they were placed for. The floorplan now
keeps the frozen core, and the utilization check fails on any other::

    core 295.38 x 147.69 um, aspect 2.000, cells and macros 27008 um2, utilization 61.91%
    FAIL: core is not the outline frozen at RTL freeze, 294.84 x 147.42 um

Run ``signoff-clean-4`` was made on a new machine, after the bench gained the soft-bit slot
cases (the RTL and the flow are those of ``signoff-clean-3``). Its recorded figures and its
layout picture are identical to those of ``signoff-clean-3``, so the build repeats exactly
at 8 threads. CI (``.ci/run`` with an empty HOME, in a fresh clone) passed on the same
machine at commits 09c031e and 1d73f74, with both equivalence proofs at exit 0.

Lines of ``signoff-clean-4``::

    PASS  slack        36 of 36 items passed
    PASS  drc          3 of 3 items passed
            note: the deck ran on 90 of the die's 450 windows; --seed draws others
            note: 57011 markers lie in 13 rules that stock blocks break too, and are not judged
    PASS  mutants      2 of 2 items passed
    SIGNOFF PASS eridanus: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    PASS: scan shift through every chain
    PASS: four-state check, 4 runs
    PASS: four-state check, 4 runs

The sign-off command runs its DRC deck on 90 of the die's 450 windows, drawn by a seed. On
the layout of ``signoff-clean-4`` we ran ``signoff run --only drc`` again with seeds 2 to 13,
each in a folder of its own (seeds 2 to 5 alone in 5.5 to 6.5 minutes, seeds 6 to 13 two at
a time at ``-j 6`` in 11 to 12.5 minutes, 4.4 GB each):

.. list-table::
   :header-rows: 1

   * - draw
     - verdict
     - violations
     - stock-rule markers, not judged
   * - default (``signoff-clean-4``)
     - PASS
     - 0
     - 57,011
   * - seed 2
     - PASS
     - 0
     - 53,010
   * - seed 3
     - PASS
     - 0
     - 56,982
   * - seed 4
     - PASS
     - 0
     - 55,942
   * - seed 5
     - PASS
     - 0
     - 56,473
   * - seed 6
     - PASS
     - 0
     - 54,824
   * - seed 7
     - PASS
     - 0
     - 54,706
   * - seed 8
     - PASS
     - 0
     - 55,683
   * - seed 9
     - PASS
     - 0
     - 54,573
   * - seed 10
     - PASS
     - 0
     - 55,150
   * - seed 11
     - PASS
     - 0
     - 53,322
   * - seed 12
     - PASS
     - 0
     - 55,980
   * - seed 13
     - PASS
     - 0
     - 56,646

Counted by the centres of their V1 shapes, the thirteen draws cover about 315 distinct
windows, so roughly 135 windows have never been checked. The draws repeat windows more often
than uniform draws would.

Not checked: beyond the draws above, DRC ran on no other windows. The SRAMs have typical
views only, so their timing, power and drop are estimates. The command's RTL comparison
notes that 94 of its 69,484 compare points rest on 20,000 random cycles rather than a proof
(among them ``u_detector.u_format2.square[13]`` and ``u_detector.u_select.score_pair``).
