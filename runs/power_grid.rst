Power grid and IR estimate
==========================

Runs ``real2`` and ``real3`` use the same netlist (RTL with the polar stand-in); ``snap1`` is
the full RTL. The drop figures come from the router's own grid analysis at the typical
corner, with a default activity of 0.1 on every net (584 to 624 mW, about twice the plan's
estimate), M8 and M9 at the kit's extraction figures, and a 10 um pad over each feed point.
They are estimates. The sign-off IR check, with the workload's activity, has not been run.

No M8 in the first grid
-----------------------

The first grid built the M8 straps in a second pass of the grid generator. That pass made no
M8 shape at all, without an error, because the M2-to-M9 via stacks of each net stood in the
way of the other net's M8 straps. The estimate then read::

    Worstcase IR drop: 1.89e-01 V   Percentage drop: 27.06 %   (feed points 40 um apart)

The grid was rebuilt in one pass: rails on M1 and M2, thin M7 straps (0.288 um) under the
mesh, M8 and M9 straps of 2.0 um (the widest allowed) every 8 um per net. The rails stack up
to M7 only, and the SRAM pins (M4) join M7. Rail ends beside macros get short straps
(``pdngen -feed_rail_ends``).

.. list-table::
   :header-rows: 1

   * - grid
     - feed points
     - average drop (mV)
     - worst drop (mV)
   * - M9 1.6 um every 20 um, no M8
     - 40 um apart
     - 54
     - 189
   * - M7, M8, M9 mesh
     - 40 um apart, from the west edge
     - 9.9
     - 61
   * - same, rail ends fed
     - same
     - 9.4
     - 43
   * - same
     - centred, rows 40 um and columns about 32 um apart
     - 7.5
     - 36.5
   * - same, full RTL (``snap1``)
     - same
     - 7.8
     - 165
   * - same, default build
     - rows and columns centred, at most 40 um apart
     - 6.3
     - 144

Routing was clean on every variant, and setup moved within the run-to-run spread (about
10 ps).

Open point
----------

On ``snap1`` the worst drop, 165 mV on VDD and 195 mV on VSS, sits in one spot about
20 um across at x = 136 to 156 um, y = 2 to 18 um. It holds 342 full adders and 2,000 cells
of the soft path's arithmetic, packed at the south edge, and the default activity of 0.1 on
every net overstates it. Away from it the drop stays under 21 mV: 2.4% of the cell pins
exceed 21 mV. The default build shows the same kind of spot near the middle of the south
edge (144 mV at x = 163 um, y = 19 um), again mostly soft-path arithmetic (1,423 of the 1,974
cells within 10 um), with 1.5% of
the pins over 21 mV. If the sign-off IR run shows it too, the remedy is a density screen or
lower straps over that cluster.
