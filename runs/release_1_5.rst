Release 1.5
===========

Release 1.5 is release 1.4 with seven faults of the RTL mended, the static drop judged at SS
and the scan enable timed in mode shift. The outline, the macro and pin placement, the supply
grid, the clock tree plan and the margins of the constraints are those of release 1.4. It is a
new layout from synthesis, not an ECO: every fault changes the netlist, and no ECO script or
patch was written, so none stays behind.

* ``signoff-release-10``, commit 15f8efe, ``make signoff SIGNOFF_FLAGS=--release
  FLOW_THREADS=8`` in a fresh clone with an empty build folder. The sign-off command ended
  after 2 h 29 min, and the own checks that ``make signoff`` runs after a passing sign-off
  ended 2 h 43 min after the start::

    PASS  crossings    8 of 8 items passed, 474 s
    PASS  mutants      2 of 2 items passed, 7202 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS eridanus: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS: scan shift through every chain
    PASS: four-state check, 4 runs
    PASS: four-state check, 4 runs
    layout: ... Verdict: EQUIVALENT (exit 0) ...
    words: ... Verdict: EQUIVALENT (exit 0) ...
    rtl: ... Verdict: EQUIVALENT (exit 0) ...

  Release 1.5 is signed off by this run. Its DEF (``9586c0925a977770...``) is byte-equal to
  that of ``signoff-release-9`` and of the working run ``fix-3``, so every figure below is
  the same in all three; the GDS differs only in the time stamps of its records (same size,
  1,638 bytes differ). The mutant survivors are those of ``signoff-release-9``: 4, 14, 26
  and 29 of the full draw and 91 of the control draw.
* ``signoff-release-9``, commit 48a9b29, the same command, 2 h 18 min, largest process 11.1 GB::

    FAIL  crossings    6 of 7 items passed, 422 s
            fail unlisted/shift: 2 crossings with no [[crossing]] entry: ring_rst_n (asynchronous) to u_ring_reset.stage1 (ring_clk), rst_n (asynchronous) to u_core_reset.stage1 (clk).
    FAIL  record       17 of 18 items passed, 0 s
            fail max_delays_ns: 15.678, recorded as 5.6782 (within 0.114)
    SIGNOFF FAIL eridanus (not signed off): 27 passed; failed: crossings, record; not applicable: frozen, antenna, rebuilt, levels, faults

  Both failures were in the sign-off configuration and record:

  * crossings: mode shift now leaves ``scan_en`` free, so the reset pins reach their
    synchronizers' first stages in that mode too, and the reset entry named mode func only.
    Commit bb65c6a adds an entry for mode shift. ``signoff run --only crossings`` on the
    same layout then passed (8 of 8), as did the whole run ``signoff-release-10``.
  * record: ``runs/signoff.csv`` had been renewed on ``fix-2``, before the shift constraints
    took their final form, so it held ``max_delays_ns`` = 5.6782 where the one-period bound
    on ``scan_en``'s crossings gives 15.678. Commit 9ad9e87 renews it from ``fix-3``.

  The own checks, run by hand in that build after the sign-off command, all passed.

Faults mended
-------------

Each fault has a bench case that fails on the RTL of release 1.4 and passes on this one (runs
of ``tb/eridanus_tb.sv``, listed in Verification). The sign-off command takes at most twelve
bench runs, so each case runs as the second case of an existing run (``+then=``).

.. list-table::
   :header-rows: 1

   * - fault
     - cause and mend
     - commit
     - bench case, result on release 1.4
   * - RM decoder: a first-stage sum of +512 read as -512
     - every stage of the transform (``spread1``, ``layer``, ``spread2``, ``total``) was one
       bit short at its positive end; each is one bit wider
     - e6a7df0
     - ``rm_saturated`` after ``nr_f2_rm``: 32 errors (16 unexpected, 16 missing reports;
       payload 0x4f of A = 7 came back as 0x4b with metric 803 against 1409)
   * - NR format 2 estimate shift 15 turned negative estimates positive
     - ``soft_mrc`` took the window with a logical shift, and its bound overflowed at 15; an
       arithmetic shift and a 23-bit bound
     - e6a7df0
     - ``nr_f2_shift15`` after ``nr_f2_polar``: 16 errors (8 and 8); the control case
       ``nr_f2_shift14`` after ``table_full`` passes on both
   * - with detection off, open format 2 first symbols held every soft-bit slot
     - ``soft_slots`` gave up a first symbol only on a pass beat of a later symbol or slot;
       a staged first symbol is now also given up while detection is off and when it is
       symbol 13, counted in word 0x18 [31:16]
     - 0eabb70
     - ``llr_detection_off`` after ``backpressure``: ``s_llr_tready`` stalled
   * - LLR time-out of a waiting header counted late
     - ``llr_ingress`` pulsed the time-out only in DISCARD or when the engine took the abort
       beat; the pulse now comes once, at expiry, in every state
     - 0eabb70
     - ``llr_waiting`` after ``llr``: 4 errors (count and bit 11 for an RM header waiting for
       the RM decoder and a polar header waiting for a slot)
   * - ``m_rpt`` completed a transfer at the first edge in reset
     - ``m_rpt_tvalid`` was a bare register; it is ANDed with the synchronized core reset, as
       ``s_llr_tready`` is
     - 0eabb70
     - ``report_reset`` after ``overflow``: 15 errors, 6 of them the reset monitor's
   * - NR format 2 search lost the first PRBs of a high region
     - ``det_f2_search`` stepped the DMRS sequence only while a region PRB's search waited;
       it now steps toward the newest pass-0 PRB in any state
     - cc614b8
     - ``nr_f2_high`` after ``lte``: 2 errors (a report for PRB 254 alone, the one for PRBs
       253 and 254 missing)
   * - format 1 users at shifts 0 and 6 exchanged by the hop estimate
     - the profile weight ``e16[15:13] + 1`` gave users of similar power equal weights, so
       the profile was symmetric under a turn by 6; the weight is now the log energy in
       1/16-octave steps, with 12-bit bins and a 16-bit score, in the model as in the RTL
     - 4d0c465
     - ``nr_f1_hop`` after ``nr_f01``: 17 errors (12 unexpected, 4 missing reports, word
       0x14 12 against 4); the model made the same exchange, so the case generator now
       stops unless the model reports exactly the users sent

The other runs of the bench pass unchanged on both RTLs. ``make unit`` gained benches of the
RM decoder (682 codewords against the model; 19 of 60 group cases and 2 random ones failed on
release 1.4) and of ``soft_mrc`` (every pair of shifts; 161 pairs at shift 15 failed) and a
detector case ``high_region``.

Hop estimate weight
~~~~~~~~~~~~~~~~~~~

The weight was chosen in the model on the fault's case (users at shifts 0 and 6, amplitudes
3,600 and 3,400, noise 250, random channels, covers and bits, 50 seeds for each hop pattern),
replaying the same detections under each weight:

.. list-table::
   :header-rows: 1

   * - weight
     - hop 8 in every later symbol: failing runs
     - random hops: failing runs
   * - ``e16[15:13] + 1`` (release 1.4)
     - 50 of 50
     - 47 of 50
   * - 1/4 octave
     - 50 of 50
     - 38 of 50
   * - 1/8 octave
     - 6 of 50
     - 2 of 50
   * - 1/16 octave (release 1.5)
     - 1 of 50
     - 1 of 50
   * - 1/32 octave
     - 1 of 50
     - 0 of 50

Users at every third or fourth shift failed 20 of 20 seeds before and none after. Users of
equal energy (3,500 and 3,500) still fail 19 of 20 under every weight: the profile cannot tell
them apart, and the remaining failures at 0.5 dB come from symbols in which the two weights
come out equal. The mend therefore does not keep every user's symbols in its own entries in
every case; the specification (Candidates and reports, Cyclic-shift hop estimate) says so.
The LTE domains were checked only on the estimator, with synthetic detections (wrong hops at
0 and 6 with 3,600 and 3,400 fell from 50.7% to 4.2%).

Constraints and sign-off settings
---------------------------------

* The locked limits set ``[power] corner = "SS"``, so power and static drop are judged at SS,
  0.63 V, 100 C, against 18.9 mV a rail (3390d62). On the layout of release 1.4 the drop at SS
  read 12.2 mV on VDD and 12.5 mV on VSS (1.94% and 1.99%), and the workload's power 100.14 mW.
* Mode shift no longer holds ``scan_en`` at 1 (6d275ca), so its paths to every scan enable and
  clock-gate test enable are timed at the 10 ns shift clock. Mode func holds it at 0, with the
  reason beside the case analysis: it changes only while ``clk`` runs at the shift rate. On the
  layout of release 1.4 this read::

    fail setup/shift/SS: -0.91003 ns (at least 0), scan_en to u_register_ring.u_node.request_address[1]$_DFFE_PP_/SE; 113 of 78147 endpoints miss

  because ``scan_en`` had a delay against ``clk`` only, and its paths to the 113 ``ring_clk``
  flops fell under the half-period bound of the ring handshake's crossings. ``scan_en`` now
  has a delay against each clock, and its paths to the other clock's flops are bounded to one
  shift period (20d1750). A first form with false paths there failed the crossing check
  (``no bound on the paths to u_register_ring.u_acknowledge_sync.stage1$_DFF_P_/SE ...``).

Runs that decided something
---------------------------

All runs used ``FLOW_THREADS=8`` in their own build folder and are in ``runs/runs.csv``.

* **base-1**: release 1.4 built again (final DEF byte-equal to ``signoff-release-8``) and
  judged with the new limits and constraints by ``signoff run --only``: the shift-mode miss
  above, and the drop and power at SS.
* **fix-1** (cc614b8, six faults mended): setup +14.3 ps and hold +7.1 ps in the flow, but a
  different tree (mean insertion 354.5 ps at SS against 285.6, skew 43.5 ps), which shows how
  far the tree moves with a small netlist change.
* **fix-2** (4d0c465, all seven): setup +10.5 ps and hold +3.0 ps in the flow's final report,
  and in ``signoff run --only`` setup +10.7 ps and hold +1.5 ps at FF, from ``scan_in[11]``
  to the first flop of chain 11, under both goals. The ECO had repaired hold against port
  delays computed from the mean clock arrival before its clock-cell moves and routes, and the
  final report computed them on placement estimates. The same run renewed the record (power
  101.45 mW at SS, drop 12.97 mV, 2.06%, on VSS, 127,995 placed cells).
* **fix-3** (bbbd067): the ECO reads the constraints again after each extraction and the final
  report times on extracted wires. The same path reads +15.1 ps; the flow ends at +13.9 ps of
  setup and +7.1 ps of hold, and ``signoff run --only slack,clocks,electrical`` read setup
  +14.2 ps and hold +7.0 ps. This is the release layout.

Before and after
----------------

Release 1.4's figures are those of ``signoff-release-8``; clock figures come from ``make
clock-report`` on each release build, the hold buffers from ``make clock-breakdown`` (release
1.5: on the build of ``fix-3``), and the drop and power at SS of release 1.4 from ``base-1``.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.4
     - release 1.5
   * - setup slack, func SS
     - +14.2 ps
     - +14.2 ps
   * - hold slack, FF and SS
     - +6.8, +21.0 ps
     - +7.0, +18.0 ps
   * - setup slack, shift SS (``scan_en`` free in 1.5)
     - +4,288 ps
     - +4,107 ps
   * - ``clk`` insertion mean and skew, SS
     - 285.6, 40.2 ps
     - 284.0, 54.2 ps
   * - ``clk`` skew, TT and FF
     - 31.7, 30.0 ps
     - 48.1, 47.2 ps
   * - port registers from the mean arrival, func
     - 15.3 ps
     - 17.0 ps
   * - clock-pin slew, TT
     - 41.0 ps
     - 54.5 ps
   * - hold buffers
     - 4,101
     - 4,712
   * - synthesized and placed cells
     - 113,373 and 125,116
     - 114,827 and 127,998
   * - gcell edges over capacity
     - 473 and 421
     - 476 and 419
   * - workload power at SS (TT in 1.4's own run)
     - 100.14 mW (109.05 mW at TT)
     - 101.45 mW, of it 51.27 mW SRAMs and 4.96 mW leakage
   * - static drop at SS, VDD and VSS
     - 12.2 and 12.5 mV
     - 12.0 and 13.0 mV (1.91% and 2.06%), against 18.9 mV
   * - coverage, lines and branches
     - 98.6%, 97.0%
     - 98.6%, 97.1%
   * - mutants, all and control draws
     - 26 of 30, 19 of 20
     - 26 of 30, 19 of 20

The skew, the port registers and the clock-pin slew moved the wrong way, and the skew misses
both aims (34.1 ps at SS, 30 ps at FF). The flow and its settings are those of release 1.4
apart from the ECO's reading of the constraints; the tree came out different with the new
netlist, as ``fix-1`` had already shown, and no run went into it.


Not done or not checked
-----------------------

* Hop estimate: users whose energies are equal within a 1/16-octave step are still
  exchanged or summed into each other's entries; the mend does not cover them. Finding the
  hop from the cell's hopping identity was not built.
* The LTE domains of the hop estimate were checked on the estimator alone, not through the
  whole chain.
* Skew of ``clk`` and the port registers: missed, not worked on.
* DRC: the default draw of ``signoff-release-10`` and 15 further draws on the same layout
  (seeds 1, 100, 106, 16, 62, 11, 2, 140 and 3 to 8, each ``signoff run --only drc --seed N
  -j 3``, about 35 to 40 minutes each) passed without a violation. Together they checked 377
  of the 450 windows (83.8%), short of the 90% (405) aimed at. The last eight draws added 51
  windows, the last two only 5, so the draw does not appear to pick windows evenly and further
  draws were not run. The 73 windows not checked are listed by ``scripts/drc_windows.py`` on
  the 16 output folders; 58 of them lie east of x = 150 um.
* CI, ``.ci/run`` in a fresh clone with an empty build folder and an empty HOME, alone on this
  machine (15 cores): 2,801 s on 48dd55b, over the 30-minute aim (mutants about 12 minutes,
  the early sign-off about 9, the ECO about 9, the final stage and the proofs the rest).
  After this release's commit, CI runs the function checks beside the flow, lets the early
  sign-off run beside the tree, routing and ECO, and proves the ECO stage's netlist, which
  was byte-equal to the final one on this release's build; it then passed in 1,937 s with two
  jobs (5825984) and 1,653 s with three (00b3b00).
* The bench's item 1 case gives eight codewords for A = 7 and two for each A from 8 to 11.
  A mutant that keeps ``spread2`` one bit short survives it and the RM decoder unit bench:
  no mask and u of the code negate all 16 rows of a half (a search in the model's basis over
  all 32 masks and the 16 values of u's bits 1 to 4), so ``spread2`` never reaches +2,048 and
  the mutant changes no result. A mutant that keeps ``layer`` one bit short also survived
  both; ``layer`` does reach +1,024 for some masks of A = 11, and the unit bench now has
  eight such codewords, which kill it (after this release's commit; the unit bench is not
  part of the sign-off command's bench).
* The hold reserve's supply term (Design review, H3), the cross-branch scan links (H6) and
  ``m_rpt_tready`` on a gate enable (H7) stand as in release 1.4.
