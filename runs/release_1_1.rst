Release 1.1
===========

Release 1.1 is release 1.0 with the supply on M8 and M9 alone (record `Power grid on M8 and
M9 <grid_m8_m9.rst>`_). The RTL, the outline, the macro and pin placement and the constraints
are those of release 1.0. The release run is ``make signoff SIGNOFF_FLAGS=--release
FLOW_THREADS=8`` in a fresh clone with an empty build folder, as for release 1.0.

* A first start, with ``SIGNOFF_FLAGS="--release --record"``, stopped after the layout with
  ``SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your
  own``. The sign-off command does not record in a release run.
* ``signoff-release-5``, commit 6c2b01b: ``SIGNOFF PASS eridanus: 29 passed`` (not
  applicable: frozen, antenna, rebuilt, levels, faults). The own checks after it passed: scan
  shift through all 16 chains, the four-state check on the synthesized and the routed netlist,
  and the layout, word and independent-RTL equivalence proofs, each ``EQUIVALENT (exit 0)``.
  The make target took 69 minutes and at most 12.0 GB. Its final DEF has the same SHA-256
  as that of the working-tree run ``grid-4``. The record check passed against
  ``runs/signoff.csv`` as it stood (all figures within 2%).
* CI (``.ci/run`` with an empty HOME in a fresh clone) passed on commit eae5839, which adds
  only the tools' log excerpts to the release commit, in 1,198 s with all three proofs exit 0.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - ``signoff-release-4`` (1.0)
     - ``signoff-release-5`` (1.1)
   * - static drop, VDD
     - 1.49%, 10.4 mV
     - 2.45%, 17.2 mV at ``u_re_delay.read_data[103]`` (25.7, 67.2)
   * - static drop, VSS
     - 1.56%, 10.9 mV
     - 2.16%, 15.1 mV at a correlator clock buffer (67.4, 118.3)
   * - router's drop estimate (``make ir``, activity 0.1), VDD average and worst
     - 9.2 mV, 113 mV (550 mW)
     - 14.4 mV, 260 mV (561 mW)
   * - the same, VSS
     - 9.4 mV, 158 mV
     - 14.2 mV, 208 mV
   * - power, workload at TT
     - 151.9 mW (91.2 mW SRAMs)
     - 151.8 mW (91.2 mW SRAMs)
   * - gcell edges over the adjusted capacity, first global route and after repair
     - 974, 888
     - 536, 540
   * - M7 signal wire
     - 62,998 um
     - 59,309 um
   * - signal wire, all layers; vias
     - 868,812 um; 1,325,057
     - 865,187 um; 1,323,237
   * - setup slack, func SS and shift SS
     - +12.1 ps, +4,284 ps
     - +11.9 ps, +4,288 ps
   * - hold slack, func FF and SS
     - +11.2 ps, +24.1 ps
     - +11.3 ps, +27.2 ps
   * - clock skew, port skew, clock-pin slew at TT
     - 23.5 ps, 9.0 ps, 37.0 ps
     - 25.9 ps, 10.8 ps, 38.0 ps
   * - synthesized and placed cells
     - 113,243 and 131,874
     - 113,243 and 131,519
   * - utilization, floorplan and routed
     - 68.1%, 72.0%
     - 68.1%, 71.9%
   * - SLVT share
     - 16.5%
     - 16.7%
   * - router violations, DRC violations (default draw), stock-rule markers
     - 0, 0, 58,797
     - 0, 0, 60,484
   * - LVS
     - pass
     - pass
   * - supply metal on M3 to M7 other than via landings (``scripts/check_floorplan.py``)
     - 82 M7 straps and 37,818 pieces of M5 and M6 fill (fails)
     - none (passes)

The other figures of the report (bench, coverage, mutants, the SRAMs' power) are those of
release 1.0, since the RTL and the bench did not change.

``runs/signoff.csv`` held the figures of ``signoff-release-1``. The sign-off command refuses
``--record`` in a release run, so it was written in a run of its own on the release build,
``signoff run signoff/eridanus.toml --record --only bench,size,placement,exceptions,slack,power,routing
-j 4`` (7 passed, 25 minutes), which renewed every recorded figure: cell area 20,440 um2,
wire length 865,187 um, power 151.8 mW, setup +11.9 ps, hold +11.3 ps, 113,243 synthesized
cells.

The floorplan rule seen failing
-------------------------------

``scripts/check_floorplan.py`` on the placed layout of release 1.0 (``signoff-release-4``'s
build) before the new grid::

    FAIL: VDD has 9407 wires on M5 (DRCFILL) that are not vias
    FAIL: VDD has 9407 wires on M6 (DRCFILL) that are not vias
    FAIL: VDD has 39 wires on M7 (STRIPE) that are not vias
    FAIL: VSS has 9502 wires on M5 (DRCFILL) that are not vias
    FAIL: VSS has 9502 wires on M6 (DRCFILL) that are not vias
    FAIL: VSS has 43 wires on M7 (STRIPE) that are not vias

and ``PASS: floorplan and scan`` on the placed and final layouts of release 1.1. The
floorplan stage's own stop on a rail without a stack was seen on a trial of the script before
it cut blocking segments (``supply grid: 112 rails or SRAM pins without a stack``), and its
stop on an M8 piece without a V8 on a trial before pieces that lost their strap were dropped
(11 pieces).

Further DRC draws
-----------------

The sign-off DRC checks 90 of the die's 450 windows of 10 um, drawn by a seed. We ran
``signoff run signoff/eridanus.toml -D build=build/v4 --only drc --seed N -j 3`` on the
``grid-4`` build, whose final DEF is that of ``signoff-release-5``, each draw with its own
``--out``, up to five at a time. Seeds 2 to 21, 40 to 49, 60 to 64 and 80 to 83 (39 draws)
all passed with 0 violations, each in 17 to 20 minutes and about 4.6 GB. Draws that were
still running when the session's time ran out were stopped and are not counted.

Counted by the centre of the vias kept in each window's clip, the default draw and these 39
seeds checked 399 of the 450 windows (88.7%), short of the 90% aimed at. The draw rarely
picks windows over the SRAMs, where the new SRAM pin stacks and M8 segments lie.

In a later session we drew seeds from 100 on, with the same command on the same build
(``grid-4``, final DEF still equal by SHA-256 to that of ``signoff-release-5``). A draw writes
its 90 window clips about two minutes after it starts and then runs the deck on them for
about 16 minutes. We read each new draw's windows from its clips, stopped the draws that
added no window to those already checked or being checked, and let the others run to the
end. Seeds 102 to 105, 107 to 111, 114, 117, 120, 121, 123 to 127, 129, 130, 132, 133 and 135
to 139, 141 and 142 were stopped that way and are not counted, since their deck did not
finish. Seeds 100, 101, 106, 112, 113, 115, 116, 118, 119, 122, 128, 131, 134 and 140 (14
draws) ran to the end and all passed with 0 violations, each in 990 to 1,436 s.

``scripts/drc_windows.py`` over the output folders of the default draw and the 53 further
draws counts 420 of the 450 windows (93.3%) as checked. The 30 windows not checked (x and y
ranges in um from the die origin):

(10-20, 10-20), (290-300, 20-30), (240-250, 30-40), (10-20, 40-50), (180-190, 40-50), (220-230, 40-50), (240-250, 40-50), (220-230, 50-60), (240-250, 60-70), (10-20, 70-80), (160-170, 70-80), (240-250, 70-80), (170-180, 80-90), (210-220, 80-90), (220-230, 80-90), (10-20, 90-100), (160-170, 90-100), (200-210, 90-100), (180-190, 100-110), (200-210, 100-110), (210-220, 100-110), (220-230, 100-110), (10-20, 110-120), (160-170, 110-120), (180-190, 110-120), (200-210, 110-120), (220-230, 110-120), (240-250, 110-120), (280-290, 110-120), (10-20, 120-130).
