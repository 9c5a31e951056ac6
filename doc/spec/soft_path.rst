Soft path
---------

The soft path turns format 2 resources and format 3 and 4 LLRs into decoder input. It demaps
NR format 2 runs replayed from the RE delay, turns the captured symbol correlations of LTE
format 2 users into LLRs, takes the LLR codewords that come back from the demodulator,
recovers every codeword's mother-code LLRs, and decodes the Reed-Muller codes itself. Polar
codewords go to the polar decoder as jobs that name their soft-bit slot.

.. list-table::
   :header-rows: 1

   * - module
     - job
   * - ``soft_demapper``
     - demap jobs and replays, LTE captures, sequence initial values, staging writes
   * - ``soft_dmrs_ring``
     - DMRS sequence bits of the last 32 PRBs, generated along the pass-0 stream
   * - ``soft_mrc``
     - channel estimate, two-antenna combining, rounding
   * - ``llr_ingress``
     - LLR input register, header check, beat count, time-out
   * - ``llr_recovery``
     - rate recovery into the slot, descrambling of staged LLRs, the RM decoder's input
   * - ``soft_slots``
     - slot table, allocation, recovery queue, polar job register
   * - ``soft_memory``
     - the four soft-bit macros ``u_soft0`` to ``u_soft3`` and their arbitration
   * - ``rm_decoder``
     - LLR sums and the Hadamard-transform decoder for the (32,11) and (20,A) codes
   * - ``soft_gold_step``, ``soft_gold_jump``, ``soft_serial_multiply``
     - pieces of the pseudo-random sequence and its initial values

In this section "the sequence" is the pseudo-random sequence c(n) of 3GPP TS 38.211 (NR
physical channels and modulation), clause 5.2.1, which is also that of TS 36.211 (E-UTRA
physical channels and modulation), clause 7.2. An LLR is a signed 8-bit number, positive for
bit 0. A soft-bit word holds eight LLRs, LLR 8w + j in bits [8j+7:8j] of word w.

Configuration
~~~~~~~~~~~~~

The fields that steer control (the LTE flag, the symbol count, A, the shifts, the slot
reservation and the LLR input time-out) are registered once and used from the copy, so a
change takes effect one cycle later. The three identities only seed the sequences and are
read as they are. The fields are in the interface specification (Configuration words).

The shifts suit samples of about 2^11: a DMRS sum of about 2^14 becomes an estimate near
64, and a combined value of about 2^19 an LLR near 32.

NR format 2 demapping
~~~~~~~~~~~~~~~~~~~~~

A demap job is taken in the cycle the RE delay accepts it. The RE delay accepts a job only
when no other job is accepted and unfinished, and replays it before it accepts the next, so
the demapper keeps only the latest job. A replay takes the job's context with its first
beat, because the next job may arrive while the replay's last beats are still on their way.

The job's first PRB, PRB count, symbol and slot come from the job, the symbol count from
``CFG_DETECT0 + 2`` bit 4. A job with ``second_symbol`` = 0 opens a codeword of
E = 16 x PRBs x symbols LLRs and takes a slot. A job with ``second_symbol`` = 1 joins the open
two-symbol codeword with the same slot, first PRB and PRB count whose first symbol is one
earlier.

The job is dropped and counted (status word 0x18, bits [31:16]) when

* the carrier is LTE,
* A is outside 3 to 64, or A is 12 or more and E < A + CRC bits,
* a second-symbol job finds no open first symbol, or the configuration has one symbol.

A first-symbol job that finds no slot is dropped and counted in status word 0x18, bits [15:0].
The replay of a dropped job is ignored. The replay of a job must begin at least one cycle
after the job and must not interleave with another replay, and every accepted job is
replayed once and in full.

Per PRB the 12 replay beats are split into the DMRS REs 1, 4, 7 and 10 and the eight data
REs. With y the sample of an antenna (``[15:0]`` antenna 0 I, ``[31:16]`` antenna 0 Q,
``[47:32]`` antenna 1 I, ``[63:48]`` antenna 1 Q):

* DMRS symbol n of PRB p uses the sequence bits c(8p + 2n) and c(8p + 2n + 1), with
  s = 1 - 2c, from c_init = (2^17 (14 n_s + l + 1)(2 N_ID^0 + 1) + 2 N_ID^0) mod 2^31
  (TS 38.211 clause 6.4.1.3.2). Here n_s is the slot and l the symbol from the RE tag, and
  PRB numbers count from common resource block 0.
* The estimate sum per antenna is h = sum over the four DMRS REs of y conj(s_i + j s_q), in
  whole samples.
* The estimate is h' = round(h / 2^s_h), saturated to -127 .. 127 in I and Q.
* A data sample keeps its 12 upper bits, y' = floor(y / 16) per component.
* Each data RE gives z = sum over both antennas of conj(h') y', and the pair (Re z, Im z).
* The value is round(z / 2^(s_l - 4)), saturated to -127 .. 127.
* The pair of data RE k in the codeword is descrambled with c(2k) and c(2k + 1) of
  c_init = (n_RNTI 2^15 + n_ID) mod 2^31 (TS 38.211 clause 6.3.2.5.1): an LLR whose bit is 1
  is negated.

"round" is round to nearest with ties away from zero, computed as
(x + 2^(s-1) - [x < 0]) >> s for s > 0 and x for s = 0. Because rounding and the limit are
both symmetric, negating after them gives the same LLR as negating before. The LLRs are
staged as demapped and negated during rate recovery.

The LLRs of a codeword follow the mapping of TS 38.211 clause 6.3.2.5.3: PRBs in order
within the first symbol, then the second symbol, which starts at LLR 16 x PRBs. They are
written in this order into the slot's staging words 64 onward (eight a word), and the
codeword is rate-recovered once all its symbols are staged.

Demapper timing
~~~~~~~~~~~~~~~

The datapath runs in step with the replay, one beat a cycle. The DMRS terms are summed as
their beats arrive, so a PRB's estimate is ready 12 cycles after its first beat. Every beat
therefore waits exactly 12 cycles in a delay line, and data RE k of a PRB is combined in the
cycle when RE k of the next PRB arrives, with the estimate that is held for those 12 cycles.
An LTE codeword is read from the soft bits in the same rhythm (below). The LLR pair of a
beat is ready 14 cycles after the beat, four pairs make a staging word, and a replay
produces at most one word every four cycles.

A replay's first pair can leave the datapath after the next replay has started, so two
replay contexts (slot, first staging word, bad) are kept.

DMRS sequence ring
~~~~~~~~~~~~~~~~~~

A replay can start a few cycles after its job, too soon to run the sequence 1,600 + 8p
positions forward. The ring therefore walks the sequence along the pass-0 stream, where
every PRB of a symbol appears in order. At a new slot or symbol the walker computes c_init
serially in 11 cycles, jumps 1,600 positions in one, and then writes one group of four PRBs
a cycle (32 sequence bits) from group 0 up to the group of the newest pass-0 PRB. Group g
lives in entry g mod 8, so the ring holds 32 PRBs. A replayed PRB is at most 26 PRBs behind
the newest PRB in passes, because the RE delay keeps no more than 24 PRBs behind its passes.

A replay PRB p of group g = p div 4 finds its entry good when

* its symbol and slot are the walker's current ones, and 1 <= (groups written) - g <= 8, or
* they are the previous symbol's, 1 <= (groups written then) - g <= 8, and the current
  symbol's walk has written fewer groups than g mod 8, so the entry is not yet overwritten.

A replay PRB whose entry is not good marks its codeword bad. A bad codeword is dropped when
its last symbol is staged and counted in status word 0x18, bits [31:16]. The walker reaches PRB
p about 12 + p/4 cycles after the first pass-0 beat of its symbol (80 cycles for PRB 272),
so a run is only replayed early enough to be marked bad if its passes take less time than
that.

Two-symbol codewords
~~~~~~~~~~~~~~~~~~~~

A two-symbol codeword holds its slot from its first job to the end of its decode. Several
can be open at once, each with its own slot. A first symbol whose second-symbol job has not
come is given up, once it is staged, as soon as that job can no longer come:

* a pass beat arrives from another slot, or from a symbol two or more after its first one,
* detection is off (``CFG_CTRL`` bit 0), because the detector then issues no job and starts
  afresh when it is turned on, or
* its first symbol is 13.

The slot is freed and the loss counted in status word 0x18, bits [31:16], once for each
first symbol. The rule relies on the detector issuing the second symbol's job before the
passes of the following symbol.

LTE format 2
~~~~~~~~~~~~

On an LTE carrier slot 7 is the capture area and is never given to a codeword. The
correlation of symbol s of user u is written to word 16u + s of it, in the sample layout
above. Before a user's first capture its 14 words are written with zero, and after its
codeword is read they count as stale again, so a symbol without a capture reads as zero. A
capture whose ``slot_half`` is not (s >= 7), or whose ``dmrs`` is not (s is 1, 5, 8 or 12),
is dropped and counted (normal cyclic prefix only).

A ``complete`` beat with A from 1 to 11 waits for a slot, and ``capture_ready`` stays low
meanwhile. Its key is kept for the report. The unit then computes
c_init = ((floor(n_s / 2) + 1)(2 N_ID^cell + 1) 2^16 + n_RNTI) mod 2^31 (TS 36.211 clause
5.4.2), with the key's slot taken as the subframe, reads the user's 14 words as two groups
of seven, 12 cycles apart, and runs them through the NR arithmetic as two groups, symbols 0
to 6 and 7 to 13:

* the estimate sum is the sum of the two DMRS correlations of the group (no sequence),
* the five data symbols give LLR pairs 0 to 4 and 5 to 9, descrambled with c(0) to c(19),
* a symbol without a capture counts as zero.

The 20 LLRs are staged in words 64 to 66, followed in word 67 by the sequence's x2 state at
position 0, which the recovery engine uses to descramble them. The codeword is recovered like
an RM codeword with E = 20 and decoded with the (20,A) code (TS 36.212, E-UTRA multiplexing
and channel coding, clause 5.2.3.3). The ``complete`` beat is taken when word 67 has been
written. A ``complete`` beat with A outside 1 to 11 is taken at once, dropped and counted.
On an NR carrier every capture beat is taken and discarded, and each ``complete`` beat is
counted. Formats 2a and 2b, extended cyclic prefix and A of 12 or 13 are not handled.

Codes
~~~~~

The payload is at most 64 bits. NR codewords with 3 <= A <= 11 use the (32,11) Reed-Muller
code of TS 38.212 (NR multiplexing and channel coding), clause 5.3.3.3, with f_e = d_(e mod
32) (clause 5.4.3). NR codewords with A >= 12 use the polar code of clause 5.3.1 with the UCI
CRC of clause 6.3.1.2.1 (6 bits for A up to 19, 11 from 20, K = A + CRC bits), rate matching
of clause 5.4.1 with channel interleaving (I_BIL = 1) and n_max = 10. LTE format 2 uses the
(20,A) code with A <= 11, whose basis equals the first 11 columns of the (32,11) basis on
rows 0 to 19.

N = 2^n follows clause 5.3.1.2: n1 = ceil(log2 E) - 1 if E <= (9/8) 2^(ceil(log2 E) - 1)
and 16K < 9E, else ceil(log2 E); n2 = 3 + ceil(log2 K); n = max(min(n1, n2, 10), 5). Bit
selection is repetition for E >= N, puncturing for E < N and 16K <= 7E, and shortening
otherwise. T of the triangular interleaver is the smallest T with T(T+1)/2 >= E.

LLR input
~~~~~~~~~

The codeword format on ``s_llr``, its handshake, the outcome of a malformed codeword and the
time-out that ends a codeword whose demodulator stops part way are in the interface
specification (LLR input). The time-out is one 21-bit count of the cycles of an open
codeword in which ``s_llr_tvalid`` is low, in the LLR ingress. It ends the codeword through
the engine's existing path for a wrong beat count.

Rate recovery
~~~~~~~~~~~~~

One engine recovers the codewords, taking staged codewords (NR and LTE format 2) and LLR
input codewords in turn when both wait. Every LLR is added, saturating to -128 .. 127, at
its mother-code position, in arrival order. Staged LLR j is first negated where c(j) = 1:
NR codewords start the sequence at c_init = (n_RNTI 2^15 + n_ID) mod 2^31, taken from the
demapper's sequence jump, and the engine waits out the one cycle a symbol in which the DMRS
walker uses the jump. LTE codewords start from the state staged in word 67. LLR input
codewords arrive descrambled.

* RM codes: position j mod 32 for arriving LLR j. The engine passes beat b, with the lanes
  past E cleared, to the RM decoder, which keeps the 32 sums. An RM codeword therefore starts
  only when the RM decoder is idle. A staged RM codeword's words are read back to back, and
  its slot is freed when its recovery ends.
* Polar codes: arriving LLR j holds the rate-matched bit e_k, where k is the j-th position
  of the column-wise read of the triangular interleaver (clause 5.4.1.3), skipping the
  empty places. Bit selection gives the circular-buffer index: k mod N for repetition,
  k + N - E for puncturing, k for shortening. The sub-block interleaver gives the position
  J(index) = P(floor(32 index / N)) N/32 + index mod N/32 (clause 5.4.1.1).

For a polar codeword the engine first writes words 0 to N/8 - 1 with 0, one a cycle. Under
shortening it then adds +127 at every circular-buffer index from E to N - 1, so the polar
decoder reads plain LLRs: known bits +127, punctured bits 0. Each LLR, known bits included,
is a read-modify-write of one word: the word comes back three cycles after its read and is
written in that cycle with the LLR added. One word is in flight at a time, while the next
LLR's position is prepared, so an LLR input codeword takes about 4 cycles per LLR (4,608 LLRs
in about 18,600 cycles) and holds the input with ``s_llr_tready`` meanwhile. A staged LLR
needs a read of its staging word first, about 9 cycles per LLR. A write-back that loses the
memory to the demapper is read again.

Slot layout
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - codeword
     - words 0 to 63
     - words 64 to 127
   * - NR format 2, RM
     - unused
     - staged LLRs, E <= 512
   * - NR format 2, polar (N <= 512)
     - 0 to N/8 - 1: mother code
     - staged LLRs
   * - LTE format 2
     - unused
     - 64 to 66: staged LLRs, 67: sequence state
   * - LLR input, polar
     - 0 to N/8 - 1: mother code, up to all 128 words
     -

LLR input RM codewords take no slot.

Soft-bit memory and arbitration
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Slot s lives in macro s div 2 (``u_soft0`` to ``u_soft3``), words (s mod 2) x 128 to
(s mod 2) x 128 + 127. The memory serves one access a cycle, for one of three clients: the
demapper (staging words, capture writes and reads), the recovery engine and the polar
decoder (``soft_rd``). One address register and one data register drive all four macros,
and each macro's output is registered beside it.

* The demapper is served in every cycle it asks, because a replay cannot wait. It asks at
  most once every four cycles during a replay.
* An engine write-back is served next. One that meets a demapper request is not written,
  and the engine reads the word again.
* The engine's other requests and the polar reads alternate when both wait.
* A read's data return three cycles after it is served, in the order served. A write is
  seen by every later read. Requests of different clients to one slot are kept apart by
  the slot states below, so their order never matters.

``soft_rd`` has a two-entry request buffer. ``soft_rd_ready`` is a register, low when the
buffer is full and while the core is in reset. ``soft_rd_data_valid`` is a register, and
``soft_rd_data`` is taken from the macros' output registers through a four-way selection.
Data return in request order, four or more cycles after the request is taken. The polar decoder may read any word 0 to
127 of a slot it holds.

Slots and capacity
~~~~~~~~~~~~~~~~~~

A slot is free, open (LLRs arriving), in recovery, queued for the polar decoder, or
decoding. Eight slots (seven on an LTE carrier) hold every codeword from its arrival to the
end of its recovery (RM) or decode (polar):

* A first-symbol NR job takes a slot when it arrives and keeps it through its symbols and
  recovery, and through its decode when polar.
* An LTE ``complete`` beat and a polar LLR header take a slot before their first LLR.
* A polar slot is freed by ``polar_done`` with that slot.

Allocation takes the lowest free slot. One slot is given a cycle, to a demap job first, then
to LTE, then to the LLR input. Format 2 (NR and LTE) takes a slot only while more slots are
free than ``CFG_DECODE0`` [1:0] keeps for the LLR input.

The capacity rule is therefore: at most 8 codewords (7 on LTE) are between arrival and the
end of their recovery or decode at any time. A demap job that finds no slot is dropped and
counted, while LTE and LLR input codewords wait, holding their ports. In the window of 64 PRBs,
NR format 2 users use one slot each whatever their size, so more than eight open at once
(for example nine one-PRB two-symbol users in one symbol pair) lose the later ones.

Decoders
~~~~~~~~

A polar codeword offers ``polar_job`` {slot, code 2, log2n, A, E, key} once its last write
has been served. The register holds the job until ``polar_job_ready``, and jobs queue in
the order their recovery ended.

The RM decoder takes each RM codeword as it is recovered. The first four beats load its
sums and later beats add to them, and empty beats then fill up to a multiple of four. For
mask m (0 to 2^(A-6) - 1, only 0 for A <= 6) it flips the sign of each row i's LLR by
(-1)^(m.g(i)), where g(i) holds columns 6 to 10 of the basis row, places it at index b(i)
(columns 1 to 5), and forms F_m[u] = sum_b R[b] (-1)^(u.b) in exact integers. Indices u run
from 0 to 2^(min(A,6) - 1) - 1. One cycle gives the eight u of one value of u's upper two
bits: signed sums over the index's upper two bits, then the transform over its lower three.
The last butterfly is not formed. Of x + y and x - y the larger magnitude is ``|x| + |y|``,
and x - y wins only when x and y are both nonzero with opposite signs (for A = 1 only
``|x + y|`` counts). The
largest ``|F_m[u]|`` wins, and a tie goes to the lower mask, then to the lower u. The result
is

* ``payload``: a_0 = [F < 0], a_1 to a_5 = bits 0 to 4 of u, a_6 to a_10 = bits 0 to 4 of m,
  bit 0 of the field first, upper bits 0,
* ``metric``: ``|F|`` of the winner (at most 4,096),
* ``crc_ok`` = 1, ``a`` and ``key`` as the codeword's.

A decode takes 4 cycles a mask, so 4 x 2^max(A-6,0) + about 10 cycles after the last beat
(about 140 cycles for A = 11). The result is held until ``rm_result_ready``, and the decoder
takes its next codeword after that.

Report keys
~~~~~~~~~~~

The key that each codeword carries to its report is in the interface specification
(Reports).

Status and errors
~~~~~~~~~~~~~~~~~

The unit's status words are 0x18 to 0x1B and its error bits are 9 to 12 of the error word
(interface specification, Status words and Error word). Its counters stop at their largest
value.

Reset and clock gating
~~~~~~~~~~~~~~~~~~~~~~

A core reset empties the unit: every slot is free, jobs, captures and open codewords are
forgotten, and the counters clear. ``s_llr_tready``, ``capture_ready``, ``soft_rd_ready``,
``polar_job_valid``, ``rm_result_valid`` and ``soft_rd_data_valid`` are low while
``rst_n`` is low. The first beat on ``s_llr`` after reset is a header. The soft-bit words
are not cleared.

``soft_mrc``, ``llr_recovery`` and ``rm_decoder`` each run on a clock gate that is open while
they have work or input and while ``rst_n`` is low. Their one-cycle outputs are decoded from
state, not registered pulses, so a gate that closes after them cannot hold them. Registers
that are written together and hold otherwise sit behind their own clock gates, open for the
write and while ``rst_n`` is low: each ring entry and the walker state, each slot's fields
and the polar job, the estimate sums and digits, each 16-bit lane of the demapper's request
data, the LLR input register, the time-out count, the RM decoder's sums, job and best
result, the engine's job, sequence, walk, next LLR and word in flight, and each status
counter.

Sizes
~~~~~

The delay line holds 12 beats of the four 12-bit data components, and the datapath keeps
the estimate as four radix-4 Booth digits per component. Two replay contexts cover a replay whose
pairs are still leaving while the next begins. The demapper needs no staging queue, because
its requests are always served in their cycle and a replay produces at most one word every
four cycles.
