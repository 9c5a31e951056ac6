Release 1.3
===========

Release 1.3 is release 1.2 with the SRAM macros' clocks gated by their access enables and a
clock gate on each configuration word (record `Power recovery <power_recovery.rst>`_). The
outline, the macro and pin placement, the supply grid and the constraints are those of
release 1.2; the flow hangs each SRAM's gate where the macro's clock buffer was and times the
routed stages on OpenROAD's extraction. The release run is ``make signoff
SIGNOFF_FLAGS=--release FLOW_THREADS=8`` in a fresh clone with an empty build folder, as for
the earlier releases.

* ``signoff-release-7``, commit 2d13d87: ``SIGNOFF PASS eridanus: 29 passed`` (not
  applicable: frozen, antenna, rebuilt, levels, faults). The own checks after it passed: scan
  shift through every chain, the four-state check (4 runs) on the synthesized and on the routed
  netlist, and the layout, word and independent-RTL equivalence proofs, each ``EQUIVALENT
  (exit 0)``. The record check passed against ``runs/signoff.csv`` (18 of 18 items), which
  the run ``gate-5`` had written. The workload goal of at most 130 mW passed at 110.44 mW.
* The run was made on a new machine of the same kind, from 20:58 to 23:23 (145 minutes). For
  most of that time three DRC draws (below) and two ECO trials (Power recovery, section
  "Setup slack after the gates") ran beside it, so the time is not comparable with the 61
  minutes of ``signoff-release-6``, and its memory was not measured.
* Its final DEF has the same SHA-256 (``e2879397819aee1e...``) as that of the working-tree
  run ``gate-5`` on the earlier machine, and every sign-off figure that the record check
  compares is equal to ``gate-5``'s.
* The mutation draw caught 26 of 30 faults over all modules and 19 of 20 in control logic,
  as in release 1.2. The survivors are the same faults under new numbers, 4, 14, 26, 29 and
  91 (Verification, section "Mutation check").
* CI (``.ci/run`` with an empty HOME in a fresh clone) passed on commit 061ba71, which adds to
  the release commit the record of the ECO trials and the unit benches' shared clock gate
  model, in 2,450 s with all three proofs exit 0. Three DRC draws ran beside it, so the time
  is not comparable with the 1,001 s of release 1.2's CI run.

Changes from release 1.2
------------------------

.. list-table::
   :header-rows: 1

   * - change
     - commits
     - what it gained
   * - each SRAM wrapper gates its macro's clock with the access enable (test enable
       ``scan_en``, open in core reset); each configuration word has a clock gate opened by
       its write or by reset
     - 6f9f15a, ad6f8c3, 135b5f3
     - SRAM clock-pin power 43.70 to 3.74 mW, register ring flops 1.27 to 0.28 mW
   * - the tree hangs each SRAM's gate (``ICGx8DC_ASAP7_75t_SL``) where the macro's clock
       buffer was, and moves tree buffers out of a 3 um strip beside the SRAMs' sides
     - 810bd0a, c952777
     - the macros keep their arrival (341.9 ps mean at SS against 336.3 ps for all sinks); the
       worst static drop stays at 2.43% on VDD, where a root buffer at the far end of rows fed
       from one side had drawn 3.34%
   * - the routed stages time with OpenROAD's extraction of the DEF, equal to sign-off's; the
       ECO repairs setup below 5 ps and hold only where hold is below its margin
     - 810bd0a
     - the flow's last reading within 0.3 ps of sign-off's on setup and equal on hold
   * - workload power goal of 130 mW in the sign-off configuration
     - 92d1be1
     - the saving is held by every later run

Before and after
----------------

Release 1.2 figures are those of ``signoff-release-6`` and of the run ``signoff run --only
power,ir`` on its layout (Power recovery, Breakdown); clock figures are from ``make
clock-report`` on each layout, GRT figures from the route stage's log.

.. list-table::
   :header-rows: 1

   * - figure
     - ``signoff-release-6`` (1.2)
     - ``signoff-release-7`` (1.3)
   * - power, workload at TT
     - 151.78 mW
     - 110.44 mW
   * - SRAM clock pins; other pins; fixed (specification)
     - 43.70; 2.53; 45.00 mW
     - 3.74; 2.53; 45.00 mW
   * - flops; of them the register ring
     - 32.82; 1.27 mW
     - 31.80; 0.28 mW
   * - clock tree buffers; clock gates
     - 11.65 mW (1,429 cells); 0.07 mW (112)
     - 11.14 mW (1,419 cells); 0.14 mW (147)
   * - logic; hold buffers; repair buffers
     - 13.10; 0.61; 2.29 mW
     - 12.83; 0.51; 2.73 mW
   * - leakage: SRAM views, SLVT, LVT, RVT
     - 2.449, 0.339, 0.030, 0.013 mW
     - 2.449, 0.332, 0.031, 0.013 mW
   * - setup slack, func SS and shift SS
     - +11.9 ps, +4,288 ps
     - +5.5 ps, +4,300 ps
   * - hold slack, func FF and SS
     - +11.3 ps, +27.2 ps
     - +12.2 ps, +28.9 ps
   * - registers on port paths from the mean clock arrival, SS
     - 10.8 ps
     - 14.6 ps (limit 33.9 ps)
   * - clock-pin slew at TT
     - 38.0 ps
     - 34.9 ps
   * - ``clk`` insertion mean and skew, SS; TT; FF
     - 335.9, 34.1; 250.9, 24.3; 204.9, 20.8 ps
     - 336.3, 46.7; 250.7, 46.5; 203.9, 50.2 ps
   * - ``ring_clk`` insertion mean, SS
     - 68.6 ps
     - 81.1 ps
   * - static drop, VDD; VSS
     - 2.45% (17.2 mV); 2.16% (15.1 mV)
     - 2.43% (17.0 mV, at a flop of the format 2 search); 2.12% (14.8 mV)
   * - router's drop estimate (``make ir``, activity 0.1), worst VDD; VSS
     - 260 mV; 208 mV (561 mW)
     - 136 mV; 226 mV (532 mW)
   * - placed cells; synthesized; SLVT share
     - 131,519; 113,243; 16.7%
     - 132,425; 113,373; 16.0%
   * - hold buffers (cells that hold repair added)
     - 9,553
     - 10,448
   * - gcell edges over the adjusted capacity, first global route and after repair
     - 536, 540
     - 604, 569
   * - signal wire, all layers; of it M7
     - 865,187 um; 59,309 um
     - 864,539 um; 60,459 um
   * - router and DRC violations; LVS
     - 0 and 0; pass
     - 0 and 0; pass
   * - coverage, lines and branches
     - 98.5%, 97.0%
     - 98.6%, 97.0%

Power went down by 41.3 mW against the 41.1 mW predicted. The SRAM clock pins gave 39.96 mW
(40.10 predicted; the RE-delay banks draw 1.19 mW each at their 29.86% duty) and the
configuration words 0.99 mW (0.98 predicted). The clock tree lost 0.5 mW with the 19 macro
buffers gone, and the repair buffers gained 0.44 mW.

Five figures are worse than in release 1.2, each within its limit, and each is listed in
the README's open items: the setup slack (the soft-bit combiner's products; the ECO trials
did not take it back), the clock skew, which rose at every corner after the gated macro
branches and the buffers moved out of the SRAM strips (which of the two caused it was not
separated), the port registers' distance from the mean arrival, the 895 more hold buffers that the
later FF arrivals ask for, and the gcell edges over capacity, which detailed routing closed
without a violation.

DRC draws
---------

The sign-off DRC checks 90 of the die's 450 windows of 10 um, drawn by a seed. The layout is
new, so the draws of release 1.1 do not hold for it. On the release build we ran
``signoff run signoff/eridanus.toml --only drc --seed N -j 3`` in the release clone, each
draw with its own ``--out``, two to five at a time, beside the release run and CI for the
first ones. The seeds were chosen so that together they reach most windows: a draw's windows
follow from its seed and the die alone.

Seeds 1, 2, 3, 8 to 14, 16, 18, 43, 62, 64, 82, 100, 106, 112, 115, 118, 119, 128 and 140 (24
draws) all passed with 0 violations, each in 2,214 to 2,576 s. Seeds 122 and 131 were queued
and not run, for want of time. ``scripts/drc_windows.py`` over the output folders of the
release run's default draw and these 24 draws counts 403 of the 450 windows (89.6%) as
checked, short of the 90% aimed at. The 47 windows not checked (x and y ranges in um from
the die origin), most of them over the SRAM columns:

(60-70, 0-10), (290-300, 0-10), (10-20, 10-20), (290-300, 10-20), (290-300, 20-30), (180-190, 30-40), (240-250, 30-40), (270-280, 30-40), (10-20, 40-50), (180-190, 40-50), (200-210, 40-50), (210-220, 40-50), (220-230, 40-50), (240-250, 40-50), (0-10, 50-60), (160-170, 50-60), (200-210, 50-60), (220-230, 50-60), (180-190, 60-70), (200-210, 60-70), (0-10, 70-80), (10-20, 70-80), (160-170, 70-80), (170-180, 70-80), (220-230, 70-80), (240-250, 70-80), (10-20, 80-90), (170-180, 80-90), (200-210, 80-90), (220-230, 80-90), (10-20, 90-100), (160-170, 90-100), (220-230, 90-100), (10-20, 100-110), (180-190, 100-110), (200-210, 100-110), (210-220, 100-110), (220-230, 100-110), (240-250, 100-110), (160-170, 110-120), (180-190, 110-120), (200-210, 110-120), (210-220, 110-120), (220-230, 110-120), (240-250, 110-120), (0-10, 120-130), (10-20, 120-130)

