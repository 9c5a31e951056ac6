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
     - ``test=nr_f01``; ``nr_f1_hop``, chained after ``test=nr_f01`` (shifts 0 and 6
       under a hop of 8, and under random hops); ``nr_f1_hop_equal``, ``nr_f1_hop_apart``,
       ``lte_hop_equal`` and ``nr_f0_hop_equal`` (users of equal or nearly equal energy);
       ``nr_f1_hop_alike`` and ``nr_f1_hop_identity`` (users with alike channels)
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
     - ``test=shared_data``; ``nr_f1_data_floor`` (data on 16 region PRBs beside format 1
       users, no false report); detector unit bench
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
     - Fixed for NR formats 0 and 1 and both LTE domains: each detection votes for the hops
       that refer it to the start symbol's detections of its own PRB and group (the mirrored
       PRB in the second LTE slot), weighted by how alike the two detections' antenna
       amplitudes and inter-antenna phases are, so users are told apart by their channels
       and not by their energies. Users of one PRB and group whose channel vectors are alike
       up to a common factor (equal levels on both antennas and an inter-antenna phase within
       about 11 degrees) still tie in the vote. Since commit 05558ff such a tied symbol waits
       until the cell's hopping identity, searched from the slot's votes, decides its hop
       (:doc:`specification`, Candidates and reports, Cyclic-shift hop estimate, "Hopping
       identity"). Open: a slot whose votes hold under 20 bits (format 1 of four symbols
       alone, or format 0 alone) keeps the first best hop in its tied symbols. Open for format
       0: the absolute hop is still left to the host, so its reports carry absolute shifts.
     - ``test=nr_f01``; ``nr_f1_hop`` (shifts 0 and 6 at amplitudes 3,600 and 3,400);
       ``nr_f1_hop_equal``, ``nr_f1_hop_apart``, ``lte_hop_equal``, ``nr_f0_hop_equal``;
       ``nr_f1_hop_alike`` and ``nr_f1_hop_identity`` (alike channels under the cell's own
       hops); identity unit bench. No case has a slot under 20 bits with alike users.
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
       ratios (0.79 to 0.91) are stated. Later, a sample above twice the floor lifts it by
       ``ceil(F / 1024)`` at most (commit e82078a), because region PRBs of shared-channel data
       gave their whole totals and carried the floor above the users.
     - floor word (0x11) at the end of every bench run; ``nr_f1_data_floor`` (the floor under
       data 10 dB above the users); detector unit bench. The zero start symbol is
       specification only.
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

SRAM clock gate review
----------------------

The SRAM wrappers were changed to gate each macro's clock with its access enable through the
kit's ICG, with ``scan_en`` as the test enable, while the macro keeps ``ce_in`` on the same
enable. In the layout each gate takes the place of the buffer that its macro had, on the parent
net of the nearest leaf buffer, in the SLVT flavour. The 16 configuration words in
``config_regs`` each got a clock gate too, opened by their write or by reset. Before the layout
was built, a reviewer who had no part in the change read the requirements, the sections SRAM
clock gates and Scan of the floorplan, power, clocking and scan specification, the changed RTL
and clock-tree script, the simulation models of the gate and the macros, and the kit's Liberty
of the ICG, the tree buffers and both SRAMs, and the bench's checks of the configuration
words. The cases worked were a read after idle stretches
of one and eight cycles, back-to-back accesses, the first access after each reset, scan shift
and capture, hold at the fast corner, the ring clock, mutants of both gate enables and the
clock-gating setup check. Delays and slews are the Liberty's at 25 fF (the macro's clock pin
without wire), with the 5% derates and the uncertainties of the constraints. Two small
simulations were run outside the project. One drove a wrapper beside the previous wrapper, an
enable mutant and the kit's behavioural macro model. The other compared the new
``config_regs`` with its previous version over 15,143 cycles with 200 core resets, 200
withdrawn requests and 200 writes whose request rose in the first cycle after a reset. The
bench, the layout flow and sign-off were not run. The clock-tree script was changed after the
reviewed version to use ``ICGx8DC_ASAP7_75t_SL``, and G1 gives the figures of both cells.
The wrappers were changed after it too, to open the gate in reset, and rows G12 to G16
cover that change. A reviewer who had no part in it reviewed the reset term afterwards from
the requirements, the plan's reset rule and the changed wrappers, and worked the macro in core
reset, the first access after a reset, the timing of the reset into the gate at SS, two
mutants of the term and whether the rule needs it.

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
     - The reviewed change makes each SRAM gate ``ICGx1_ASAP7_75t_SL``. Into the 25 fF clock
       pin its delay is 59, 81 and 119 ps at FF, TT and SS, against 22, 28 and 37 ps for the
       ``BUFx8`` copy it replaces (20 to 32 ps for ``BUFx12``, 29 to 51 ps for ``BUFx4``),
       and its output slew is 123, 167 and 251 ps. The clock-pin slew at typical is then
       167 ps against the 60 ps of the Clocking section and of sign-off, and 251 ps at SS is
       over the macro view's limit of 227 ps. At FF the macro is clocked 30 to 39 ps after
       the flops, so each of the 1,398 macro input pins needs its data 99 ps after the
       launching edge instead of 60 ps (50 ps hold, 8 ps uncertainty and the derates), which
       is 38 ps more hold padding a pin. At SS the macro is clocked 68 to 87 ps late, and
       every path from ``rd_out`` loses as much.
     - Made in the clock-tree script after the reviewed version. ``ICGx8DC_ASAP7_75t_SL``
       takes 15.5, 19.9 and 27.3 ps with a slew of 18, 24 and 35 ps, so it clocks the macro
       5 to 14 ps before a buffer copy would at FF and 5 to 24 ps before at SS. Hold at the
       macro inputs then needs 53 ps instead of 60, and setup into them loses up to 24 ps.
       Its clock pin adds 6 to 7 fF to the parent net, against 0.5 to 1.5 fF for a buffer.
       The specification now names the 8x gate and gives the measured arrival of the
       macros' clocks.
     - runs ``gate-2`` and ``gate-4`` (``signoff run --only power,ir,timing``), and the
       release run (Power recovery)
   * - G2
     - minor
     - The section says that the read data does not change across idle cycles either way,
       because the macro updates ``rd_out`` only on a read. That is true of the project's
       models only. The kit's behavioural model of ``fakeram_256x64`` sets ``rd_out`` to
       unknown on an edge with ``ce_in`` low and loads it with the addressed word on a write,
       and the Liberty view says nothing about it. With the kit's model, the previous
       wrapper's read data went all unknown at the first idle edge, while the gated wrapper
       kept its last read value. The polar decoder's word registers follow ``rd_out`` in
       every cycle.
     - The section now says so. For release 1.4 the top testbench ran once with the kit's
       model of ``fakeram_256x64`` in place of the project's (``make bench-kit-models``;
       the kit's ``fakeram7_128x64`` is an empty black box, so the project's model stayed in
       for it). All 12 runs failed, none of them on read data held across an idle edge: the
       kit's model ORs each write into the stored word, so bits written as 0 read back
       unknown from the first write on, and that reached the correlator through the RE delay
       banks. No macro behaves so, and with the OR taken out of a diagnostic copy of the
       model (kept outside the project) all 12 runs passed with the kit's read port: unknown
       read data on an idle edge, and the old word on a write. Over the 12 runs every idle
       edge that reached a macro came in core reset. One dependency remains: the report scan
       reads an entry's words, clears word 0 at the same index, and keeps taking ``rd_out``
       of that macro in the following cycles, so it needs the old word after a write edge,
       which both models give and a write-through macro would not.
     - ``make bench-kit-models`` (fails on the kit model's OR); the 12 runs of the top
       testbench with the project's models pass
   * - G3
     - minor
     - With the project's models, the mutant that ties an SRAM gate's enable to 1 behaves
       exactly like the ungated wrapper, because ``ce_in`` still blocks the access. Its read
       data equalled the previous wrapper's in every cycle of cases G4 to G6. Tying the test
       enable to 1 does the same, since the gate model opens on either input. The design's
       ports then behave identically, so no bench that watches them can kill these mutants.
       Tying the test enable to 0 changes nothing that the bench (``scan_en`` low) or the
       scan shift simulation (no macro on a chain) can see.
     - Open. A better test, with the design as it is: the project's SRAM models report a
       clock edge that arrives with ``ce_in`` low (with a plusarg that turns this off for the
       scan shift simulation), and the scan shift simulation checks that every macro is
       clocked in shift. Whether sign-off's mutant run counts the model's report as a kill
       was not checked. Not made: the unit bench ``tests/unit/sram_gate`` counts the gated
       edges and fails on each of these mutants, but sign-off's mutant draw runs only the
       top-level bench, so such a mutant survives there. This stays an open weakness.
     - unit bench (``make unit-sram-gate``); sign-off mutant draw: none
   * - G4
     - none
     - A read in the first cycle after an idle stretch of one or of many cycles. The enable is
       a register that changes just after a rising edge, while the gate's latch is closed. The
       latch takes it in the low phase, so the next edge reaches the macro with ``ce_in``
       high. Reads after one and after eight idle cycles returned the written word, as through
       the previous wrapper. In the polar decoder a stopped ``clk_decoder`` rests low, the
       memory gate's latch follows ``memory_enable``, and the first edge after a restart makes
       the access that ``memory_enable`` holds, as the macro on ``clk_decoder`` did before.
     - none needed
     - ``test=workload`` (not run in this review)
   * - G5
     - none
     - Back-to-back accesses (read after read, write then read of the same address, read then
       write). The gate stays open and passes whole pulses. The read after the write returned
       the new word, and the read data stayed through the following write, as through the
       previous wrapper.
     - none needed
     - ``test=workload`` (not run in this review)
   * - G6
     - none
     - An access in the first cycle after each reset ends. The SRAM enables are cleared in
       core reset, so no edge reaches a macro then, and the first enable after the reset is
       set at the first edge with ``rst_n`` high and passes at the next one, as before. The
       word gates take ``~rst_n`` in the low phase before each reset edge, the last one
       included, so every word loads its default. A ring reset alone does not reach
       ``config_regs``, and a request withdrawn before its answer still writes its word, as
       before. The new ``config_regs`` differed from the previous one in no cycle, writes in
       the first cycle after a reset included.
     - none needed
     - ``test=ring_resets`` (not run in this review)
   * - G7
     - none
     - Scan shift and capture. ``scan_en`` high passes the clock through every SRAM and word
       gate, so the words shift, and the macros take the clock in shift with the shifting
       enable registers on ``ce_in``, as before. In capture the gates follow their enables,
       which come from scan flops. The macros are on no chain. The layout's constraints leave
       ``scan_en`` free, so the flow times the registers behind the gates, which OpenSTA
       would leave untimed with the test enable held at 1.
     - none needed
     - scan shift simulation (not run in this review)
   * - G8
     - none
     - The ring clock. The change touches no ``ring_clk`` register, synchronizer or crossing
       constraint. ``register_ring`` only passes ``scan_en`` on. The held request data still
       enter ``data_q`` at the start of a request, and the words take ``data_q`` on a gated
       branch of ``clk``, so no new crossing arises. Chain 15 is unchanged.
     - none needed
     - sign-off crossings (not run in this review)
   * - G9
     - none
     - Mutants of the word gates' enable. Without the ``~rst_n`` term a word keeps its value
       through a core reset. At power-up the simulation hides this, because the gate model's
       latch starts unknown and the word registers take its first change to unknown as a
       rising edge and load their defaults. The mutant first differed 47 cycles in, after the
       first reset that followed a write. Without ``answer_step`` the stale select of the last
       word written lets the next write's data into that word too (13,979 of 15,143 cycles
       differed). Tying the enable to 1 makes every word follow ``data_q``.
     - none needed. In the reset run the bench reads every configuration word against its
       default after a core reset, and again after loading the case.
     - ``test=ring_resets`` (not run in this review)
   * - G10
     - none
     - The clock-gating setup check at SS. The gate's clock pin lies on the parent net, one
       leaf buffer before the flops and one gate delay before the macro, and the enable must
       settle a setup time before its rising edge there. The gate's setup is 68 to 78 ps for
       ``ICGx8DC_ASAP7_75t_SL`` and 37 to 45 ps for ``ICGx1_ASAP7_75t_SL`` (enable slew 20 to
       80 ps, clock slew 20 to 40 ps), against 50 ps at ``ce_in``. The gate's check binds
       wherever gate delay and gate setup together exceed 50 ps, by 54 ps with the 8x cell
       and by 111 ps with the 1x cell, so the section is right. With the 8x cell and a
       ``BUFx8`` leaf, the enable must arrive 114 ps before the flops' edge, 64 ps earlier
       than the macro's own check asked before the change. The gate's hold at FF (minus 9 to
       27 ps) is met because the enable is launched one leaf buffer after the gate's edge.
     - none needed
     - sign-off setup at SS in both modes (not run in this review)
   * - G11
     - none
     - Glitches on the gate enable. ``bank_enable`` (RE delay), ``macro_enable`` (soft bits),
       ``port_enable0`` and ``port_enable1`` (report candidates) and ``memory_enable`` (polar
       decoder, on ``clk_decoder``) are registers on the gate's own clock, cleared in reset
       and wired straight to the wrappers. The word enables in ``config_regs`` are a gate of
       three registers and ``~rst_n``. Their glitches fall in the low phase, when the latch is
       open but the gate's output is held low, so none reaches the words while the setup
       check holds.
     - none needed
     - RTL and specification only
   * - G12
     - minor
     - The macro in core reset. The gate now passes every reset edge to the macro with
       ``ce_in`` low (six of six edges in a simulated reset, none with the term dropped). The
       project's models ignore these edges, so ``rd_out`` and the array keep their values. The
       kit's behavioural model of ``fakeram_256x64`` sets ``rd_out`` to unknown at the first
       reset edge, and it stays unknown until the first read after the reset, where the gate
       closed in reset kept the last word read. The kit has no behavioural model of
       ``fakeram7_128x64``, only an empty module. Registers do take ``rd_out`` in reset and
       just after it: the polar decoder's word registers on every edge of its clock, the
       soft-bit read registers in every cycle, and the RE delay and candidate read registers
       through gates that reset opens. The report scan's clear after reset writes bits 63 to 1
       of the candidate read register back into every word 0 with its valid bit at 0. This is
       the state in which the project's models leave ``rd_out`` at power-up, where the
       four-state reset check starts, so the kit's model adds no unknown that the check does
       not meet already. What is wrong is the text. The section SRAM clock gates of the
       floorplan, power, clocking and scan specification says that the read data stays
       unchanged across idle cycles because no edge reaches the macro, which does not hold in
       core reset.
     - The section now says that core reset passes every edge to the macro with ``ce_in``
       low, which leaves the read data unchanged in the project's models and unknown in the
       kit's model until the first read after the reset.
     - four-state reset check of the release run
   * - G13
     - none
     - The first access in the first cycle after a reset ends. ``rst_n`` rises just after the
       last reset edge R, at which every parent clears its enable, so the gate's enable falls
       in the low phase after R and edge R+1 is blocked with ``ce_in`` low. An access asked for
       in the first cycle sets the enable at R+1 and reaches the macro at R+2 with ``ce_in``
       high, as it did without the term. A write issued in the last cycle before a reset has
       its enable high at the first reset edge and lands there, with or without the term, as
       through the ungated wrapper. In a four-state simulation with each macro model, the read
       at R+2 returned the word written before the reset (from unknown with the kit's model), a
       write and read of another address in the next cycles were right, and the write at the
       first reset edge was read back after the reset. The unit bench, whose enable is already
       high at R+1, ran 278 and 291 accesses in the first cycle after 500 and 524 resets
       without a failure.
     - none needed
     - ``tests/unit/sram_gate`` (seeds 1 and 2, 1,000,000 cycles each, run in this review),
       ``test=ring_resets`` (not run in this review)
   * - G14
     - none
     - ``rst_n`` into the gate's enable at SS. It leaves the second flop of ``reset_sync``,
       crosses the wide reset tree and an OR2 at each wrapper, and must settle a gate setup
       before the gate's clock edge, which comes one leaf buffer before the flops'. A timing
       report at SS with the functional constraints, on the routed netlist and extracted wires
       of a layout of the changed RTL that is not in the table of runs (build folder
       ``gate4``), gave +147.4 to +343.4 ps on the 19 SRAM gates. The worst is
       ``u_polar.u_path6``. The flop is clocked at 321.6 ps and takes 52.6 ps to its output,
       and the path takes 252.0 ps through seven repeaters and 76.8 ps through the OR2, so the
       enable arrives at 703.1 ps against 850.5 ps required (gate clock 260.6 ps, 20 ps
       uncertainty, 6.8 ps pessimism removed and 75.2 ps setup). Over all of the reset's
       endpoints the worst is +73.1 ps (a flop in the Reed-Muller decoder), and a 1x gate there
       has +77.9 ps, so the SRAM gates do not bind. Each OR2 drives only its gate, so the
       enable's slew (51.5 ps at the worst gate) keeps the setup within the 68 to 78 ps of G10
       however wide the reset tree grows. The hold margin at SS is at least +152.2 ps.
     - none needed
     - sign-off setup at SS in both modes and hold at FF (not run in this review)
   * - G15
     - none
     - Mutants of the term: ``enable`` alone, and ``enable | rst_n``. The gate's enable differs
       from ``enable`` only where ``enable`` is low, so every edge that either mutant adds or
       removes comes with ``ce_in`` low. The project's models then change neither ``rd_out``
       nor the array, no port of the design changes, and ``tb/eridanus_tb.sv``, the only bench
       of the sign-off mutation draw, cannot kill them. The sign-off command's description says
       that it sets aside a mutant whose only change is at a RAM's pins while it is idle.
       Whether it would set these two aside was not checked. The unit bench kills both by its
       count of gated edges, with no failure of its read-data checks. The mutant without the
       term failed at the first reset (edges 2,709 and 2,893 for seeds 1 and 2), the inverted
       one at the first idle edge after the fill (edges 258 and 267). With the kit's model the
       first mutant keeps ``rd_out`` through reset and the second turns it unknown in every
       idle cycle, but the benches use the project's models.
     - none needed. ``make unit`` runs the unit bench, and CI runs it first.
     - ``tests/unit/sram_gate`` (both mutants, run in this review)
   * - G16
     - none
     - Whether the plan's rule needs the term. The rule opens every clock gate in its domain's
       reset so that registers behind a closed gate still reset. Behind an SRAM gate stands
       only the macro's clock pin, with no reset and no register that resets, and in reset
       ``ce_in`` is low, so the open gate makes no access (G12) and dropping it changes no data
       (G15). The term is required by the rule's wording, not by its reason. It costs the
       macros' clock energy during reset and the timing of G14, and it makes the unit bench's
       edge count the test of the term.
     - none needed. The term stays, as the specification states. Leaving it out would need an
       exception for gates with nothing to reset behind them, written into the plan's rule and
       the specification first.
     - ``tests/unit/sram_gate`` (G15)

Clock tree and hold repair review
---------------------------------

Release 1.4 rebuilds the clock tree of ``clk`` with every clock gate placed first: the 19 SRAM
gates become ``ICGx8DC_ASAP7_75t_SL`` at their macros' clock pins and stay on the clock net
while the tree is built, and the 128 RTL gates become ``ICGx2_ASAP7_75t_SL`` at the centre of
their flops. Hold is no longer repaired at the tree stage. Global routing repairs it to 10 ps
and the ECO to a reserve of 6 ps kept for flat timing at the chip's top, both only on the ends
that miss, 1 ps past the margin. A reviewer who had no part in the change worked the cases below on commit 71d091a against
release 1.3 (commit 9995e5f). The review read the requirements, the block plan and its
design review, the sections Clocking, Hold, SRAM clock gates and Scan of the floorplan, power,
clocking and scan specification with their changes since release 1.3, the sections Clocks,
Port budgets and Register ring of the integration notes, the changed clock-tree, routing, ECO
and settings scripts and the router's hooks, the stage loading and clock report scripts, the
three constraint files and the sign-off command's ``at_mean_arrival`` helper, the clock-gate
wrapper, both SRAM wrappers, ``reset_sync`` and ``register_ring``, the enable of every
``clock_gate`` instance in the RTL, and the kit's Liberty of ``ICGx1``, ``ICGx2`` and
``ICGx8DC`` (RVT and SLVT) and ``SDFHx1`` at SS, TT and FF, with the SRAMs' typical views. It also read the
reports and logs of run ``tree-1`` and the sign-off command's notes on closing (section
"asap7, at 20,000 cells and more"), which the Hold section cites. The routed layout of
``tree-1`` (final database and SPEF) was timed in the router's timer with the review's own
scripts, one corner a session, at FF and SS in modes ``func`` and ``shift`` and at TT in
``func``, with the project's constraints unchanged, and once at FF with a check derate of
1.10 added on the two SRAM cells. Port registers were found by walking the netlist from each
data and scan port to the first sequential cell. The flow, sign-off, the testbench, the scan
shift simulation, an IR run and a flat timing run of four instances were not run, and no
project file was changed.

.. list-table::
   :header-rows: 1
   :widths: 5 6 8 33 28 20

   * - id
     - case
     - severity
     - failing case
     - fix
     - covered by
   * - H1
     - 1, 6
     - serious
     - The block plan gives the SRAMs 10% derate because their Liberty is typical only, so
       setup and hold of 55 ps. The constraints derate only ``-cell_delay`` on the two SRAM
       cells, which moves the read data (218 to 240 ps) but not the checks, so the timer uses
       the view's 50 ps at every input pin and corner. On ``tree-1`` at FF the worst SRAM input
       has +6.63 ps (``u_polar.u_path0.u_macro/we_in``, launched by ``u_polar.memory_write[0]``
       at 166.1 ps, macro clock at 184.1 ps, 8 ps uncertainty, 13.0 ps pessimism removed,
       "library hold time 50.00"). With ``set_timing_derate -cell_check`` of 1.10 on both cells
       the report reads 55.00 ps and the worst pin has +1.63 ps. The report of SRAM pins below
       the 6 ps reserve filled its 30 lines, and 15 of the 19 macros have a pin below it
       (worst pins of ``u_path0``, ``u_path2``, ``u_bank1``, ``u_path4``, ``u_soft2``,
       ``u_bank0`` at +1.6 to +2.2 ps). Nothing fails at 0 ps. Setup into the macros at SS
       keeps at least +256 ps with the derate. Every timer that reads these constraints sees
       50 ps, so no run catches the difference.
     - Add ``set_timing_derate -cell_check`` of 1.10 on ``fakeram_256x64`` and
       ``fakeram7_128x64`` in all three constraint files, and check that a hold report at
       an SRAM pin reads 55.00 ps (the review set early and late alike and did not find out
       which of the two the timer applies to a hold check). The routed stages then repair the
       macro inputs to the reserve. The Timing budget section of the plan and the SRAM clock
       gates section should name the constraint that carries the derate.
     - Fixed in commit b68340b: both factors of ``-cell_check`` are 1.10 on the two SRAM
       cells in the layout and shift constraints (the functional file sources the layout's).
       A hold report at ``u_polar.u_path0.u_macro/we_in`` on ``tree-1`` then read
       "library hold time 55.00" and +1.63 ps; the release layout is repaired to the reserve
       with it. Sign-off timing at FF of the release run
   * - H2
     - 6
     - minor
     - The Hold section and the settings take 4 ps as the hold lost between global and
       detailed routing (``hold_route_allowance``). On ``tree-1`` the repair on global routes
       left every end at +10.000 ps or more (2,308 buffers), and the first ECO round read
       -1.537 ps on the extracted wires at ``u_polar.u_path0.u_macro/addr_in[6]``, a loss of
       at least 11.5 ps at an SRAM pin. The ECO repaired 23 ends with 23 buffers in one round
       and ended at +6.23 ps, so the layout meets its reserve, but the allowance is not what
       this layout shows. The cause was not diagnosed here.
     - State the loss measured on ``tree-1`` in the Hold section and in the run record.
       Either keep 4 ps and rely on the ECO, whose three rounds then carry the repair, or
       find why the SRAM pins lose more (wire to the macro's M4 pins, or the gate's short
       clock net) and give those ends their own allowance.
     - The Hold section states the loss measured on ``tree-1``, and the ECO's rounds carry
       the rest. The ECO log of each run (round 1 hold figure); no check holds it to the
       allowance
   * - H3
     - 6
     - minor
     - The derivation of the 6 ps reserve does not follow. The section sets the chip's clock
       driver and the wiring over the block to nothing and keeps the chip's supply drop as
       the one remaining term, then takes 6 ps from the sign-off notes, which report hold
       4 to 6 ps worse in flat timing at a top than in the block alone. Static timing has no
       supply-drop term, so that observation cannot come from the chip's grid. It comes from
       what flat timing sees and the block's own run does not: the chip's constraints (its
       uncertainty and derates take the place of the block's), the edge at the clock port,
       and how the parasitics are read per corner (the same notes record fast-corner hold
       6 ps off when one SPEF served both corners). The supply-drop term is left unsized and
       is covered by no run. The section also gives about 190 ps of uncommon clock path on
       each side. The ends that set the reserve on ``tree-1`` share more: the worst link has
       7.92 ps of pessimism removed at a 10% spread of derates, so about 79 ps of its 175 to
       183 ps insertion is common and about 100 ps is not.
     - Say that the reserve stands for the difference measured between flat and alone, and
       what that difference assumes of the chip's run (the same 8 ps hold uncertainty and 5%
       OCV inside the block, pessimism removal on, one SPEF read for each corner). Size the
       supply-drop term separately once the chip's grid is known, from the delay change per
       mV of the tree buffers and about 100 ps of uncommon path, or list it as open.
     - The Hold section now says that the reserve stands for the measured difference, what it
       assumes of the chip's run, and that it leaves out the supply drop, with the shared and
       separate clock path of the ends that set it. The supply term stays open in the README.
       No run covers it; a flat timing run of the four instances at FF would
   * - H4
     - 6
     - minor
     - What the reserve leaves to the chip is not written where the chip reads it. The
       integration notes do not mention the reserve, so the chip does not learn that hold
       inside each instance has +6.23 ps at FF beyond the 8 ps uncertainty, with 19 ends
       below 7 ps, 70 below 8 ps and 314 below 10 ps (256 scan inputs and 57 SRAM pins). The
       reserve does not cover port paths between instances (the ring, and any scan chain
       joined across instances at the top), a chip constraint file with more uncertainty or
       derate than the block's, the block's own static drop (up to 17 to 21 mV, in no timing
       run), or the SRAM hold beyond the view (H1). Inside one instance it holds for all four
       alike, since each instance has the same netlist and SPEF and no internal path reaches
       another instance.
     - Add a paragraph to the integration notes, section Clocks: the block's internal hold
       margin at FF, what the 6 ps is meant to absorb, and the conditions of H3 that the
       chip's flat run must keep.
     - The integration notes, section Clocks, now give the reserve, the conditions on the
       chip's run and what it leaves out (document)
   * - H5
     - 1, 3
     - minor
     - The integration notes, section Clocks, still say that each SRAM gate is driven from
       the parent of the nearest leaf buffer, which this change removes, and their tables of
       clock trees, mean arrival and port registers are those of ``signoff-release-7``
       (port registers 14.1, 7.4 and 9.1 ps at SS, TT and FF). ``tree-1`` has 14.5, 11.3 and
       9.7 ps by the same measure.
     - Update the sentence with this change, and the tables from the next release run.
     - The sentence is updated; the tables come from the release 1.4 run (document)
   * - H6
     - 2
     - note
     - Scan links between gate branches. With chains ordered by place, 6,596 of the 25,498
       links join flops of different branches (5,581 between two RTL gates, 1,015 between a
       gate and the free tree, 1,398 distinct branch pairs). In ``shift`` at FF the worst of
       them has +6.23 ps, which is the block's worst hold
       (``u_correlator.g_row[1].u_row.repeater_stream[94]`` to
       ``g_row[0].u_row.repeater_stream[76]``, 0.5 um apart, no buffer, launch at 165.7 ps
       early, capture at 191.6 ps late). Their median is +17.4 ps against +26.5 ps on links
       within one branch, and 56 of them are below 8 ps and 241 below 10 ps, against 0 and 12
       within a branch. Every link meets the reserve. The Hold section says that the scan
       links' need comes from the uncertainty on a short wire and not from skew. That holds
       within a branch, but the ends that set the reserve are cross-branch links, whose skew
       between branches is also the part that a supply difference at the top would move.
     - Reword that sentence. Keeping the chains by place is still the cheaper choice, since
       all these links meet. If the reserve grows (H1, H3), count the buffers it costs on
       cross-branch links before reordering chains.
     - The Hold section now says where the links' need comes from. The chains keep their
       order by place; the count of buffers on cross-branch links stays in the README's open
       items. The scan shift simulation of every chain and hold at FF in ``shift`` of the
       release run
   * - H7
     - 3, 4
     - note
     - ``m_rpt_tready`` reaches the enable of ``u_reports.u_output.u_stream_gate``
       through an input buffer and two OR2 gates, so a sequential cell on a port path takes
       its clock at 216.6 ps (late) at SS, 75.7 ps before the mean arrival of 292.3 ps and far
       outside the 30 ps of the port registers. The clock report counts only register and
       macro pins as port registers and does not show it. It meets with +90.7 ps at SS, more
       than the +84.4 ps of the read pointer register behind the same port.
     - Name this gate enable in the Clocking section as a port endpoint with its own figure,
       or register the ready term before the gate. Count gate enables among the port
       endpoints of the clock report. Not done for release 1.4; listed in the README's
       open items.
     - none
   * - H8
     - 6
     - note
     - The ECO now stops at 14 ps of setup. Its last round read +14.90 ps with both corners
       and the layout constraints, and SS alone in ``func`` reads +12.69 ps on the same
       extraction (to ``u_correlator.u_rotator.bank_rotated[197]``). That is above the
       release's aim of +11.9 ps but below the ECO's own margin, which is the gap that the
       ECO script's comment expects.
     - none needed for this change. Judge setup by sign-off's SS figure.
     - sign-off setup at SS (not run here)
   * - H9
     - 1
     - none
     - SRAM clocks with the gates on the net. The macros' clocks arrive at 178.9 to 191.3 ps
       at FF against 177.7 to 197.0 ps for all 25,420 sinks, and at 281.4 to 297.6 ps at SS
       against 277.7 to 303.0 ps, as the specification says, with a slew of at most 29.4 ps.
       As constrained, hold at the SRAM inputs at FF is +6.63 to +17.56 ps over the 19 macros
       (+66.9 ps and more at SS), and the read data keep 196 ps of early clock to output. The
       SRAM gates' enables have at least +149.3 ps of setup at SS and +94.6 ps of hold at FF.
     - none needed (but see H1 and H2)
     - routed timing of ``tree-1`` at FF and SS (run here)
   * - H10
     - 2
     - none
     - Shift timing of gated flops. The sign-off notes warn that a timer may leave the flops
       behind a gate untimed when its test enable is held at 1. The router's timer timed
       every scan link in ``shift``. All but 16 of the 25,498 links came within 0.01 ps of
       their ``func`` figure and those 16 up to 1.9 ps better, because ``scan_en`` changes no
       clock arrival through a gate. The worst
       hold at SS is +18.29 ps in both modes.
     - none needed
     - routed timing of ``tree-1`` in both modes (run here)
   * - H11
     - 3
     - none
     - Port registers against the mean arrival. By the clock report's measure (late arrival
       against the mean of all clock pins) the 325 data-port registers of ``clk`` lie within 14.5,
       11.3 and 9.7 ps at SS, TT and FF. By the sign-off helper's measure (midway between early
       and late, registers only, from its reference pin) they lie within 12.2, 9.6 and 8.4 ps,
       and the scan ports' registers within 8.2 ps.
       At every corner the worst is ``u_re_ingress.fwd_stage1_data[61]``, early, at the west
       edge. All are within the 30 ps rule. The port budgets meet at SS (RE input +193.6 ps,
       LLR input +84.1 ps, forward output +120.9 ps, reports +100.7 ps, ``m_rpt_tready``
       +84.4 ps, ``s_llr_tready`` +88.8 ps) and hold at FF (at least +13.1 ps, LLR input).
     - none needed (but see H5 and H7)
     - clock report of each corner (``tree-1``), sign-off port budgets (not run here)
   * - H12
     - 4
     - none
     - Gates that open in the first cycle after reset. Every gate takes ``~rst_n`` into its
       enable, and after the change each RTL gate's clock leads its own flops by 23.5 to
       185.8 ps at SS (14 to 117 ps at FF), so the clock-gating check is the tighter end of
       each enable path. At SS the worst gate setup over all 147 gates is +55.07 ps
       (``u_soft_path.u_slots.g_slot[3]``, a functional enable 17 um from the gate). From
       ``u_core_reset.stage2`` the worst gate has +106.3 ps (``u_soft_path.u_rm.u_gate``,
       51 um from its enable's driver, enable slew 97 ps) against +71.2 ps at the worst flop
       of the reset, so the reset's release is timed into every gate with room. The gates
       farthest from their drivers (about 100 um, ``u_soft_path.u_demapper.u_mrc``) have
       +96.8 ps and more. Enable hold at FF is at least +74.6 ps on the RTL gates.
     - none needed
     - routed timing of ``tree-1`` at SS and FF (run here); bench runs with an access in
       the first cycle after each reset (not run here)
   * - H13
     - 5
     - none
     - The ring clock. No gate lies on ``ring_clk``, so the change does not touch it. Its
       113 flops are 3 levels from the pin with a skew of 0.7 to 1.0 ps and lie within
       0.5 ps of their mean. Ring port hold at FF is +19.05 ps at ``ring_in`` and +56.57 ps
       at ``ring_out``, and setup keeps more than 4.2 ns. The crossings meet their 678.2 ps
       bound with +459.4 ps at SS and have no hold check. Chain 15 holds only ``ring_clk``
       flops.
     - none needed
     - routed timing of ``tree-1`` (run here); sign-off crossings (not run here)
   * - H14
     - 6
     - none
     - The reserve as constrained. On ``tree-1`` the worst hold is +6.23 ps at FF and
       +18.29 ps at SS in both modes, so the 6 ps reserve is met at both corners with the
       constraints as they stand. Hold repair inserted 2,308 buffers on global routes and 23 in
       the ECO, and the setup repairs about 110 more, against 10,448 in release 1.3.
     - none needed (but see H1 to H4)
     - the ECO's hold figure; sign-off hold at FF (not run here)
