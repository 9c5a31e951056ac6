Final sign-off run
==================

Run ``signoff-final``: ``signoff run signoff/eridanus.toml -j 4 --record`` on the build of
``make`` in ``build/eridanus`` (RTL frozen at ``LANES = 24``, flow with the SRAMs streamed as
empty cells and the feed points of the 297.00 x 149.58 um die). The layout is the same as that
of ``r24a`` (the DEF is byte-identical); only the GDS and the configuration changed. It took
53 minutes on 4 cores::

    PASS  bench        15 of 15 items passed, 849 s
    PASS  rtl          7 of 7 items passed, 1146 s
    PASS  ir           2 of 2 items passed, 1390 s
    PASS  slack        36 of 36 items passed, 1452 s
    PASS  routing      6 of 6 items passed, 1775 s
    PASS  gatesim      22 of 22 items passed, 2483 s
    PASS  drc          3 of 3 items passed, 2879 s
            note: 59382 markers lie in 13 rules that stock blocks break too, and are not judged
    PASS  mutants      2 of 2 items passed, 3154 s
    SIGNOFF PASS eridanus: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table:: Before and after the fixes of the first run
   :header-rows: 1

   * - figure
     - ``signoff-r24a``
     - ``signoff-final``
   * - verdict
     - FAIL (crossings, ir, drc, record)
     - PASS
   * - setup slack, func, SS
     - +9.7 ps
     - +9.7 ps
   * - hold slack, func, FF
     - +6.0 ps
     - +6.0 ps
   * - static IR drop, worst rail
     - not run (feed points off the straps)
     - 1.67% (11.7 mV)
   * - DRC markers beyond the stock rules
     - 216 (M4.S.2)
     - 0
   * - clock skew, port skew, clock slew at TT
     - 
     - 32.1 ps, 12.0 ps, 34.4 ps
   * - power, workload at TT
     - 139.8 mW
     - 139.8 mW, of it 91.3 mW in the SRAMs

The SRAM figures rest on typical-only Liberty views and the stated 3 mW and 1.5 mW per macro,
so power and IR drop are estimates. Checks that sign-off samples: the DRC deck ran on 90 of the
die's 450 windows, and 88 of 69,268 compare points of the rtl check rest on 20,000 random
cycles rather than a proof.

Own checks on the same build
----------------------------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``make checks``: SLVT share, utilization, scripted sites, floorplan and scan
     - 13.8% SLVT; 62.01% at the floorplan, aspect 2.000; 6,294 registers, worst 0.000 um;
       16 chains of 1,496 to 1,497 flops and 113 (ring); all PASS
   * - ``make scan-shift`` (routed netlist)
     - 16 of 16 chains PASS
   * - ``make four-state`` (synthesized and routed netlists)
     - 4 of 4 runs PASS on each
   * - ``make equiv``
     - routed to synthesized: exit 0 in 5 s; RTL to synthesized: exit 2 (record "Equivalence of the netlists with the RTL"),
       listed in ``signoff/pending``

Not run: ``make signoff`` from a fresh clone (this run used the working build of the same
commit's files).

CI from a fresh clone
---------------------

``.ci/run`` in a fresh clone of the landing commit, with an empty ``HOME``, took 15 minutes
and ended with exit 0: lock N/A (no locked folder beside the clone), design, bench, coverage
and mutants PASS (mutants 472 s); the flow from synthesis through routing reproduced the
layout's figures (setup 3.30 ps, hold 6.63 ps, no router marker in the flow's own report);
the floorplan, utilization, site and slack checks and the early sign-off passed; the layout
link of the equivalence proof ended with exit 0 and the RTL link with exit 2, which
``signoff/pending`` lists.
