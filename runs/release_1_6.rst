Release 1.6
===========

Release 1.6 is release 1.5 with the hop estimate mended: format 1 users of equal or nearly
equal energy whose first shifts lie 6, 4 or 3 apart were exchanged, or gave reports of users
that nobody sent. The outline, the macro and pin placement, the supply grid, the clock tree
plan and the margins of the constraints are those of release 1.5. It is a new layout from
synthesis, not an ECO: the mend adds a unit to the netlist, and no ECO script or patch was
written, so none stays behind.

* ``signoff-release-11``, commit e481e9c, ``make signoff SIGNOFF_FLAGS=--release
  FLOW_THREADS=8`` in a fresh clone with an empty build folder. The sign-off command ended
  2 h 59 min after the start, and the own checks that ``make signoff`` runs after a passing
  sign-off ended 3 h 17 min after the start::

    PASS  gatesim      24 of 24 items passed, 8651 s
    PASS  drc          3 of 3 items passed, 8698 s
    PASS  mutants      2 of 2 items passed, 9228 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS eridanus: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS: scan shift through every chain
    PASS: four-state check, 4 runs
    PASS: four-state check, 4 runs
    layout: ... Verdict: EQUIVALENT (exit 0) ...
    words: ... Verdict: EQUIVALENT (exit 0) ...
    rtl: ... Verdict: EQUIVALENT (exit 0) ...

  Release 1.6 is signed off by this run. Its final DEF (``acde291d...`` by md5) is byte-equal
  to that of the working build ``vote-1``, so the figures of that build below are the
  release's.

The fault
---------

The estimate took each symbol's hop as the first k with the largest circular correlation of
the symbol's 12-bin log-energy profile against the start symbol's. A profile that a rotation
by 6 (or 4, or 3) leaves unchanged within the weight's step scores k and k + 6 alike, and the
energy noise then decides. Two users at shifts 0 and 6 of one PRB and group came from users of
near-equal energy; the same symmetry came from users on two PRBs whose shifts lie 6 apart. In
every symbol where the wrong k won, each user's detection was referred to the other's shift.
With all symbols exchanged the two users swapped cover codes and bits; with part of them
exchanged, cover-code combining over the rest let cover codes that nobody sent pass as valid
reports.

The mend
--------

Each detection of a non-reference symbol pairs with the reference symbol's detections of its
own PRB and group (in the second LTE slot, of the mirrored PRB in any group), at most two
since the detector reports at most two detections of a PRB, and votes for the hop that refers
it to each partner's shift. A vote is the sum of the lesser amplitude level of each antenna
(1/32 octave) and the agreement of the two detections' inter-antenna phases (1/32 turn),
taken from the 8-bit values that the detection's class keeps. The cover code, the data and
the hop turn both antennas alike, so a user's signature is the same in every symbol, and the
true hop gains each user's own pairs whatever the energies. The first 16 reference detections
of a slot are listed. A symbol none of whose detections has a partner keeps the profile's
estimate, which the vote leaves in place. The new unit ``cand_vote`` has four pipeline
stages beside the profile engine, and its frozen scores are compared in step with the
profile's (commit 3c82958; Specification, Candidates and reports, Cyclic-shift hop estimate).

The candidates and reports unit grew from 12,873 to 18,535 synthesized cells (its budget is
11,598), the block from 114,827 to 119,060. A first form that weighed all 16 listed
detections in parallel from the 24-bit correlations came to 24,752 cells for the unit and
missed timing by 503 ps in synthesis on its phase path; it was not laid out.

What does not change: users of one PRB and group whose channel vectors are alike up to a
common factor (equal amplitude on both antennas and inter-antenna phases within about one
11.25-degree step) still tie in the vote, and the first hop wins. Finding the hop from the
cell's hopping identity was not built.

Bench cases
-----------

Four cases were added to ``tests/cases`` and run as later cases of existing runs, so the bench
keeps twelve runs (the bench now takes a third case with ``+then2=``). Each fails on the RTL of
release 1.5 (commit 15f8efe with the bench and cases of this release, run by hand in the
simulator) and passes on this one:

.. list-table::
   :header-rows: 1

   * - run
     - new case
     - release 1.5
   * - ``nr_f01``, ``nr_f1_hop``, ``nr_f1_hop_equal``
     - the case of the fault (users 0.2 dB apart at shifts 0 and 6 under a hop of 8), random
       channels, users that differ only in phase, shifts 0/4/8 and 0/3/6/9; 19 users
     - 34 errors: 11 of 19 matched, 25 unexpected and 8 missing reports
   * - ``ring_resets``, ``nr_f1_hop_apart``
     - users sharing shifts 10 and 4 on PRBs 2 and 7 under the given hops, then 4 and 3
       apart; 11 users
     - 23 errors: 7 of 11 matched, 18 unexpected and 4 missing reports
   * - ``lte``, ``nr_f2_high``, ``lte_hop_equal``
     - LTE format 1b and format 2 pairs 6 apart, both LTE domains; 20 users
     - 53 errors: 0 of 20 matched, 32 unexpected and 20 missing reports
   * - ``table_full``, ``nr_f2_shift14``, ``nr_f0_hop_equal``
     - NR format 0 pairs 6 apart; 16 users
     - 16 errors: 8 of 16 matched, 8 unexpected and 8 missing reports

The earlier cases of these runs pass on both RTLs, and the model reproduces the 22 earlier
cases bit for bit. ``make_cases.py`` stops unless the model reports exactly the users sent; the
model of release 1.5 could not write any of the four.

Model sweep (``scripts/hop_sweep.py``, two users at shifts 0 and 6 of one PRB, random hops,
covers and bits, seeds 1000 to 1014, 2000 to 2014 and 3000 to 3014):

* channels of magnitude 0.8 to 1.2 and random phase, amplitudes 3,600 and 3,400: 45 of 45
  exact;
* magnitude 1 on both antennas, both at 3,600, so only the inter-antenna phase differs: 43 of
  45 exact (seeds 2004 and 2012 fail, the limit above).

Runs that decided something
---------------------------

All runs used ``FLOW_THREADS=8`` in their own build folder and are in ``runs/runs.csv``.

* **vote-1** (3c82958): the working build, synthesis to the final views and ``make checks``:
  setup +13.6 ps and hold +7.1 ps at the end of the ECO, 132,713 placed cells, 16.6% SLVT,
  first global route 567 gcell edges over capacity and 529 after repair. The three
  equivalence proofs (EQUIVALENT, exit 0), the four-state check on both netlists and scan
  shift passed in that build. ``signoff run --only size,placement,routing,power,slack,
  constrained,exceptions,sdc --record`` passed all eight and renewed the record (e481e9c):
  setup +14.4 ps and hold +6.7 ps, 102.21 mW at SS. ``signoff run --only bench,coverage``
  passed, lines 98.7% and branches 97.1%.

Before and after
----------------

Release 1.5's figures are those of ``signoff-release-10`` and its build. Release 1.6's come
from ``signoff-release-11``, and the clock figures, hold buffers and cell counts from ``make
clock-report``, ``make clock-breakdown`` and ``make checks`` on the build of ``vote-1``, whose
final DEF is byte-equal to the release build's.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.5
     - release 1.6
   * - setup slack, func SS
     - +14.2 ps
     - +14.4 ps
   * - hold slack, FF and SS
     - +7.0, +18.0 ps
     - +6.7, +20.1 ps
   * - setup slack, shift SS
     - +4,107 ps
     - +4,136 ps
   * - ``clk`` insertion mean and skew, SS
     - 284.0, 54.2 ps
     - 298.6, 46.3 ps
   * - ``clk`` skew, TT and FF
     - 48.1, 47.2 ps
     - 37.4, 34.9 ps
   * - port registers from the mean arrival, func SS
     - 17.0 ps
     - 16.2 ps
   * - clock-pin slew, TT
     - 54.5 ps
     - 39.2 ps
   * - hold buffers
     - 4,712
     - 3,687
   * - synthesized and placed cells
     - 114,827 and 127,998
     - 119,060 and 132,713
   * - cell area, utilization after the ECO
     - 20,277 um2
     - 21,148 um2, 73.7%
   * - gcell edges over capacity
     - 476 and 419
     - 567 and 529
   * - workload power at SS
     - 101.45 mW
     - 102.21 mW
   * - static drop at SS, VDD and VSS
     - 12.0 and 13.0 mV
     - 12.8 and 13.1 mV (2.04% and 2.07%), against 18.9 mV
   * - coverage, lines and branches
     - 98.6%, 97.1%
     - 98.7%, 97.1%
   * - mutants, all and control draws
     - 26 of 30, 19 of 20
     - 27 of 30, 19 of 20

The skew and the port registers moved the right way but still miss their aims (34.1 ps at SS,
30 ps at FF, 14.6 ps), and the first global route is 27 edges over its aim of 540. The flow
and its settings are those of release 1.5; the tree came out different with the new netlist,
and no run went into it.

Not done or not checked
-----------------------

* Hop estimate: users of one PRB and group whose channel vectors are alike up to a common
  factor still tie in the vote (2 of 45 seeds of the phase-only sweep). The hopping-identity
  search was not built. The vote lists only the first 16 reference detections of a slot.
* Size: 132,713 placed cells against the aim of 129,000; the candidates and reports unit is
  6,937 synthesized cells over its budget.
* DRC: the default draw of the release run and six further draws on the same layout (seeds 1
  to 6, ``signoff run --only drc --seed N`` on the build of ``vote-1``) found no violation;
  together they checked 310 of the 450 windows (``scripts/drc_windows.py``), short of the
  90% aimed at. Draws with seeds 7 and 8 were started and stopped unfinished at the end of the session.
* Mutants: the survivors of the release draw are 5 (bit 2 of ``final_slot`` inverted in
  ``final_slot < 4'd8``, ``polar_control``), 15 (bit 17 of the sent-report count's carry test
  stuck at 0, shows only after 2^17 reports), 27 (bit 7 of the candidate table's request index
  inverted, ``cand_update``) and control 91 (as in release 1.5). None was answered with a
  better test or a proof in this release; 5 and 27 look equal by reading (``final_slot``
  below 8, and a change of every index alike that moves only the order of table reports).
* The model and RTL still judge the format 0 valid bit at different times for a write of word
  7 while reports wait (untested), and H3, H6 and H7 of the clock tree review stand as in
  release 1.5.
* CI was not timed on this release before it landed.
