Power grid on M8 and M9
=======================

Release 1.0 joined the rails and the SRAM pins to thin M7 straps, against requirement 5
(record `Power grid without M7 straps <grid_without_m7.rst>`_). This is the third attempt at
a grid on M8 and M9 alone, the one that the second record named: stacks through an M8 line of
the rail's own net, placed by a script of the flow because the grid generator refuses them.
The design is in the specification (Floorplan, power, clocking and scan: Power grid), and the
review of it in the design review (Supply grid review). Every run below uses the netlist of
the release 1.0 commit (c3637d7), the frozen outline, the released macro and pin placement
and ``FLOW_THREADS=8``. The sign-off checks ran with ``signoff run signoff/eridanus.toml
--only ...`` on the final layout of each run, each with its own ``--out``.

The kit's rule that shaped the grid
-----------------------------------

The plan started from narrow M8 lines over every rail of their own net. The DRC deck rules it
out: an M8 shape with an edge of 1 um or more needs 1 um to any M8 shape that faces it in
projection (M8.S.8). We checked the rule on three test shapes with the deck's own line of
code in KLayout before writing the script. Two long lines 0.134 um apart, a small landing
0.5 um above a long line, and a landing 0.3 um past the end of a 2 um strap were all marked,
while a landing 0.2 um past the end of a 0.3 um line was not.

So the grid keeps every long M8 edge 1 um from everything else. The M8 is built of segments,
each between two M9 straps of its net, that take two tracks in turn. A rail or pin lands in a
segment of its own net when it lies under one, and on M9 at each strap of its net where no
segment of the other net crosses within 1 um. Where a rail has no such place, the segment in
the way is cut beside the landing.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - grid
     - result
   * - ``grid-1``
     - segments 1.35 um on 36-row tracks, one landing at the centre of each strap, first VSS
       strap clipped to the core edge
     - all joined (165 segments cut); IR fails on VDD (3.18%)
   * - ``grid-2``
     - segments 1.89 um on 44-row tracks, three landings on each strap, and a rail end more
       than 8.5 um past its last stack fed by cutting the segment in the way
     - 406 router violations (landings 0.33 um apart); IR fails on VSS (3.56%)
   * - ``grid-3``
     - as ``grid-2``, stacks of one rail or pin at least 0.5 um apart
     - 0 router violations; no IR run
   * - ``grid-4``
     - as ``grid-3`` without the rule for rail ends, first VSS strap at full width in the
       die's margin
     - all joined (117 segments cut); IR, DRC, grid and LVS pass; the grid of release 1.1

Floorplan: stacks and cuts
--------------------------

The script's report (``1_floorplan_grid.txt``) of each run, with release 1.0 for comparison
(counted from its DEF). No run left a rail or SRAM pin without a stack, or an M8 piece
without a V8 to M9.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - ``grid-1``
     - ``grid-2``
     - ``grid-3``
     - ``grid-4``
   * - M8 segments (pieces)
     - 37 straps of 2 um
     - 1,111
     - 990
     - 990
     - 913
   * - segments cut or shortened
     -
     - 165
     - 197
     - 197
     - 117
   * - rail stacks into a segment, to M9
     - 15,593 to M7
     - 5,007, 6,001
     - 4,443, 16,706
     - 4,443, 16,398
     - 4,095, 15,430
   * - SRAM pin stacks into a segment, to M9
     - 3,316 to M7
     - 1,748, 1,421
     - 2,095, 3,199
     - 2,095, 3,179
     - 2,095, 3,179

Routing
-------

.. list-table::
   :header-rows: 1

   * - figure
     - ``signoff-release-4``
     - ``grid-1``
     - ``grid-2``
     - ``grid-3``
     - ``grid-4``
   * - gcell edges over the adjusted capacity, first global route (all with free tracks)
     - 974
     - 377
     - 783
     - 775
     - 536
   * - the same after repair
     - 888
     - 352
     - 715
     - 732
     - 540
   * - router violations after detailed routing and the ECO stage
     - 0
     - 0
     - 406
     - 0
     - 0
   * - setup and hold slack of the flow, final stage
     - +7.0 ps, +11.8 ps
     - +1.2 ps, +12.1 ps
     -
     - +3.6 ps, +12.0 ps
     - +6.1 ps, +12.0 ps

The 406 violations of ``grid-2`` were metal spacing on M6 and M7 between the landings of two
stacks 0.33 um apart on the same SRAM pin, all on VSS. ``grid-3`` keeps the stacks of one rail
or pin 0.5 um apart, and routed clean.

Drop
----

``signoff run signoff/eridanus.toml --only power,ir`` on each final layout (``grid-1`` also ran
grid and lvs, ``grid-4`` grid, lvs and drc). The feed points moved with the straps and were
written again by ``make power-sources``.

.. list-table::
   :header-rows: 1

   * - run
     - VDD worst
     - VSS worst
     - power
   * - ``signoff-release-4`` (release 1.0)
     - 1.49%
     - 1.56%, 10.9 mV
     - 151.9 mW
   * - ``grid-1``
     - 3.18%, 22.3 mV at ``clkbuf_memory_9`` (25.3, 95.3), fail
     - 2.99%, 20.9 mV at ``clkbuf_leaf_4_u_re_delay__1440_`` (5.4, 67.0)
     - 152.2 mW
   * - ``grid-2``
     - 2.42%, 16.9 mV at ``u_soft_path.u_memory.u_soft0.u_macro`` (203.8, 53.6)
     - 3.56%, 24.9 mV at ``rebuffer3081`` (5.6, 74.5), fail
     - 151.9 mW
   * - ``grid-4``
     - 2.45%, 17.2 mV at ``u_re_delay.read_data[103]`` (25.7, 67.2)
     - 2.16%, 15.1 mV at ``clkbuf_leaf_7_u_correlator__07784_`` (67.4, 118.3)
     - 151.8 mW

Cause and fix, run by run:

* ``grid-1``. The VDD drop sat in the rows just east of the RE delay macros (x 24.9 to 30),
  whose rails start at the halo and meet their first VDD strap at 29.5. Where the VSS segment
  crossing that strap blocks them, the next stack is at 37.5, 12.6 um in (review finding G5).
  The VSS drop sat in the west strip, which reaches VSS only through the first strap at 1.5:
  every VSS segment from 1.5 to 9.5 had to be cut for the VDD rails of the strip, whose only
  VDD strap it crosses, and the strap was clipped to 1.42 um at the core edge.
* ``grid-2``. Wider segments (1.89 um on 44-row tracks), three landings per strap and a rule
  that fed a rail end more than 8.5 um past its last stack by cutting the segment in its way.
  VDD improved to 2.42%, but the rule cut every VSS segment across the strap at 29.5 and the
  remaining ones across 1.5 to 9.5 for the whole height of the RE delay column, so the VSS
  drop in the west strip rose to 24.9 mV. Counting the segments of the final DEF showed 0 of
  11 VSS segments whole between 1.5 and 9.5, and 0 of 12 between 25.5 and 33.5.
* ``grid-4``. No rule for rail ends, and the first VSS strap at its full 2 um, 0.58 um into the
  die's margin. Both rails pass, with 4.0 mV (VDD) and 5.9 mV (VSS) left to the 21 mV limit.

The drop is higher than in release 1.0 on both rails, for three reasons that the layout of the
kit imposes. At any point east to west each net has one 1.89 um segment in 11.88 um of height,
0.159 um of M8 per um against 0.25. Rails that a segment blocks reach M9 every 16 um instead
of 8. And an SRAM pin that is blocked at its nearer strap reaches the farther one along its
own M4, up to 6.8 um from the pin centre where the check draws its current.

What was not run
----------------

* The router's own drop analysis (``make ir``) did not run on ``grid-1`` to ``grid-4``; it ran
  on the release build (`Release 1.1 <release_1_1.rst>`_).
* The sign-off DRC ran on the default draw of ``grid-1`` and ``grid-4`` only. ``grid-2`` and
  ``grid-3`` were not checked by the deck.
* The ``grid-3`` layout had no IR run. It differs from ``grid-2`` only in the stack spacing.
