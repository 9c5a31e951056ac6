Power grid without M7 straps
============================

Requirement 5 keeps the signals on M1 to M7 and the power on M8 and M9. The grid of record
departs from it: 0.288 um M7 straps every 8 um per net join the rails to the M8 and M9 mesh
(see `Power grid and IR estimate <power_grid.rst>`_). We tried to build the grid without
them, with the rails and the SRAM supply pins joined to the mesh by via stacks alone. Every
run below uses the netlist of commit f2f9bea, the frozen outline and ``FLOW_THREADS=8``.

* ``pdn-base`` is the grid of record, built to the final stage as the reference.
* ``pdn-m8-vertical`` is the only stack-only grid that reached routing.
* The other trials built the grid alone on the floorplan of ``pdn-base``.

Cause
-----

In the kit's technology M8 runs east-west, parallel to the M1 and M2 rails, and M9 runs
north-south. A rail therefore never crosses an M8 strap. It lies under one, of either net, or
between two, and it can only reach the mesh through M8 at the places where it crosses an M9
strap of its own net.

* An M8 strap of 2 um covers seven or eight rails, and the straps cover half of the core's
  height. The rails under a strap of the other net have no way up.
* The grid generator does not pass a stack through an M8 strap, not even one of the same net.
  It reports such a stack as obstructed.
* With M8 straps in the grid and no M2 to M8 connection, the generator takes every rail as
  unjoined, and its channel repair stops the floorplan.
* The SRAM supply pins run east-west on M4, so the same holds for them.

Trials of the grid alone
------------------------

.. list-table::
   :header-rows: 1

   * - grid
     - result
   * - M9 straps only, stacks from M2 to M9
     - every rail joined but two channels beside the macros (west strip, VDD, and the gap
       between the soft-bit and path-memory columns, VSS)
   * - M9 and the 2 um M8 straps of record, stacks from M2 to M9
     - channel repair fails across the whole core
   * - M9 and a 0.2 um M8 line over every rail, stacks from M2 to M9
     - the same
   * - the same lines, M8 and M9 built first and the rails in a second pass
     - the same in the second pass
   * - the same lines, with an M2 to M8 connection beside the stacks to M9
     - every one of the 14,831 stacks to M9 is obstructed, and every cell is joined by a
       single M2 to M8 stack in the middle of its rail
   * - the same, with the cuts split 8 um apart
     - the stack's M3 to M7 metal runs the whole length of every rail, and 1,300 cells per
       net are cut off

Routed variant
--------------

The grid generator draws straps in the preferred direction of their layer. In
``pdn-m8-vertical`` the floorplan turns M8 north-south in the database before the grid is
built, so that the rails and the SRAM pins cross it::

    [[ord::get_db_tech] findLayer M8] setDirection VERTICAL
    add_pdn_stripe -grid core -layer M8 -width 0.9 -pitch $mesh_pitch -offset 2.0 -nets VSS
    add_pdn_stripe -grid core -layer M8 -width 0.9 -pitch $mesh_pitch -offset 6.0 -nets VDD
    add_pdn_stripe -grid core -layer M8 -width 0.9 -pitch $mesh_pitch -offset 7.52 -nets VSS
    add_pdn_stripe -grid core -layer M8 -width 0.9 -pitch $mesh_pitch -offset 4.0 -nets VDD
    add_pdn_connect -grid core -layers {M2 M8} -cut_pitch 0.114 -max_columns $stack_columns
    add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114
    add_pdn_connect -grid memories -layers {M4 M8} -cut_pitch 0.114

The M9 straps, the block pins and the feed points are those of record. One M8 strap of each
net lies under its M9 strap. The second strap of each net stands between them, because each
channel beside a macro column must hold a strap of both nets: the gap between the soft-bit
and path-memory columns is 3.2 um wide, the west strip 4.9 um and the gap between the
candidate and soft-bit columns 6.3 um. With one 2 um strap per net the generator removed the
1,054 row pieces in those channels, and placement stopped at a forward-stage register in the
west strip. Straps under 1 um wide need 0.5 um of spacing in the technology LEF instead of
1 um, so two of them fit where one wide strap did.

The router's grid analysis finds every shape of each net connected, rails and SRAM pins
included. The failed vias are of three kinds, each with other stacks on the same rails or pins:

* 104 rail stacks where an M8 strap grazes the halo of the east path-memory column,
* 222 SRAM stacks where a strap grazes the pin edge of a macro by 22 to 36 nm,
* 330 SRAM stacks of the strap column next to the abutting macro, on six of the 256x64
  macros.

A stack has two cuts across, as in the grid of record, and a column of
stacks stands under each M8 strap with one stack per rail of its net, every 0.54 um. The
variant has two such columns per net in every 8 um where the grid of record has one.

.. list-table::
   :header-rows: 1

   * - figure
     - ``pdn-base`` (M7 straps)
     - ``pdn-m8-vertical`` (stacks only)
   * - gcell edges over the adjusted capacity, first global route (all with free tracks)
     - 667 (701 tracks)
     - 2,316 (2,398 tracks)
   * - the same after repair
     - 656 (677 tracks)
     - 1,218 (1,313 tracks)
   * - setup WNS at global route, before repair
     - -10.5 ps, 7 endpoints
     - -17.4 ps, 64 endpoints, TNS -364 ps
   * - setup and hold slack of the flow, final stage
     - +7.5 ps, +6.2 ps
     - +0.5 ps, +6.1 ps
   * - M7 signal wire after detailed routing
     - 52,576 um
     - 51,082 um
   * - failed vias in the grid generator's report
     - 285
     - 656
   * - router DRC violations
     - 0
     - 0
   * - IR estimate of ``make ir``, VDD, average and worst
     - 7.1 mV, 200 mV
     - 36.6 mV, 219 mV
   * - IR estimate of ``make ir``, VSS, average and worst
     - 7.1 mV, 155 mV
     - 56.8 mV, 748 mV

The estimate of ``make ir`` takes a default activity of 0.1 on every net (455 mW), so only
the ratio between the two columns counts. The sign-off check (``signoff run
signoff/eridanus.toml --only grid,power,ir -j 4`` on the final layout of ``pdn-m8-vertical``)
passed grid and failed ir::

    FAIL  ir           0 of 2 items passed, 949 s
            fail drop/VDD: 6.127 % (at most 3), 42.9 mV at u_soft_path.u_memory.u_soft1.u_macro (203.806, 97.728)
            fail drop/VSS: 8.8407 % (at most 3), 61.9 mV at u_soft_path.u_memory.u_soft1.u_macro (203.806, 97.344)

The grid of record gives 1.33% and 1.71% in ``signoff-clean-4`` with the same netlist and
grid (`Power grid and IR estimate <power_grid.rst>`_).

Decision
--------

We keep the M7 straps. Turned north-south, M8 runs beside M9 instead of across it, so the
block loses its east-west mesh. Current from the M9 straps with feed points reaches the
straps between them through the rails, and the sign-off drop exceeds the 3% limit on both
rails. The
worst VSS drop sits in the channel between the candidate and soft-bit columns, where the
rails reach only an M8 strap with no M9 strap above it. The extra columns of stacks raise the
global-route excess two to three and a half times, and the setup slack of the flow falls
from +7.5 to +0.5 ps at today's 62%, before the detector grows.

With east-west M8, a grid of stacks alone needs a stack through an M8 line placed by a script
of our own, because the grid generator refuses it. We did not try that. An M9 that runs
east-west would change the block's supply pins and the feed points of the integration notes,
so we did not try it either. The departure from requirement 5 stays, and the README lists it.

The stack through an M8 line was tried later as a third attempt, with M8 segments that keep
the deck's 1 um spacing, and it replaced these straps in release 1.1 (record `Power grid on
M8 and M9 <grid_m8_m9.rst>`_).

Not run
-------

The sign-off DRC did not run on ``pdn-m8-vertical``, because the grid was rejected on drop and
congestion first. Its stacks use the cut pitch of 0.114 um of the grid of record, which the
deck passed there, and V6 in a stack of two cuts stands at that pitch too.
