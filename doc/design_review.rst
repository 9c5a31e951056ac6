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
     - ``test=nr_f2_rm``, ``test=nr_f2_eight``; detector unit bench

Not adopted: keeping 48 lanes whatever the first synthesis gives. The requirements set the
sizing parameter from the measured size within its range, and every lane tests hypotheses.
