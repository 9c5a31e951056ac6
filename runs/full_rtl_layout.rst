Full RTL through make
=====================

Run ``snap1`` is the first with every unit's own RTL, the polar decoder included, taken from
the working tree into the build folder so that it stayed fixed during the run. ``make`` ran
from synthesis to GDS, views, picture and the own checks in 5 min 44 s on 8 threads.

.. list-table:: Cells by unit at 48 lanes
   :header-rows: 1

   * - unit
     - cells
     - macros
   * - ``u_correlator``
     - 46,459
     -
   * - ``u_polar``
     - 23,348
     - 8
   * - ``u_soft_path``
     - 20,592
     - 4
   * - ``u_detector``
     - 15,923
     -
   * - ``u_reports``
     - 13,222
     - 4
   * - ``u_re_delay``
     - 4,351
     - 3
   * - ``u_register_ring``
     - 2,926
     -
   * - ``u_re_ingress``
     - 698
     -
   * - top, reset synchronizers
     - 34
     -
   * - total
     - 127,553
     - 19

The floorplan came out at 324.00 x 162.00 um of core (61.97%). The placed design had a WNS
of -9.0 ps, inside the first target of -34 ps.

Clock slew at the SRAMs
-----------------------

At the typical corner 27 clock pins had more than 55 ps of slew, the worst 92.6 ps, all on
leaf nets that also drove an SRAM's clock pin (``clknet_leaf_21_clk``: three RE delay macros
and their port registers). Each SRAM now gets a buffer of its own, driven from the net that
feeds its nearest leaf buffer, so it loads no leaf net and arrives with the flops.

.. list-table::
   :header-rows: 1

   * - SRAM clock pins
     - worst register clock slew at TT (ps)
     - setup WNS (ps)
     - hold WNS (ps)
   * - on the nearest leaf net
     - 92.6
     - -11.3
     - +7.3
   * - own buffer beside the leaf buffer
     - 37.9
     - -17.3
     - +7.3

Paths that the RTL must shorten
-------------------------------

Three ECO rounds on the extracted layout left setup unchanged. The failing paths are single
cycles with too much logic, already in SLVT:

* ``u_soft_path.u_demapper.u_mrc.m1_imag`` and ``m1_real`` (-17.3 ps), the MRC multiply.
* ``u_polar.gen_path[*].u_path.write_data`` (-10 ps).
* In ``real3``, ``u_detector.u_exponent.beat_peak`` (-9.4 ps), 21 levels from
  ``u_correlator.raw_data``.

Synthesis already foresaw them (its estimate missed the clock by 180 ps on
``u_detector/u_select`` to ``u_reports/u_queue``).

Restart by content
------------------

With every input touched but unchanged, ``make`` ran nothing. With one line added to
``flow/route.tcl``, only the routing stage ran (49 s). Its database came out byte for byte as
before, so the ECO and final stages were not run again.

Early sign-off
--------------

``signoff run ... --early`` on the placed DEF passed lock, placement (taps, 137,271 cells),
sdc, constrained and exceptions in both modes (3 min 40 s). The whole sign-off run was not
made.

Default build
-------------

``make`` with its defaults (``build/eridanus``, the RTL that ``design.json`` lists in the working
tree) then ran twice more as the units changed. The last run had 122,644 cells at 48 lanes,
a core of 321.30 x 160.65 um (61.83%), and closed: setup +5.0 ps and hold +7.5 ps on
extracted wires at the slow and fast corners after two ECO rounds, no router marker, no
overflow on real tracks, worst register clock slew 38.6 ps at the typical corner. Every own
check passed, SLVT was 11.3% of the final cells, and the early sign-off run passed.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ps)
     - hold WNS (ps)
   * - placed
     - -1.2
     - -8.9
   * - clock tree
     - +8.6
     - +5.0
   * - routed (global-route wires)
     - +4.5
     - +6.9
   * - ECO round 1, extracted
     - +5.0
     - -1.7
   * - final, extracted
     - +5.0
     - +7.5

Which paths fail moves with every RTL change: ``snap1`` missed by 17 ps, this one meets with
5 ps to spare. Of the 325 registers on port paths, none lies more than 12 ps from the mean
clock arrival at either corner (the limit is 30 ps); this was measured in the router on the
extracted layout, not by sign-off.

Portable commands
-----------------

The flow scripts were then cut back to OpenROAD's commands: the extraction reaches the timer
through a SPEF file instead of the router's own option, and the tree's skew and slew bounds
and the rail-end straps come from ``tools/hooks.tcl``. Run ``hooks`` repeated ``snap1`` on the
same RTL with these scripts and gave the same final figures (-17.27 ps setup, +7.28 ps hold,
no router marker).

Not checked
-----------

Port-register skew at each corner, electrical limits on extracted wires, and the drop with
the workload's activity are left to the whole sign-off run. The SRAM timing rests on the
typical-only model.
