Closure with the exact detector energies
========================================

The detector now squares the full 24-bit accumulators (arithmetic requirement), the LLR input
ends a stalled codeword by a time-out, and the RTL holds no register that nothing reads. The
netlist grew from 96,626 to 114,217 synthesized cells and was laid out in the outline frozen
at RTL freeze. The first layout of it met setup and left hold thin at the SRAM inputs. This
record covers the runs from that first layout to the sign-off run of the design.

Runs
----

* ``closure-1``: ``make final`` at commit 762c1a1 with the hold repair margin raised from 5 to
  10 ps (committed in 1ed10a6), then ``signoff run --only slack,electrical,clocks,ir,power``.
* ``closure-2``: the ECO stage changed to repair hold up to the margin, then ``make signoff
  SIGNOFF_FLAGS=--record`` in the working build at commit f64feec. Every check but the
  bench-based ones passed. The bench, coverage, mutants and gate-level simulation failed on one
  expectation of ``ring_resets`` (below), which commit 8d33ec3 corrected. No RTL, constraint
  or flow file changed from f64feec up to commit 26a6975, whose release run
  (``signoff-release-3``) signed off this same layout.
* ``signoff-release-1``: ``make signoff SIGNOFF_FLAGS=--release`` in a clean clone of commit
  a1baf87 (record "Release 1.0").
* ``signoff-release-4``: the same in a clean clone of the release commit c3637d7, after two
  RTL changes in the report output and the candidates' queue head. The layout was made again
  by the same scripts and settings, and signed off (record "Release 1.0").

Hold into the soft-bit SRAMs
----------------------------

``closure-1`` met setup (+9.2 ps at SS) but left five hold paths at FF under the 8 ps
uncertainty by less than 8 ps of margin, all into the write pins of the soft-bit SRAMs::

    Startpoint: u_soft_path.u_memory.macro_write$_DFF_P_
    Endpoint: u_soft_path.u_memory.u_soft2.u_macro
                                            0.0026   slack (MET)
    Startpoint: u_soft_path.u_memory.macro_data[60]$_DFF_P_
    Endpoint: u_soft_path.u_memory.u_soft0.u_macro
                                            0.0052   slack (MET)

The SRAM clock pins hang on the register tree after the tree is built and arrive up to about
16 ps after the mean register arrival, so their hold needs more delay than a register's. The
tree stage repaired hold to the margin on placement estimates, but the ECO stage only repaired
what failed outright, so the margin lost between global and detailed routing stayed lost. The
ECO stage now repairs hold up to the repair margin as well (``flow/eco.tcl``). It inserted
2,401 hold buffers in one round and routed 5,456 nets again; the second round found setup
+5.1 ps and hold +12.0 ps in the router's own timing and stopped.

We kept the SRAM clock pins where they are. Moving them earlier would take the late arrival
off the SRAM read paths, which have slack, and give it to the write side, which would then
need the same buffers. The thinner hold margin of ``signoff-clean-4`` (+6.1 ps at FF) is now
+11.7 ps, above the 4 to 6 ps by which a block's hold can read worse in flat timing at the top.

Other fixes found by these runs
-------------------------------

* The own utilization check bounded the utilization to 62% +-1%, which only the netlist of
  the RTL freeze had to meet. A grown netlist raises the utilization in the frozen outline
  (68.3% at the floorplan), so the check now bounds the outline and reports the utilization.
* ``ring_resets`` expected status word 0x11 to read 0 after detection is turned on. The
  detector section has the floor unloaded (all ones) then, as the RTL and the model do. The
  bench was corrected; the run had failed on that one check in every simulation.
* The proof from the independent reading of the RTL searched for moved registers and ended
  without an answer (exit 2) although both sides had 25,625 storage cells. With every register
  paired by name it answered "equivalent" in 114 s (record "Equivalence of the netlists with
  the RTL").

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - ``signoff-clean-4`` (commit 1d73f74)
     - ``closure-2``
   * - synthesized cells
     - 96,626
     - 114,217 (detector 26,636, was 12,721)
   * - placed cells
     - 109,556
     - 132,863
   * - utilization at the floorplan, after routing
     - 62.1%, 65%
     - 68.3%, 72.1%
   * - setup slack, func, SS
     - +13.2 ps
     - +9.2 ps
   * - hold slack, FF
     - +6.1 ps
     - +11.7 ps
   * - static IR drop, VDD and VSS
     - 1.33%, 1.71%
     - 1.50%, 1.67%
   * - power, workload at TT
     - 139.1 mW
     - 152.1 mW
   * - global route, gcell edges over the adjusted capacity (overflow on real tracks)
     - 667 (0), run ``pdn-base`` of the same netlist
     - 803 (0)
   * - router markers, sign-off DRC violations
     - 0, 0
     - 0, 0
   * - SLVT share
     - 14.3%
     - 15.6%
   * - port-register skew, clock-pin slew at TT
     - 12.8 ps, 36.4 ps
     - 10.0 ps, 39.1 ps

The worst setup paths of ``closure-2`` run from a configuration register into the candidate
intake and through the soft demapper's combining multiplier, both at +9.2 to +10.8 ps. The
detector's squarer stages are not among them.

What was not run
----------------

The sign-off DRC ran on its default draw of 90 of 450 windows. The SRAMs' timing, power and
drop rest on their typical views.
