First layout on stand-in units
==============================

The flow was first run on stand-in modules for the eight units, written to the real ports
with about the planned content (48 lanes, the 19 macros through the SRAM wrappers). They
gave 122,634 cells after synthesis. The run settled four things in the flow before the real
RTL arrived. These stand-ins were never part of the repository.

Shift enable at the functional period
-------------------------------------

After the first placement every flop's scan-enable pin failed setup::

    scan_en (in) 339.1 ... 18 inverters ... phase[1]$_DFFE_PP_/SE   slack -129.95

The layout SDC timed ``scan_en`` at half the functional period, like the other scan ports.
The timing-driven placer and then the timing repair strung chains of inverters on the
30,500-pin net. Two changes followed:

* The layout SDC gives ``scan_en`` no input delay. The functional and shift SDC files still
  time it (case analysis 0 and 1, and a delay in each), so sign-off is unchanged, and the
  layout no longer spends area on a path that no mode times at speed.
* The placement stage builds a balanced tree for ``scan_en`` itself (``flow/scan_tree.tcl``):
  groups of at most 24 sinks by place, a buffer at each group's centre.

.. list-table::
   :header-rows: 1

   * - placement
     - WNS (ps)
     - TNS (ps)
   * - first, ``scan_en`` at 339.1 ps
     - -139.2
     - -666,477
   * - own tree, same SDC
     - -85.4
     - -309,113
   * - own tree, ``scan_en`` untimed in layout
     - +15.1
     - 0

SRAM clock pins
---------------

With the SRAM clock pins joined after the tree to the nearest net that the tree builder
made, a 256x64 macro landed on a net that also fed clock gates. That net carried 230 fF and a
643 ps slew, and the flops behind it saw 646 ps of latency. The clock-gate enable from the
reset synchronizer then failed by 130 ps. The SRAMs now go only onto leaf nets that drive
flops alone. The latency fell to 372 ps and the stage ended at -0.34 ps.

Stacked macros
--------------

Detailed routing left 12 M4 spacing markers, one wherever two macros of a column abutted::

    Metal Spacing  net:u_re_delay._0961_  inst:u_re_delay.g_bank[0].u_bank.u_macro  M4

The wires to the top pin of one macro and the bottom pin of the next came too close. Stacked
macros now keep 2.16 um apart. Every later layout routed without that marker.

Not checked on the stand-ins
----------------------------

Clock skew at the port registers, hold at the fast corner on extracted wires, and the
scripted sites of the real lane registers, whose names the stand-ins did not have.
