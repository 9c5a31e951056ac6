Design review
=============

The plan was reviewed before design work by reviewers who had only the requirements and
the plan. Each of them worked concrete cases through it and reported faults that they
could show. A second review of the plan followed with six more cases. The table keeps each
failing case, its severity, the change that answered it, and the bench run or layout run
that covers it. Bench runs are named by their plusargs (``test=...``).

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 10 35 30 20

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - R1
     - serious
     - Two format 1 users share a PRB and group (shifts 0 and 6). Keeping only the peak, and
       indexing candidates by PRB and group alone, loses the weaker user. Direct mapping of
       256 entries also loses about a third of distinct users.
     - Every hypothesis of the PRB's group that passes the thresholds is a detection. The
       candidate key is hashed with linear probing, and only a full table drops a user.
     - ``test=nr_f01``
   * - R2
     - serious
     - At 48 lanes rows 2 and 3 compute nothing in pass 7 but still drain groups 26 and 27
       from pass 6. A row clock gate that also stopped the drain lost those groups.
     - The drain runs on its own counter after every computed pass; the row gate covers
       input and accumulator registers only.
     - ``test=nr_f01`` (users in groups 26 to 29)
   * - R3
     - serious
     - The first floorplan row summed to more than the die width, and the polar core had
       0.56 um for 16,000 cells.
     - Region widths re-derived from unit areas at 62% (:doc:`specification`, floorplan).
     - placement run: utilization by region, overflow, picture (``runs/``)
   * - R4
     - serious
     - A clock gate closed at power-up keeps a random result-valid through reset, and a
       bogus report leaves after reset.
     - Every clock gate is open while its domain's reset is asserted.
     - four-state check after reset; gate-level runs from random starts
   * - R5
     - serious
     - A reset of one side of the ring crossing made the outcome depend on the parity of
       earlier accesses, or made a phantom transfer.
     - Registers live in the core domain and the ring node is only transport. The plan's
       toggle handshake was replaced by a four-phase request and acknowledge handshake,
       because a toggle cannot take a reset value without making an edge; a falling request
       is never an access, so a reset of either side makes no transfer and keeps no history.
     - ``test=ring_resets``
   * - R6
     - serious
     - LTE format 2 carries one QPSK symbol per data symbol and has no DMRS REs 1, 4, 7, 10,
       so nothing reached the (20,A) decoder.
     - The candidate unit captures each symbol's correlation and the soft path makes the 20
       LLRs.
     - ``test=lte``
   * - R7
     - serious
     - Two adjacent format 2 users merged into one run; a two-symbol user was rate-recovered
       before its second symbol was seen.
     - Runs split at the configured resource size; E is known from the configuration and
       LLRs are combined at their mother-code positions on arrival.
     - ``test=nr_f2_rm``, ``test=nr_f2_polar``
   * - R8
     - moderate
     - A 16-bit ``tuser`` left 3 bits for the slot, so format 2 users in slots 8 and up used
       the wrong DMRS seed.
     - ``tuser`` widened to 24 bits with a 7-bit slot.
     - ``test=nr_f2_rm``, ``test=nr_f2_polar`` (slots 8 to 19)
   * - R9
     - moderate
     - A second update to a candidate index still in its read-modify-write read the old
       word.
     - Pipelined update with forwarding from the update in flight.
     - ``test=nr_f01`` (back-to-back detections of one user)
   * - R10
     - minor
     - A format 3 beat's LLRs land in eight words after interleaving, so a per-beat update
       costs 16 cycles.
     - Rate recovery per LLR with backpressure. The soft bits later went to one shared
       memory port (area), so polar reads alternate with the recovery engine instead of
       using another macro; the unit's specification states the order.
     - ``test=llr``
   * - R11
     - minor
     - Overflow was flagged one PRB too late, after the oldest needed PRB's first entry was
       already overwritten.
     - Overflow when the next write would reach the oldest needed PRB's first entry.
     - ``test=overflow``
   * - R12
     - minor
     - Output budgets assumed 50 ps clock-to-output; the scan flop at SS takes about 100 ps.
     - Budgets restated; last registers within 15 um of their pins.
     - placed timing at SS with port budgets (``runs/``)
   * - R13
     - minor
     - Ten polar stages at one word each need 130 words of a 128-word path memory.
     - The smallest stages share one word or sit in registers.
     - ``test=llr`` (N = 1024)
   * - R14
     - watch
     - A mesh fed at points 50 um apart computes to 15 to 25 mV of drop against 21 mV.
     - Feed points at most 40 um apart per rail, stated in the integration notes.
     - signoff ``ir`` with stated sources

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 10 35 30 20

   * - case
     - severity
     - failing case
     - outcome
     - covered by
   * - 1
     - serious
     - A user 20 dB above noise spreads its energy over the twelve shifts of every wrong
       group, so a noise-floor threshold alone admits detections from all 29 wrong groups
       and from shared-channel data, and the table fills.
     - Fixed. Each hypothesis must also hold a share of its own group's energy in the PRB,
       a pair test admits two equal users, only the best group of a PRB yields detections,
       and only inside the configured PUCCH region. About one data PRB in 400 still gives a
       false detection (model figure).
     - ``test=shared_data``; detector unit bench
   * - 2
     - serious
     - A format 3 codeword of 4,608 LLRs overflows a 1,024-LLR slot when LLRs are stored
       in arrival order before rate recovery.
     - Fixed. Each LLR is added at its mother-code position on arrival, with backpressure.
     - ``test=llr`` (E = 4,608)
   * - 3
     - serious
     - Two format 1 users that differ only in cover code cannot be told apart from the
       product of data and last DMRS, and a key holding cover code and length is unknown at
       the first symbol.
     - Fixed. One entry per cover-code hypothesis with DMRS and data despread separately
       on both antennas; start and length come from the configuration.
     - ``test=nr_f01``
   * - 4
     - moderate
     - LTE slot hopping moves a user to the mirrored PRB, so each half of a format 2
       codeword becomes its own candidate with 10 of 20 LLRs.
     - Fixed for LTE format 2 (second-slot detections join the first-slot candidate at the
       mirrored PRB, 14 symbols captured). Open for LTE format 1: it is decided from the
       first slot alone, which avoids the double report but leaves out the second slot.
     - ``test=lte``, ``test=backpressure``
   * - 5
     - moderate
     - Estimating the common cyclic-shift hop from the strongest detection exchanges two
       users of nearly equal power.
     - Fixed for format 1: the hop maximizes the circular correlation of the symbol's shift
       profile, summed over all PRBs, with the start symbol's. Open for format 0: the
       absolute hop needs the hopping identity, so reports carry absolute shifts for the
       host.
     - ``test=nr_f01``; reports unit bench
   * - 6
     - moderate
     - Fixed 1,024-LLR slots cannot hold several two-symbol format 2 users open at once.
     - Partly fixed. Each open codeword keeps its own slot and write state, up to eight at
       once, and the detector keeps eight first-symbol runs to match, so eight two-symbol
       users in one slot are all reported. A ninth, or one that finds every slot taken by
       other codewords, is dropped and counted. Allocation by codeword length was not built
       and stays open, so a one-PRB user still takes a whole slot.
     - ``test=nr_f2_rm``, ``test=nr_f2_eight`` with ``nr_f2_nine`` chained after it (a ninth
       run dropped and counted); detector unit bench

Not adopted: keeping 48 lanes whatever the first synthesis gives. The requirements set the
sizing parameter from the measured size within its range, and every lane tests hypotheses.

Detector review
---------------

The detector section was changed for exact 32-bit energies of the 24-bit accumulators,
as the arithmetic requirement asks, and for a start symbol that calibrates the noise floor.
Before the RTL was changed to follow it, a reviewer who had no part in the change read the
requirements and the changed section only, and worked cases through it. The cases covered
the drain rate and the pipeline latency against the candidate table's updates, the widest
sums, and the floor's arithmetic. The figures of the failing cases are the reviewer's,
worked by hand or with short scripts outside the repository.

Every finding was answered in the section, and in the reference model where it changes a
result. The RTL was then written to the answered section, and the bench runs and the
detector unit bench named below pass on it.

.. list-table::
   :header-rows: 1
   :widths: 5 10 35 30 20

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - D1
     - serious
     - A one-PRB region with a user in every symbol. The start symbol's only sample is the
       user's whole energy, so the floor starts at the user's level. The user was detected
       in the next symbol in 10% of trials at 6 dB and 39% at 20 dB, against 58% and 100%
       with a floor at the noise level. The same holds when every region PRB of the start
       symbol carries a user.
     - The start symbol is judged by the share tests alone and sends no event, so a PRB
       with one or two admitted users gives its residual as the sample. The section states
       the condition (a region PRB whose sample is noise) and the outcome when it fails. A
       one-PRB region takes a second start symbol.
     - ``test=nr_f01`` (users in PRBs 0 and 1 of the start symbol); detector unit bench.
       The one-PRB region is specification only.
   * - D2
     - serious
     - The DMRS generator stepped eight bits per arriving PRB, so after a gap in the PRB
       numbers (PRB 11 after PRB 9) it gave m = 40 to 43 instead of 44 to 47. Whether the
       PRB of m = 4 PRB + k' is the carrier PRB or the common resource block was open.
     - Not adopted. Tags count PRBs from the symbol's first PRB without a gap, so the
       generator stands at bit 8 PRB for every PRB. The carrier's PRB 0 is taken as common
       resource block 0, and a carrier above point A is not served.
     - ``test=nr_f2_rm``, ``test=nr_f2_eight`` (users above PRB 0). No gap test, because
       the RE path cannot make a gap.
   * - D3
     - serious
     - A sample up to 63 units above the floor never lifted it, so the floor settled at
       0.18 of the mean noise total at 200 LSB^2 and 0.79 at 100,000 LSB^2. A start
       symbol whose region PRBs are all zero loaded F = 0, and every coherent PRB then passed the DMRS test.
     - The rise is rounded up, ``(x - F + 63) >> 6``. The floor loads only when
       0 < F < 2^32 - 1, else the next symbol is another start symbol. The model's settling
       ratios (0.79 to 0.91) are stated.
     - floor word (0x11) at the end of every bench run; detector unit bench. The zero
       start symbol is specification only.
   * - D4
     - moderate
     - With back-to-back passes PRB k makes its DMRS test near cycle 10 and PRB k - 1 is
       judged in cycles 17 to 25. When N and the loaded bit are taken was not named, and
       the first PRB after the start symbol could meet an unloaded floor and lose a format 2
       user at PRB 0.
     - Each region PRB takes F and the loaded bit at its first pass-0 beat (RE 0) for both
       its DMRS test and its noise threshold. The loaded bit is set at the next symbol's
       PRB 0 before that PRB takes the floor.
     - detector unit bench (``back_to_back``)
   * - D5
     - moderate
     - At 48 lanes 30 = 7 x 4 + 2, so the last pass fills two of four rows. ROWS, the group
       of each row and pass, the empty rows and the exact event latency ("about 17 cycles")
       were not given.
     - ROWS = LANES/12 (2 at 24 lanes, at most 5), row r carries group ROWS p + r, a row
       without a group gives an empty visit, and the last event leaves by t + 12 + ROWS.
     - ``test=nr_f01`` (groups 26 to 29); detector unit bench at 4 rows (partial last
       pass). The latency is specification only.
   * - D6
     - moderate
     - Events leave 15 to 17 cycles after a PRB's last result and PRBs are at least 72
       cycles apart, so the event drop path, its count and its error bit could never act.
       Whether the event bus has a ready was not stated.
     - The event bus has no ready and the drop path is removed. The drop count (status
       word 0x13 [31:24]) and its error bit read 0.
     - status word 0x13 read in full at the end of every bench run
   * - D7
     - moderate
     - A burst whose last symbol ends at PRB 272, or a symbol with its top PRBs missing, had
       no defined closing PRB. The symbol end, the start symbol and the run end depend on
       it.
     - The closing PRB is the one whose results carry ``symbol_last`` (``tlast``, or the
       last PRB written before an overflow), one per written symbol.
     - detector unit bench (every symbol end against the model)
   * - D8
     - moderate
     - Detection turned on inside a PRB or a group left a partial total and no group 0
       sample, and whether a partial symbol is the start symbol was open.
     - After turn-on the detector ignores every result and raw beat until the first pass-0
       beat of a PRB 0, and that PRB's symbol is the start symbol.
     - specification only (the unit bench's ``restart`` turns detection on between
       symbols)
   * - D9
     - moderate
     - Detection turned off while ``job_valid`` is high, or with a second event pending,
       drops a valid before its transfer and cuts a PRB's events short of its symbol end.
     - Not adopted. The section states that turn-off withdraws a queued job and cuts off a
       PRB's events. Nothing is half taken, because the RE delay and the soft path take a
       job only at acceptance and the candidates unit closes a slot cut short.
     - specification only
   * - D10
     - moderate
     - Five open cases of job accounting: a kept run whose first job was lost, a kept run
       whose last PRB never comes, a time-out and a full queue in one cycle, the ids of
       dropped jobs, and the symbol of a second-symbol job.
     - Stated from the RTL's behaviour. A run whose first job was lost stays kept. A run
       whose last PRB never comes is not issued or counted. A cycle gives one count and one
       pulse. Accepted means taken by the RE delay, so ids are consecutive. The job carries
       the second symbol. No tests were added, because the model has no job queue.
     - detector unit bench (second-symbol jobs, ten runs in ``run_list``). The queue cases
       are specification only.
   * - D11
     - moderate
     - ``CFG_CARRIER`` [8:0] = 273 as a count or an index, a first region PRB above the
       last, a region past the carrier, start symbols 14 and 15, and fields written while
       detection is on were all undecided.
     - The carrier field is a count, first above last gives an empty region, a region
       holds only the PRBs that arrive, symbols 14 and 15 never match, and fields change
       only while detection is off.
     - ``test=llr`` (carrier of 2 PRBs in a region to PRB 5). The rest is specification
       only.
   * - D12
     - moderate
     - On noise-free input F = 0 and N = 1. A lone user with E1 = 5000, E2 = 1 and the rest
       0 passes the pair test, so its leakage shift is sent as a second detection.
     - Not adopted. The claim is qualified, since on noise-free input only a floor minimum
       stops a leakage shift. A rule asking for a nonzero rest would reject two noise-free
       users.
     - specification only
   * - D13
     - moderate
     - Two users at equal energy (shifts 3 and 8), or shift 1 above shift 0 at the start of
       the pair. Neither E1 nor the order of two equal detections was stated.
     - E1 is the larger of shifts 0 and 1 (shift 0 on a tie), and events leave E1 first, so
       equal energies leave in shift order.
     - detector unit bench (event order). Exact ties are specification only.
   * - D14
     - moderate
     - The requirements give the detector cover-code combining, the format 0 and 1
       decisions and a 64-PRB format 2 window, which the section did not place.
     - Combining and the format 0 and 1 decisions are placed in the candidates and reports
       unit. The 64-PRB window is the RE delay's span from which jobs are served.
     - specification only
   * - D15
     - minor
     - The twelve shifts of a group form a DFT, so a group total is at most 302,086,944
       with a 12-bit drop, not 3,625,043,328. The "least truncation" rationale was wrong
       and a 9-bit drop would fit.
     - Rationale corrected. The 9-bit drop was not adopted, because the candidate table and
       the floor minimum already use the 12-bit unit.
     - detector unit bench (model check of the energy bounds)
   * - D16
     - minor
     - The floor settles at about 0.79 of the mean noise total, so the default factors
       give about 9.5 and 1.55 times, not 12 and 2 times.
     - Restated with the settling ratio in the noise floor part and in the DMRS search.
     - specification only
   * - D17
     - minor
     - The component bound rested on the rotator's directions, given only in another
       section, and a violation was caught by a simulation assertion alone.
     - The rotator's bound (65,536 for rotation 0, 56,768 for rotations 1 and 2) is derived
       in the section, and the 21-bit operand is a property of the correlator's arithmetic.
       The squarers take the full 24 bits and the model raises an error if the bound fails.
     - detector unit bench (full-scale PRBs within 786,432)
   * - D18
     - minor
     - The event count after 2^32 events and the job count after 65,536 jobs had no stated
       wrap or saturation.
     - Both counts wrap and the lost count stops at 255. The model masks them so.
     - specification only

Supply grid review
------------------

The power grid section was changed to put the supply on M8 and M9 only, with via stacks from
every rail and SRAM pin. Before the flow script was written, a reviewer who had no part in
the change read the requirements and the changed section only, and worked the cases below
through it with a short model of the rows, the macros, the SRAM pins and the deck's M8 rules.
The figures of the failing cases are the reviewer's. Each finding was answered in the section
or in the flow script, and the layout runs named below cover them (record `Power grid on M8
and M9 <../runs/grid_m8_m9.rst>`_).

.. list-table::
   :header-rows: 1
   :widths: 5 10 35 30 20

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - G1
     - serious
     - A rail that runs less than 0.74 um under a segment of its own net (west strip VDD,
       rails ending at 5.994 under a segment from 5.7) has no merged stack, and its landing
       in the middle of the strap lies 0.059 um from that segment's end.
     - Merged stacks may sit anywhere inside the overlap, and a segment end that faces a
       landing closer than 1 um is shortened to 1.2 um from it.
     - floorplan report of every run: 0 rails without a stack
   * - G2
     - serious
     - In the 3.23 um channel the free middle of both straps lies over the halo, so 137 VDD
       and 135 VSS rail pieces have no landing.
     - A landing may sit anywhere on the part of its strap over the rail, with its V8 cuts
       20 nm inside M9. Segments that block it are cut or shortened.
     - floorplan report: 0 rails without a stack
   * - G3
     - serious
     - SRAM pins are not on the rail grid, and 66 pins in 14 macros have a landing that
       straddles the edge of a segment of their own net, so neither rule applies.
     - Same as G1: the segment end that faces the landing is shortened, or the landing
       moves up to 0.2 um along the strap.
     - floorplan report: 0 SRAM pins without a stack
   * - G4
     - serious
     - The sign-off check draws each SRAM pin's current at the pin centre. A pin that is
       blocked at one of its two straps reaches the other through up to 6.8 um of 0.096 um
       M4, and the drop at the correlation buffer comes to about 22 mV on VSS.
     - Up to three landings on each strap a pin or rail crosses (at the centre and 0.6 um
       either side), where the M8 rules allow. Not fixed: a pin blocked at its nearer strap
       still reaches the farther one along M4.
     - sign-off IR of runs ``grid-2`` and ``grid-4``
   * - G5
     - serious
     - A rail that is blocked at its last strap before a halo hangs up to 15.7 um past its
       last stack, which adds about 11 mV at three times the average density.
     - Tried in ``grid-2``: such an end got a landing at its last strap by cutting the
       segment of the other net. Each cut removes the only segment of that net in its span,
       so the other net's drop rose by 4 mV, and the rule was taken out.
     - sign-off IR of runs ``grid-1``, ``grid-2`` and ``grid-4``
   * - G6
     - minor
     - V8 arrays of the top track would stick out of straps that end at 148.509.
     - The straps run over the whole core height and the segments stay inside the core.
     - sign-off DRC of run ``grid-1``
   * - G7
     - minor
     - Segments past the last strap of each net at the east edge were not defined.
     - Segments exist only between two straps of their net.
     - floorplan report: 0 M8 pieces without a V8
   * - G8
     - minor
     - Three stack columns per strap touch 36 M7 tracks in 8 um, against 12 in release 1.0.
     - Accepted. The global route's excess stays below that of release 1.0.
     - global route of every run
   * - G9
     - minor
     - The strap table of the 6.25 um channel had the nets swapped, and other wording slips.
     - Corrected.
     - specification only
