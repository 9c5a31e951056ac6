Power grid and IR estimate
==========================

Runs ``real2`` and ``real3`` use the same netlist (RTL with the polar stand-in); ``snap1`` is
the full RTL. The drop figures come from the router's own grid analysis at the typical
corner, with a default activity of 0.1 on every net (584 to 624 mW, about twice the plan's
estimate), M8 and M9 at the kit's extraction figures, and a 10 um pad over each feed point.
They are estimates. The sign-off IR check, with the workload's activity, did not run on these
layouts.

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

Grid without M7 straps
----------------------

The M7 straps depart from requirement 5, so we tried to join the rails and the SRAM supply
pins to the mesh by via stacks alone (record `Power grid without M7 straps
<grid_without_m7.rst>`_).

* Cause. M8 runs east-west like the rails, so a rail never crosses an M8 strap, and the grid
  generator neither passes a stack through an M8 strap nor accepts M8 straps that no rail
  joins. Every stack-only grid with east-west M8 stopped in the floorplan or left rails cut
  off.
* Change tried. Run ``pdn-m8-vertical`` turns M8 north-south under the M9 straps, with two
  0.9 um straps per net every 8 um and stacks from M2 and from the SRAM pins (M4) to M8.
  It joins every rail and SRAM pin and routes clean, but M8 no longer crosses M9, and the
  static drop is three to five times that of the grid of record.
* Result. We keep the M7 straps, and the departure stays in the README.

.. list-table::
   :header-rows: 1

   * - figure
     - ``pdn-base`` (M7 straps)
     - ``pdn-m8-vertical``
   * - gcell edges over the adjusted capacity, first global route
     - 667
     - 2,316
   * - setup WNS at global route, before repair
     - -10.5 ps
     - -17.4 ps
   * - sign-off IR drop, VDD, average and worst
     - 2.7 mV, 9.3 mV (1.33%)
     - 8.0 mV, 42.9 mV (6.13%)
   * - sign-off IR drop, VSS, average and worst
     - 2.9 mV, 12.0 mV (1.71%)
     - 8.6 mV, 61.9 mV (8.84%)
   * - failed vias
     - 285
     - 656
   * - DRC
     - router 0, sign-off deck 0 (``signoff-clean-4``)
     - router 0, sign-off deck not run

The sign-off figures of the grid of record come from ``signoff-clean-4``, whose netlist and
grid are those of ``pdn-base``. The averages are over every supply pin in the check's voltage
files. Those of ``pdn-m8-vertical`` come from ``signoff run signoff/eridanus.toml --only
grid,power,ir -j 4`` on its final layout, which passed grid and failed ir on both rails at an
SRAM of the soft-bit column, with 139.8 mW of workload power.
