Release 1.7 candidate
=====================

The release 1.7 candidate is release 1.6 with two mends. The noise floor no longer takes NR format 2 PRBs
as noise, and the hop vote's reference list keeps room for each domain. The outline, the
macro and pin placement, the supply grid, the clock tree plan and the margins of the
constraints are those of release 1.6. It is a new layout from synthesis. Its ECO stage has
one new step for this layout, which moves the clock input of one RTL clock gate (below).

* ``signoff-release-12``, commit 1131b1d, ``make signoff SIGNOFF_FLAGS=--release
  FLOW_THREADS=8`` in a fresh clone with an empty build folder. The sign-off command ended
  2 h 55 min after the start and failed two checks::

    PASS  slack        36 of 36 items passed, 3055 s
    PASS  gatesim      24 of 24 items passed, 8342 s
    PASS  mutants      2 of 2 items passed, 8877 s
    FAIL  goals        5 of 6 items passed, 0 s
            fail setup_slack_ns: 0.004223 (at least 0.0119)
    FAIL  record       17 of 18 items passed, 0 s
            fail excepted_endpoints: 82258, recorded as 82033 (within 0.02)
    SIGNOFF FAIL eridanus (not signed off): 27 passed; failed: goals, record; not applicable: frozen, antenna, rebuilt, levels, faults

  The candidate is not signed off, and ``make signoff`` stopped there, so its own checks
  (scan shift, the four-state check and the three equivalence proofs of ``make equiv``) were
  not run on this layout. Release 1.6 stays the signed-off release. Setup in mode func at SS
  is +4.2 ps against the project's goal of +11.9 ps. The record still holds release 1.6's
  count of endpoints under exceptions; the new registers of the detector and the hop vote
  add 225, and the record was not renewed from this layout.

The noise floor
---------------

An NR format 2 user fills its PRBs with QPSK data and DMRS and has no admitted group, so the
judge gave the floor each of its PRBs' whole totals, and every such PRB lifted the floor by
1/64 of its excess. Under four 16-PRB users the effective floor rose from 12,639 at PRB 0 to
about 1.4 million by PRB 44, the DMRS test failed from PRB 45 on, the fourth user was lost,
and runs of two PRBs that nobody sent were reported.

The format 2 search now reports each PRB that it finds to hold DMRS, and each second-symbol
PRB inside the next kept run, with its tag. The judge keeps the two newest, because the next
PRB's decision can arrive before a PRB is judged, and the floor leaves its value unchanged
for such a PRB's sample, in the same sample order (commit a22607e; Specification, Detector,
Noise floor). A first form that held every PRB of the format 2 symbols lost the users of
``nr_f2_eight`` and ``llr``, whose format 2 symbols are the only symbols those cases send,
and was dropped before layout. PRBs whose energy is neither noise nor an admitted user
(three or more users of one group, shared-channel data, format 2 users too weak for the DMRS
test) still lift the floor, by at most 1/64 of their excess each.

The hop vote's reference list
-----------------------------

The list of 16 reference detections was shared by both domains and filled in arrival order.
With NR format 0 in symbol 0 and format 1 from symbol 2, sixteen format 0 users filled it
before the format 1 start symbol, no format 1 detection found a partner, and the estimate
fell back to the energy profile, which exchanged two format 1 users at shifts 0 and 6. With
both domains on, each now lists its first 8; with one domain on it lists 16 as before. The
hop is common to a symbol, so the listed detections decide it for the unlisted ones (commit
af270be). A first form with 16 entries for each domain cost 3,204 synthesized cells and its
layout ended the ECO 0.45 ps short of setup, so it was replaced before sign-off.

What is not mended: two users of one PRB and group whose channel vectors are alike up to a
common factor, at shifts as far apart as the two tied hops, still tie in the vote. The first
hop wins, the users are exchanged in some symbols, and reports with cover codes that nobody
sent follow. No per-symbol evidence tells such users apart; only each user's phase
progression over the slot, which its cover code fixes, does, and the unit does not keep it.
The bench case ``nr_f1_hop_alike`` stays in as a listed miss.

Bench cases
-----------

Four cases were added to ``tests/cases``, as third cases of the four shortest runs, so the
bench keeps twelve runs. Release 1.6's results are those of its model package and of its RTL
(commit 1140be7) with the cases of this release, each case run alone in the simulator:

.. list-table::
   :header-rows: 1

   * - case
     - release 1.6 model
     - release 1.6 RTL
   * - ``nr_f2_floor``: four one-symbol format 2 users of 16 PRBs fill a 64-PRB region
     - stops: PRB 32 reported on 13 PRBs, PRB 48 on 2
     - 5 errors; floor 1,428,245 against 13,311
   * - ``nr_f2_floor_power``: two-symbol users of 5, 5 and 2 PRBs of different power
     - stops: the user at PRB 13 is lost
     - 4 errors; floor 353,140 against 13,850
   * - ``nr_f1_hop_crowded``: a format 1 pair at shifts 0 and 6 behind 16 format 0 users
     - stops: 47 reports for 40 users, the pair of slot 5 exchanged
     - 16 errors: 11 unexpected and 4 missing reports
   * - ``nr_f1_hop_alike``: users at shifts 0 and 6 whose channels differ by one common
       phase, eight draws
     - 64 reports for 16 users
     - passes against its model (a listed miss in both releases)

With the mends, the model gives exactly the users sent in the first three, and all twelve
bench runs pass. Regenerating every case changed only the noise floor in status word 0x11 of
ten cases; no report changed. ``nr_f1_hop_alike`` still gives 64 reports for 16 users (slots
6 and 9 exchanged, 52 reports with cover codes that nobody sent). It is written with the
model's reports, so the RTL is still compared with the model on it, and ``make
unit-listed-misses`` fails should it ever give exactly the users sent.

Layout
------

All runs used ``FLOW_THREADS=8`` and are in ``runs/runs.csv``.

* **list16x2-1** (uncommitted, reference list of 16 entries per domain): 122,503 synthesized
  cells, 63.0% at global placement, first global route 529 gcell edges over capacity. The ECO
  went from -13.1 to -2.7 and -0.45 ps in its three rounds; two more rounds, tried by hand,
  stayed at -0.45. The list form was replaced by the shared one (above), not the flow.
* **list8-1** (af270be): 119,059 synthesized cells, one fewer than release 1.6, 61.2% at
  global placement, 494 and 419 gcell edges over capacity. Setup was -35.0 ps after the tree
  and -16.3 ps after the ECO, all of it on soft_mrc's products ``m1_real`` and ``m1_imag``,
  whose data paths had +8 ps with ideal clocks after placement. Their launch registers
  (``digits``) sit behind the unit's estimate gate, which the tree fed from a buffer that
  drove nothing else, one level deeper than its 48 registers need: they arrived 13 ps after
  the products' registers by late arrivals, and the derates on the two branches below their
  common buffer at 106 ps made the rest. The paths into the gate's own registers had
  +25.8 ps. A tree option that lets the builder spend skew on data paths changed nothing in
  a trial build, so it was not kept.
* **feed-1** (1131b1d): the ECO stage reconnects that gate's clock pin to the input of the
  buffer that fed it and removes the buffer, then routes both nets in its first round. The
  rounds ended at setup +3.8 ps and hold +7.1 ps; the next paths lie at +9.6 ps and above.
  The release clone's final DEF (``7127d409...`` by md5) is byte-equal to this build's.
* **eco6-1** (uncommitted, a copy of ``feed-1``'s build with up to six ECO rounds): rounds 4
  and 5 ended at +3.82 ps and then found nothing to route again, so more rounds do not close
  the products' paths.

Figures
-------

Release 1.6's figures are those of ``signoff-release-11``. The candidate's come from
``signoff-release-12``, and the clock figures, hold buffers and cell counts from ``make
clock-report``, ``make clock-breakdown`` and ``make checks`` on the build of ``feed-1``,
whose final DEF is byte-equal to the release clone's.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.6
     - release 1.7 candidate
   * - setup slack, func SS
     - +14.4 ps
     - +4.2 ps (goal +11.9 ps, missed)
   * - hold slack, FF and SS
     - +6.7, +20.1 ps
     - +6.7, +17.1 ps
   * - setup slack, shift SS
     - +4,136 ps
     - +4,069 ps
   * - ``clk`` skew, SS, TT and FF
     - 46.3, 37.4, 34.9 ps
     - 45.7, 37.7, 33.3 ps
   * - port registers from the mean arrival, func SS
     - 16.2 ps
     - 12.2 ps (13.0 at TT, 13.8 at FF)
   * - clock-pin slew, TT
     - 39.2 ps
     - 40.1 ps
   * - hold buffers
     - 3,687
     - 4,171
   * - synthesized and placed cells
     - 119,060 and 132,713
     - 119,040 and 134,119
   * - SLVT share
     - 16.6%
     - 18.8% (25,271 cells)
   * - gcell edges over capacity, first global route and after repair
     - 567 and 529
     - 494 and 419
   * - workload power at SS
     - 102.21 mW
     - 102.44 mW
   * - static drop at SS, worse rail
     - 2.07%
     - 2.39% (15.1 mV)
   * - coverage, lines and branches
     - 98.7%, 97.1%
     - 98.8%, 97.4%
   * - mutants, all and control draws
     - 27 of 30, 19 of 20
     - 27 of 30, 19 of 20, the same survivors (5, 15, 27 and control 91)

The first global route is now under its aim of 540 edges and the port registers under their
aim of 14.6 ps. The skew of ``clk`` still misses its aims of 34.1 ps at SS and 30 ps at FF.

DRC
---

The release run's default draw (90 windows) and further draws with seeds 1 to 8 on the build
of ``feed-1`` found no violation. Together they checked 335 of the 450 windows (74.4%),
counted by ``scripts/drc_windows.py``, against the aim of 405.

Not done or not checked
-----------------------

* Setup: +4.2 ps against the goal of +11.9 ps, so the sign-off failed. The worst paths are
  still soft_mrc's products, then polar path writes, the detector's noise threshold and
  correlator accumulators at about +10 ps. Closing needs the products' clock branch or the
  tree, not the estimate gate, whose own input paths now have about 5 ps.
* The record was not renewed from this layout (``signoff run --only ... --record``).
* The own checks of ``make signoff`` did not run on this layout.
* Hop estimate: the listed miss ``nr_f1_hop_alike`` stands (above).
* The picture of this layout is ``runs/feed_1.png``; the README's pictures stay those of
  release 1.6.
