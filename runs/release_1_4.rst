Release 1.4
===========

Release 1.4 is release 1.3 with the clock tree planned from the floorplan and the paths, and
hold repaired where the wires are known. The RTL, the outline, the macro and pin placement,
the supply grid and the margins of the constraints (20 and 8 ps of uncertainty, 5% OCV) are
those of release 1.3. The breakdown of release 1.3 that the changes start from, with the
predictions written before they ran, is the record `Hold buffers and clock tree of release
1.3 <clock_hold_breakdown.rst>`_.

* ``signoff-release-8``, commit 32ec302: ``SIGNOFF PASS eridanus: 29 passed``. The own checks after it: scan shift through every chain, the four-state check (4 runs) on the synthesized and on the routed netlist, and the layout, word and independent-RTL equivalence proofs, each ``EQUIVALENT (exit 0)``; ``make signoff`` exited 0.
  The record check passed against ``runs/signoff.csv``, whose areas and wire length
  ``tree-5``'s partial run had renewed. The goals passed: power 109.05 mW (at most 130), setup +14.2 ps (at least +11.9), hold +6.8 ps (at least 6).
* The run was made from 06:45 to 09:20 with the own checks (155 minutes, largest process 12.7 GB by /usr/bin/time), with two
  DRC draws beside it for most of that time.
* Its final DEF has the same SHA-256 (``56e06d56802e2014...``) as the working-tree run ``tree-6``, so
  the DRC draws below, made on ``tree-6``'s GDS, hold for it.
* CI: not timed alone in this session. The release run ended too close to the end of the session to run CI with nothing beside it; the landing's own CI run gives the next figure.

Changes from release 1.3
------------------------

.. list-table::
   :header-rows: 1

   * - change
     - commits
     - what it gained
   * - the 19 SRAM gates stay on the clock net while the tree is built, as ``ICGx8DC_SL`` at
       their macros' clock pins, in place of being hung beside the nearest leaf afterwards
     - c701412
     - on placement estimates of the release 1.3 placement, skew of ``clk`` 69.6 to 24.9 ps
       at FF and 55.4 to 19.1 ps at SS; the free flops beside ``u_soft2`` no longer arrive
       35 ps late
   * - the 128 RTL gates become ``ICGx2_SL`` and move to the centre of their flops before the
       tree
     - c701412
     - a further 6 ps of skew at FF and 47 ps less mean insertion at SS on the same estimates
   * - hold is repaired on the routed stages only, to 10 ps at global route and to the 6 ps
       reserve in the ECO, and only where it fails
     - c701412, 47f567a
     - hold buffers 10,448 to 2,456 on the first layout (``tree-1``)
   * - the SRAMs' setup and hold checks take the 10% derate of their views (55 ps)
     - b68340b
     - the SRAM inputs are repaired to the reserve against 55 ps; the constraints had
       checked 50 ps (design review H1)
   * - placement density 0.66 in place of 0.70
     - 3d6346d
     - gcell edges over capacity 659 and 585 to 473 and 421
   * - sign-off goals on the worst setup slack (at least +11.9 ps) and hold slack (at least
       the 6 ps reserve)
     - fc8c88b
     - both held by every later run
   * - an ECO round that changes nothing ends the rounds
     - 8929a9a
     - two idle routing rounds fewer where setup sat just under the margin
   * - the ECO repairs hold to the reserve plus 1 ps
     - e268638
     - sign-off had read the worst hold 0.2 and 0.3 ps under the flow's figure, +5.8 ps on
       tree-3
   * - the ECO moves each tree buffer and RTL clock gate that stands between an SRAM's side and
       the first via stack of its rails past that stack (the 3 um move of the gates alone in
       e9cccfe did not lower the drop)
     - e9cccfe, 32ec302
     - the static drop beside the RE-delay banks, 21.2 mV (3.03%) on tree-3 and tree-5

Runs that decided something
---------------------------

All runs used ``FLOW_THREADS=8`` in their own build folder and are in ``runs/runs.csv``.

* **Trial trees** (record of the breakdown, section "Fixes and predicted effects"). Eleven
  trees on the release 1.3 placement, timed on placement estimates, one corner a session.
  Keeping the SRAM gates on the net gave the largest step, the SLVT gates at the centre of
  their flops the next. A tighter skew bound changed nothing, smaller leaf clusters and the
  4x gate traded skew for insertion, and the router's tree repair after the hung gates undid
  its own round (skew 30.7 against 29.7 ps).
* **tree-1**, the first layout with the planned tree and the new hold repair. Skew of ``clk``
  25.3 ps at SS and 19.3 at FF, 2,456 hold buffers, 124,239 placed cells. ``signoff run
  --only power,ir,timing`` on it passed, with setup +15.2 ps at SS and hold +6.0 ps at FF.
  Global routing had 659 and 585 gcell edges over capacity, over the 540 aimed at, in the
  polar core between the path memories and in the correlator's lane columns, where the
  density peaks.
* **density-66** and **density-68**, tree-1 with placement density 0.66 and 0.68: 429 and 407,
  and 458 and 461 edges over capacity, with skew of 31.9 and 29.4 ps at SS.
* The design review (H1) then found that the SRAM checks had no derate. **tree-2**, with the
  derate and density 0.68, came out with 616 and 581 edges over capacity, so the count at
  0.68 moves by 150 edges between two runs of nearly the same netlist. It was stopped in the
  ECO. **density-64** (0.64) had 491 and 409 but stopped at +11.8 ps of setup in the ECO,
  under the aim. **tree-3** (0.66) had 473 and 421, skew 33.2 ps at SS and 25.7 at FF and
  setup +14.0 ps in the flow.
* ``signoff run --only power,ir,timing`` on tree-3 read setup +14.4 ps at SS but hold +5.8 ps
  at FF, under the 6 ps reserve where the flow had read +6.1, and failed the static drop::

    FAIL  ir           1 of 2 items passed, 2487 s
            fail drop/VDD: 3.0317 % (at most 3), 21.2 mV at u_re_delay.read_data[110]$_DFF_P_ (25.677, 66.69)

  The first release run of tree-3 was stopped. The RE-delay read gate, moved to the centre
  of its flops, stood 1.2 um from the banks' east edge, in the rows that are fed from one
  side, where the tree stage keeps only buffers out.
* **tree-4**: the ECO repairs hold to the reserve plus 1 ps (e268638), and ends at +7.1 ps.
* **gates-in-tree**: the tree stage moved the RTL gates out of the strips beside the SRAMs
  with its buffers. The tree came out the same, but the setup repair that follows resized 188
  cells where it had resized 13,971, and global routing had 2,312 and 2,286 edges over
  capacity. It was stopped, and the tree stage kept as in tree-3.
* **tree-5**: the ECO moves the 26 RTL gates that stand within 3 um of an SRAM's side out of
  that strip and routes their nets again (e9cccfe), on the routes of tree-3. Setup +14.1 and
  hold +7.1 ps in the flow, 2,980 hold buffers, 123,995 placed cells, skew 35.2 ps at SS and
  25.6 at FF. ``signoff run --only placement,routing --record`` renewed the areas and wire
  length of the record (cell area 20,440 to 19,835 um2, 3% down, over the record check's 2%).
  ``signoff run --only power,ir,timing`` on it read setup +14.4 and hold +6.8 ps, but the drop
  had not moved (3.032% at the same flop). The power report put the current of that stretch
  in two tree buffers, ``clkbuf_0_u_re_delay__1443_`` (``BUFx12``, 25.8 uW, 4.0 um short of
  the first via stack at x = 36.8 um) and ``clkbuf_leaf_3_u_correlator__07785_`` (``BUFx8``,
  17.1 uW, 6.7 um short of it), with the flops beside them; the next worst spot on VDD had
  15.8 mV. The release run of tree-5 was stopped.
* **tree-6**: the ECO moves every tree buffer and RTL gate that stands between an SRAM's side
  and the first M2 to M3 via of either of its rails past that via (32ec302), on the routes of
  tree-3: 232 cells. The ECO needed its three rounds and ends at +13.0 ps of setup and +7.1 ps
  of hold in the flow, with 4,101 hold buffers and 125,116 placed cells; the moves took the
  skew of ``clk`` to 40.2 ps at SS and 30.0 at FF. This is the release layout.

Before and after
----------------

Release 1.3's figures are those of ``signoff-release-7``; clock figures come from ``make
clock-report`` and the hold buffers from ``make clock-breakdown`` on each release build, and
GRT figures from the route stage's log.

.. list-table::
   :header-rows: 1

   * - figure
     - ``signoff-release-7`` (1.3)
     - ``signoff-release-8`` (1.4)
   * - ``clk`` insertion mean and skew, SS
     - 336.3, 46.7 ps
     - 285.6, 40.2 ps
   * - ``clk`` insertion mean and skew, TT
     - 250.7, 46.5 ps
     - 219.7, 31.7 ps
   * - ``clk`` insertion mean and skew, FF
     - 203.9, 50.2 ps
     - 183.9, 30.0 ps
   * - levels of ``clk``; worst clock-pin slew at SS
     - 7 to 11; 47.0 ps
     - 7 to 10; 53.3 ps
   * - SRAM clocks at SS, from and to (mean)
     - 324.8 to 356.0 (341.9) ps
     - 264.5 to 294.1 (282.5) ps
   * - ``ring_clk`` insertion mean, SS
     - 81.1 ps
     - 63.7 ps
   * - hold buffers: placement, tree stage, global route, ECO
     - 10,448: 14, 5,544, 2,444, 2,448
     - 4,101: 93, 77, 2,675, 1,256
   * - hold buffers by class: scan links, SRAM inputs, port paths, within a unit, between units
     - 7,395, 1,962, 469, 315, 307
     - 2,684, 827, 316, 218, 56
   * - mean skew at FF as the hold check sees it, same classes
     - 26.2, 29.3, 28.0, 24.4, 29.5 ps
     - 25.8, 18.1, 23.6, 26.9, 21.5 ps
   * - setup slack, func SS; shift SS
     - +5.5 ps; +4,300 ps
     - +14.2 ps; +4,288 ps
   * - hold slack, FF; SS
     - +12.2 ps; +28.9 ps
     - +6.8 ps; +21.0 ps
   * - registers on port paths from the mean clock arrival (sign-off)
     - 14.6 ps
     - 15.3 (aim 14.6, missed) ps
   * - power, workload at TT
     - 110.44 mW
     - 109.1 mW
   * - of it SRAM views (estimate)
     - 51.3 mW
     - 51.3 mW
   * - static drop, VDD; VSS
     - 2.43% (17.0 mV); 2.12% (14.8 mV)
     - 1.97% (13.8 mV); within the limit (sign-off ir passed)
   * - placed cells; synthesized; SLVT share
     - 132,425; 113,373; 16.0%
     - 125,116; 113,373; 16.9%
   * - gcell edges over the adjusted capacity, first global route and after repair
     - 604, 569
     - 473, 421
   * - signal wire, all layers
     - 864,539 um
     - 872,330 um
   * - router and DRC violations; LVS
     - 0 and 0; pass
     - 0 and 0; pass
   * - coverage, lines and branches; mutants
     - 98.6%, 97.0%; 26 of 30, 19 of 20
     - 98.6%, 97.0%; 26 of 30, 19 of 20

Against the predictions written before the changes (record of the breakdown): hold buffers came out at 4,101 against 3,500 to 5,500 predicted, with 1,256 of them added by the ECO after the moves of clock cells that the static drop needed; skew at FF 30.0 ps against about 25, and at SS 40.2 ps against about 25, since the predictions did not foresee those moves; setup +14.2 ps against +15 to +25; placed cells 125,116 against about 127,500; power 109.05 mW against within 1 mW of 110.4; global routing 473 and 421 edges over capacity against at or under 540, after the placement density change.

DRC draws
---------

The release run's default draw and the draws of seeds 1, 100, 106 and 16 (``signoff run signoff/eridanus.toml --only drc --seed N -j 3``, each with its own ``--out``, on the GDS of ``tree-6``, whose DEF equals the release run's) passed with 0 violations, each in 2,058 to 2,409 s beside other runs. ``scripts/drc_windows.py`` counts 283 of the 450 windows (62.9%) as checked, short of the 90% aimed at: the layout changed three times in the last hours of the session, and each draw takes about 110 CPU-minutes. The 167 windows not checked (x and y ranges in um from the die origin):

(50-60, 0-10), (60-70, 0-10), (80-90, 0-10), (140-150, 0-10), (150-160, 0-10), (220-230, 0-10), (270-280, 0-10), (10-20, 10-20), (20-30, 10-20), (110-120, 10-20), (160-170, 10-20), (170-180, 10-20), (260-270, 10-20), (280-290, 10-20), (20-30, 20-30), (70-80, 20-30), (120-130, 20-30), (170-180, 20-30), (180-190, 20-30), (210-220, 20-30), (230-240, 20-30), (270-280, 20-30), (0-10, 30-40), (20-30, 30-40), (50-60, 30-40), (60-70, 30-40), (100-110, 30-40), (130-140, 30-40), (140-150, 30-40), (150-160, 30-40), (160-170, 30-40), (180-190, 30-40), (200-210, 30-40), (210-220, 30-40), (240-250, 30-40), (270-280, 30-40), (280-290, 30-40), (290-300, 30-40), (10-20, 40-50), (70-80, 40-50), (150-160, 40-50), (170-180, 40-50), (180-190, 40-50), (190-200, 40-50), (200-210, 40-50), (210-220, 40-50), (220-230, 40-50), (240-250, 40-50), (260-270, 40-50), (280-290, 40-50), (10-20, 50-60), (20-30, 50-60), (40-50, 50-60), (60-70, 50-60), (70-80, 50-60), (80-90, 50-60), (160-170, 50-60), (170-180, 50-60), (180-190, 50-60), (200-210, 50-60), (210-220, 50-60), (220-230, 50-60), (240-250, 50-60), (270-280, 50-60), (280-290, 50-60), (290-300, 50-60), (20-30, 60-70), (50-60, 60-70), (100-110, 60-70), (120-130, 60-70), (160-170, 60-70), (170-180, 60-70), (180-190, 60-70), (190-200, 60-70), (200-210, 60-70), (210-220, 60-70), (220-230, 60-70), (230-240, 60-70), (240-250, 60-70), (280-290, 60-70), (0-10, 70-80), (10-20, 70-80), (110-120, 70-80), (120-130, 70-80), (160-170, 70-80), (170-180, 70-80), (190-200, 70-80), (200-210, 70-80), (220-230, 70-80), (240-250, 70-80), (270-280, 70-80), (280-290, 70-80), (0-10, 80-90), (10-20, 80-90), (50-60, 80-90), (70-80, 80-90), (110-120, 80-90), (150-160, 80-90), (160-170, 80-90), (170-180, 80-90), (190-200, 80-90), (200-210, 80-90), (210-220, 80-90), (220-230, 80-90), (230-240, 80-90), (240-250, 80-90), (270-280, 80-90), (280-290, 80-90), (0-10, 90-100), (10-20, 90-100), (130-140, 90-100), (150-160, 90-100), (160-170, 90-100), (170-180, 90-100), (200-210, 90-100), (210-220, 90-100), (220-230, 90-100), (230-240, 90-100), (280-290, 90-100), (0-10, 100-110), (10-20, 100-110), (120-130, 100-110), (130-140, 100-110), (170-180, 100-110), (180-190, 100-110), (200-210, 100-110), (210-220, 100-110), (220-230, 100-110), (240-250, 100-110), (250-260, 100-110), (270-280, 100-110), (280-290, 100-110), (0-10, 110-120), (10-20, 110-120), (20-30, 110-120), (30-40, 110-120), (150-160, 110-120), (160-170, 110-120), (170-180, 110-120), (180-190, 110-120), (200-210, 110-120), (210-220, 110-120), (220-230, 110-120), (240-250, 110-120), (280-290, 110-120), (0-10, 120-130), (10-20, 120-130), (100-110, 120-130), (120-130, 120-130), (200-210, 120-130), (260-270, 120-130), (290-300, 120-130), (0-10, 130-140), (10-20, 130-140), (20-30, 130-140), (100-110, 130-140), (150-160, 130-140), (0-10, 140-150), (30-40, 140-150), (50-60, 140-150), (90-100, 140-150), (100-110, 140-150), (170-180, 140-150), (180-190, 140-150), (220-230, 140-150), (240-250, 140-150), (290-300, 140-150)
