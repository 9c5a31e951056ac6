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
