Release 1.7
===========

Release 1.7 is release 1.6 with four RTL mends, one timing change of the detector's judge and
one new step of the ECO stage. The outline, the macro and pin placement, the supply grid, the
clock tree plan and the margins of the constraints are those of release 1.6. It is a new
layout from synthesis. The earlier attempt at this release, which had the first two mends
only, is recorded in [Release 1.7 candidate](release_1_7_candidate.rst).

.. list-table::
   :header-rows: 1

   * - commit
     - change
     - cases that fail before it
   * - a22607e
     - a PRB that the NR format 2 search finds to hold DMRS, or a second-symbol PRB inside a
       kept run, gives the noise floor no sample
     - ``nr_f2_floor``, ``nr_f2_floor_power``
   * - af270be
     - with both hop domains on, each keeps 8 of the vote's 16 reference places
     - ``nr_f1_hop_crowded``
   * - 1131b1d
     - the ECO stage feeds soft_mrc's estimate gate one tree buffer higher
     - (layout)
   * - e82078a
     - a noise sample above twice the floor lifts it by ``ceil(F / 1024)`` at most
     - ``nr_f1_data_floor``
   * - c766eb6
     - the judge forms its share-test bounds one stage earlier (same decisions)
     - (layout)
   * - 05558ff
     - a tied hop estimate waits for the cell's hopping identity; the event queue holds 48
     - ``nr_f1_hop_alike``, ``nr_f1_hop_identity``, ``lte_hop_equal``
   * - 2ae7f0d
     - the identity search's masks are one packed vector (same logic)
     - (sign-off's reading of the RTL)

* ``signoff-release-15``, commit 2ae7f0d, ``make signoff SIGNOFF_FLAGS=--release
  FLOW_THREADS=8`` in a fresh clone with an empty build folder. The sign-off command ended
  2 h 7 min after the start::

    PASS  slack        36 of 36 items passed, 1063 s
    PASS  rtl          7 of 7 items passed, 1580 s
    PASS  coverage     3 of 3 items passed, 2111 s
    PASS  routing      6 of 6 items passed, 4498 s
    PASS  gatesim      24 of 24 items passed, 6064 s
    PASS  drc          3 of 3 items passed, 6090 s
    PASS  mutants      2 of 2 items passed, 6698 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS eridanus: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

  The own checks that ``make signoff`` runs after it passed in the same run: scan shift
  through all 16 chains, the four-state check on the synthesized and on the routed netlist
  (four runs each), and the three equivalence proofs (layout, words, rtl), each exit 0; the
  run took 2 h 18 min in all. Its final DEF is byte-equal to that of the build ``ident-3``, from which the
  record was then renewed (``record-15``).

The noise floor under shared-channel data
-----------------------------------------

A region PRB with no admitted group gave its whole total as the floor's sample, and each lifted
the floor by 1/64 of its excess. In ``nr_f1_data_floor`` (two draws; 24 PRBs; a slot of noise,
then two slots with QPSK data on region PRBs 0 to 15, one channel per PRB, and a format 1
user on each of PRBs 16 to 23, the data at the users' amplitude of 3,600 in the first slot and
at 11,400 in the second), the model before e82078a lost every user of the second loaded slots
(16 reports for 32 users), and its RTL failed the case with 19 errors, the floor word reading
595,187 against 13,051.

A noise-only group total lies above twice the settled floor in about 0.8% of PRBs (a run of
the rule on 200,000 gamma-distributed totals of 24 complex samples), so a sample above twice
the floor is now taken as not noise and lifts the floor by ``ceil(F / 1024)``: a region loaded
with such PRBs for a whole slot of 24 PRBs raises it by 1.39 at most, and the floor still
follows a real rise of the noise at that rate. Regenerating all cases changed only the floor
word of 15 cases; no report changed. Both floor cases of the candidate still pass.

The hop estimate under the cell's hopping identity
--------------------------------------------------

Two users of one PRB and group whose channels differ by one common phase score hops k and
k + 6 alike: the second best hop scored 0.986 to 1.000 of the best in the bench's pairs. The
first k won, the users were exchanged in some symbols, and reports with cover codes that
nobody sent followed. ``nr_f1_hop_identity`` (the pair under the TS 38.211 hops of identity 959
in slot 1 and of identity 177 in slot 2) gave 20 reports for 4 users, and ``nr_f1_hop_alike``
(eight draws under identity 606) 68 for 16.

Each estimate now keeps its 12 scores and the hops within 1/16 of the best. A tied symbol
waits. Every voted estimate is evidence against the 1,024 NR hopping identities (504 LTE cell
identities), whose hops for the tag's slot must fall in its tied hops. Once the slot's votes
hold 20 bits, each waiting symbol takes the hop that every fitting identity predicts. With no
identity fitting, or at symbol 13 or a new slot, it takes its first best hop as before
(Specification, Candidates and reports, Cyclic-shift hop estimate).

Two trials set the rule. With a tie margin of 1/8 and no bound on the evidence, the model
broke ``nr_f1_hop_equal``, whose hops come from no identity: its users of nearly equal
channels tied, and an identity that fitted their first few symbols by chance decided the
rest. A margin of 1/16 and 20 bits of evidence (about one false fit in a thousand slots of
such hops) keep it passing. Profile estimates were then taken out of the evidence, because in
``nr_f1_hop_alike`` two alike users of group 3 looked like a pair of group 18 in symbols 6
and 10 of slot 2, found no partner, and left the profile a hop that no identity fits.

The new unit ``cand_identity`` synthesizes to 5,080 cells. The detections of waiting symbols
and those behind them wait in the event queue, which grew from 16 to 48 places, because
``lte_hop_equal`` waits up to 35 events. Synthesis grew from 120,190 to 130,251 cells. With
the mend, all three hop cases give exactly the users sent; the RTL before it fails their new
files with 25, 85 and 4 errors. There are no listed misses left.

Layout
------

All runs used ``FLOW_THREADS=8`` and are in ``runs/runs.csv``. This machine ran synthesis to
the ECO in about 8 minutes, against about 15 on the machine of the candidate.

* **base-1** (f83ca76): the candidate rebuilt from synthesis. Its ECO ended at +3.82 ps and
  +7.13 ps hold, as ``feed-1``.
* **eco-price-1** and **eco-routed-1** (uncommitted): on base-1's routed database, the
  repair's price of speed at 20 with high effort changed the first round's setup from +1.858
  to +1.854 ps, and the router's own repair of routed timing stopped on clock cells without
  an access point. Neither was kept.
* **floor-1** (e82078a): the ECO ended at +6.1 ps. The worst path, from ``energy2`` to
  ``score_pair`` in ``det_select``, held 565 ps of logic in 28 stages of SLVT cells: three
  sums of up to 36 bits and their signs, which no sizing shortens.
* **select-1** (c766eb6): the visit stage now registers ``T - (T >> a)``, ``T - (T >> b)``,
  ``e1 + e2`` and ``2T - e2``, and the admission stage only compares. Setup +12.3 ps after
  the tree and +14.0 ps after the ECO; sign-off's slack check read +14.1 ps (``record-13``).
* **signoff-release-13** (9ed418d, the floor's limit without the identity search): stopped by
  hand after the flow, once the identity search had closed timing, so it has no verdict.
* **ident-1** and **ident-2** (05558ff, 4bcc000): +5.9 ps after the tree; the ECO went from
  -18.5 to +4.5 and +14.4 ps, hold +7.1 ps. Both builds gave the same figures;
  ``record-14`` on ident-2 read +14.5 ps.
* **signoff-release-14** (9dd7b34, release bars, empty build folder): after 111 min 40 s,
  ``SIGNOFF FAIL eridanus (not signed off): 28 passed; failed: rtl``. The check's reading of
  the RTL left a ``$mem_v2`` cell that no Liberty maps: the identity search kept its masks in
  an unpacked array whose entries each sit behind a clock gate of their own, which read as a
  memory with fourteen write clocks. Slack, goals, record, DRC, LVS, gatesim, mutants and
  coverage passed on it.
* **ident-3** (2ae7f0d without its comment): the masks as one packed vector. Synthesis gives
  the same cells and nets, but the registers' names change (``mask[132]`` for
  ``mask[11][0]``), and the placement with them: +1.8 ps after the tree, 669 and 633 gcell
  edges, the ECO ending at +14.0 ps and hold +7.1 ps.

Figures
-------

Release 1.6's figures are those of ``signoff-release-11``. Release 1.7's come from
``signoff-release-15``, and the clock figures, hold buffers and cell counts from ``make
clock-report``, ``make clock-breakdown`` and ``make checks`` in the build ``ident-3``, whose
final DEF is byte-equal to the release clone's.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.6
     - release 1.7
   * - setup slack, func SS
     - +14.4 ps
     - +14.2 ps (goal +11.9 ps)
   * - hold slack, FF and SS
     - +6.7, +20.1 ps
     - +7.0, +19.6 ps
   * - setup slack, shift SS
     - +4,136 ps
     - +4,033 ps
   * - ``clk`` skew, SS, TT and FF
     - 46.3, 37.4, 34.9 ps
     - 48.3, 39.0, 37.8 ps
   * - port registers from the mean arrival, func SS
     - 16.2 ps
     - 17.5 ps (13.4 at TT, 13.5 at FF)
   * - clock-pin slew, TT
     - 39.2 ps
     - 46.5 ps
   * - hold buffers
     - 3,687
     - 4,635
   * - synthesized and placed cells
     - 119,060 and 132,713
     - 130,251 and 145,305
   * - SLVT share
     - 16.6%
     - 16.0% (23,243 cells)
   * - gcell edges over capacity, first global route and after repair
     - 567 and 529
     - 669 and 633
   * - workload power at SS
     - 102.21 mW
     - 101.05 mW
   * - static drop at SS, worse rail
     - 2.07%
     - 2.55% (16.1 mV, VSS)
   * - coverage, lines and branches
     - 98.7%, 97.1%
     - 98.6%, 97.3%
   * - mutants, all and control draws
     - 27 of 30, 19 of 20
     - 26 of 30, 19 of 20 (survivors 5, 16, 23, 26 and control 91)

The identity search, the tie stage and the event queue's 32 new places cost 10,061
synthesized cells, and
the first global route rose from 579 to 669 gcell edges over capacity; setup and hold still
keep their goals.

DRC
---

The release run's default draw (90 windows) and further draws with seeds 1 to 4 on the
build of ``ident-3`` found no violation. Together they checked 277 of the 450 windows
(61.6%), counted by ``scripts/drc_windows.py``, against the aim of 405. Draws with seeds 1 to
6 on the build of ``ident-2``, whose layout release 1.7 replaced, found none in 304 windows.

Not done or not checked
-----------------------

* The cases run at ``LANES`` = 24 only; 60 lanes were not simulated.
* A slot whose votes hold under 20 bits (format 1 of four symbols alone, format 0 alone)
  keeps the first best hop in tied symbols; no case has one. The identity is found again in
  every slot.
* The identity search's overload path (four items taken) and detection turned off and on
  while a symbol waits are not exercised by the bench; the model and the block differ in the
  second (Specification, Candidates and reports).
* An LTE subframe with more than four users a symbol whose symbols all tie can fill the
  event queue while they wait.
