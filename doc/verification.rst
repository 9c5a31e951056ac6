Verification
============

The block is verified against the bit-exact reference model in ``model/``. The model's
transmitter side builds PUCCH users on a resource grid, passes them through a channel and
quantizes the samples as the FFT front end would. The unit models are then chained in the
block's data-flow order to predict every report and the status counters. The results are
written as case files in ``tests/cases/``, and the self-checking testbench replays each
case at the ports of ``eridanus`` and compares what comes out.

The testbench is written from the specification. It runs in the simulator and in
Verilator, and each run is selected by the plusarg ``+test=NAME``.

Model chain
-----------

.. list-table::
   :header-rows: 1

   * - stage
     - module
     - input, output
   * - transmitter
     - ``generator.py``
     - users, complex values per PRB and symbol (3GPP TS 38.211 clause 6.3.2, TS 36.211
       clause 5.4), UCI coding and rate matching (TS 38.212 clauses 5.3, 5.4, 6.3.1)
   * - channel
     - ``channel.py``
     - per-user complex gain on each antenna, shared-channel QPSK, white noise, 16-bit
       samples rounded and saturated, RE beats
   * - RE path
     - ``correlator.py``, ``sequences.py``
     - RE beats and their arrival cycles, written and dropped RE pairs, passes, replays and
       correlator results, cycle by cycle
   * - detector
     - ``detector.py``
     - results of each PRB, detection events and format 2 jobs
   * - candidates and reports
     - ``reports.py``, ``identity.py``
     - events and decode results, reports and LTE format 2 captures
   * - soft path
     - ``soft.py``, ``rm.py``
     - replays, captures and LLR codewords, decode jobs and RM results
   * - polar decoder
     - ``polar.py``
     - decode jobs, polar results

``top.py`` runs the chain for one case. The RE path runs cycle by cycle from the arrival
cycles in the RE file, two cycles after each ``s_re`` handshake, so the written and dropped
RE pairs and the busy and pair counters are exact. The detector, the candidate table and
the decoders are event models, so their outputs do not depend on timing. Format 2 jobs are
offered to the RE delay a fixed six cycles after the PRB that closes their run. That delay
only moves replays in time and changes nothing reported, because no case with format 2
users comes near overflow.

The soft path model gives format 2 users eight slots (seven on LTE) less the slots that
``CFG_DECODE0`` [1:0] keeps for the LLR input, and drops a first-symbol job that finds them
all open. It decodes the LLR input codewords after the RE stream, so it cannot see a slot
that one of them holds while format 2 jobs arrive. A case that needs this states, for each
NR slot whose jobs meet such a codeword, the number of slots held (``llr_held_slots``) and
makes it true by construction. ``nr_f2_eight`` does so for slot 18 with an LLR codeword
that starts after slot 16's codewords are decoded and pauses until after the RE stream. In
one simulator run at 24 lanes its header came about 7,500 cycles after slot 16's last slot
was freed and 11,500 cycles before slot 18's first job, and its slot stayed open for
19,400 cycles after slot 18's last first-symbol job.

The LLR input time-out depends only on the idle cycles of the LLR file, because the block
counts the cycles with ``s_llr_tvalid`` low and the testbench holds a beat with
``s_llr_tvalid`` high until it is taken. The model therefore applies it exactly: a beat whose
idle cycles reach the time-out ends the open codeword and is read as a header, and a
codeword still open after the last beat ends by the time-out, which the case's drain must
cover. The order of the reports is free, so the bench does not see that the format 2
codeword of ``llr`` waits for the time-out. In one simulator run of ``llr`` at 24 lanes,
with a monitor added outside the repository, the stalled codeword's last beat was taken in
cycle 4,691 and the next header in cycle 12,884, that is c + T + 1. The engine took the
format 2 codeword 5 cycles later, and its report left in cycle 13,032.

A header that still waits in the input register when the time-out expires ends the same
way in the model, because the model reads only the idle cycles. The block makes it wait
only while something holds it, so ``llr`` holds ``m_rpt_tready`` low by marks in its LLR
file (Case files), and marks the first beat after the pause as one that must wait. Such a
beat is taken at once if the header had already left, so the mark shows that the header
still waited. In the bench-only run ``signoff-benchy`` both marked beats waited.

The model frees a format 2 codeword's slot at its last replay, while the block frees
it only once the codeword is recovered and decoded. A case in which the kept slots bind
therefore leaves the earlier codewords time to be decoded before the next slot's jobs. In
one simulator run of ``nr_f2_rm`` at 24 lanes, slot 9's last slot was free again 61 cycles
after its last job and 5,278 cycles before slot 13's first job. The drop itself does not
depend on timing, because slot 13's codewords can only complete after symbol 13 starts.
The user at PRB 50 found five open codewords 1,188 cycles before the first second-symbol job.

The forwarded beats are the accepted input beats, so the testbench compares ``m_fwd`` with
the RE file delayed by three cycles and no separate file is written for them.

Case files
----------

Each case is a folder ``tests/cases/NAME/`` of text files readable by ``$readmemh``. Every
file starts with the comment line ``// Generated by model/make_cases.py`` and then holds one
fixed-width hex word a line, without underscores. A file without entries (for example no
LLR beats) holds only the comment line. The testbench sizes its arrays with the maxima below
and stops with an error if a count exceeds them. Reading with the end address given
(``$readmemh(file, array, 0, count - 1)``) avoids warnings about short files. The folder also
holds ``users.txt``, which is for people only. It lists each transmitted user and how the
expected reports compare with it.

.. list-table::
   :header-rows: 1

   * - file
     - word width
     - maximum words
     - content
   * - ``counts.hex``
     - 32
     - 16
     - counts and run settings, table below
   * - ``config.hex``
     - 48
     - 64
     - register writes, sent in order over the ring before traffic
   * - ``re.hex``
     - 128
     - 32768
     - RE beats with idle cycles
   * - ``llr.hex``
     - 128
     - 8192
     - LLR beats with idle cycles
   * - ``reports.hex``
     - 256
     - 512
     - expected reports with compare masks
   * - ``status.hex``
     - 72
     - 16
     - expected status words with compare masks
   * - ``phase.hex``
     - 32
     - 16
     - settings of the detection cut phases (``shared_data`` only, Detection cut)
   * - ``phase_re.hex``
     - 128
     - 32768 less the RE beats
     - RE beats of the detection cut phases, as in ``re.hex``
   * - ``phase_reports.hex``
     - 256
     - 512
     - expected reports of the slot after the restart, as in ``reports.hex``
   * - ``phase_status.hex``
     - 72
     - 16
     - expected status words after the restart, as in ``status.hex``
   * - ``restart.hex``
     - 32
     - 8
     - settings of the detection restart (``mid_symbol`` only, Detection restart in
       mid-symbol)
   * - ``detection_off.hex``
     - 32
     - 2
     - cycles from the last RE beat to the write that turns detection off, and the soft-bit
       slots in use just before it (``llr_detection_off`` only, Detection off before the LLR
       input)

``counts.hex`` holds these words, in this order:

.. list-table::
   :header-rows: 1

   * - word
     - name
     - meaning
   * - 0
     - version
     - format version, 1
   * - 1
     - lanes
     - ``LANES`` the case was made for. The testbench fails a case made for another value.
   * - 2
     - config writes
     - lines of ``config.hex``
   * - 3
     - RE beats
     - lines of ``re.hex``
   * - 4
     - LLR beats
     - lines of ``llr.hex``
   * - 5
     - reports
     - lines of ``reports.hex``
   * - 6
     - status checks
     - lines of ``status.hex``
   * - 7
     - report ready pattern
     - ``[15:0]`` cycles with ``m_rpt_tready`` high, ``[31:16]`` cycles low, repeated from
       the first traffic cycle. 0 means always high.
   * - 8
     - drain
     - minimum cycles to run after the last input beat before the final checks
   * - 9
     - timeout
     - cycles after the last input beat after which missing reports fail the run
   * - 10
     - first dropped beat
     - index in ``re.hex`` of the first beat whose RE pair the RE delay drops, or
       ``ffffffff`` for none
   * - 11
     - dropped beats
     - number of dropped RE beats, equal to the expected overflow count
   * - 12
     - input cycles
     - cycles from the first traffic cycle to the last RE or LLR beat (information)
   * - 13
     - flags
     - ``[0]`` print the workload figure, ``[1]`` traffic for the reset run (below),
       ``[2]`` detection cut phases after the case, ``[3]`` word 7 written while table
       reports wait, ``[4]`` detection turned off and on again within one symbol, ``[5]``
       LLR time-out of a waiting header, ``[6]`` core resets while a report beat waits, ``[7]``
       detection turned off between the RE and the LLR beats
   * - 14
     - measured beat
     - with flag 0, index of the first RE beat of the measured symbol. In a case that drops
       RE beats, the first dropped beat of its second overflow episode, or 0 for none
   * - 15
     - error bits
     - bits of the error word, besides the overflow bit, that the case sets by the
       construction of its traffic and that must be set at the end (0 for none)

Configuration writes (``config.hex``) are ``[47:32]`` register address and ``[31:0]`` data.
The address is the word address of the interface specification, which for the configuration
words is their index in ``eridanus_pkg`` (``CFG_CTRL`` is 0). The testbench sends the writes
in order and waits for each answer. Every case writes all 16 words, so no case depends on
reset defaults, and the last write is ``CFG_CTRL`` with detection on. The first traffic
cycle is the first ``clk`` cycle after the answer to that write has left the ring.

RE beats (``re.hex``):

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - ``[63:0]``
     - ``s_re_tdata``
   * - ``[87:64]``
     - ``s_re_tuser``
   * - ``[88]``
     - ``s_re_tlast``
   * - ``[95:89]``
     - 0
   * - ``[127:96]``
     - idle cycles before the beat

Beat ``k`` is driven with ``s_re_tvalid`` high for exactly one cycle, after ``idle`` cycles
with ``s_re_tvalid`` low that follow beat ``k - 1`` (or that start at the first traffic cycle
for beat 0). ``s_re_tready`` is high outside reset, so the file fixes the arrival cycle of
every beat, which the overflow prediction relies on.

LLR beats (``llr.hex``) are ``[63:0]`` ``s_llr_tdata``, ``[64]`` ``s_llr_tlast``, ``[65]``
taken at once, ``[66]`` must wait, ``[67]`` hold reports, ``[68]`` release reports, zeros
up to bit 95, and ``[127:96]`` idle cycles. The idle cycles of beat ``k`` count from the
cycle after beat ``k - 1`` was accepted (or from the first traffic cycle). After them the
beat is held with ``s_llr_tvalid`` high until ``s_llr_tready`` takes it. A beat with bit 65
set fails the run unless it is taken in the first cycle it is offered, and a beat with bit
66 set fails it if it is. From the first cycle in which a beat with bit 67 is offered,
``m_rpt_tready`` is held low, and from the first cycle in which a beat with bit 68 is
offered it follows the case's ready pattern again. The LLR and RE streams run side by side from the same first traffic cycle. Each codeword is a header beat followed by
ceil(E/8) LLR beats in the header format of the interface specification, with zero LLRs after the
last one.

Expected reports (``reports.hex``):

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - ``[63:0]``
     - payload beat (``tlast`` high)
   * - ``[127:64]``
     - header beat
   * - ``[191:128]``
     - payload mask
   * - ``[255:192]``
     - header mask

A received report matches an expected one when both beats agree on every bit set in the
masks. Each expected report must be matched exactly once, and a received report that
matches none fails the run. The masks are all ones at present. The order of reports is
free.

Expected status (``status.hex``) is ``[71:64]`` status word index (``STAT_OVERFLOW`` is 0),
``[63:32]`` mask and ``[31:0]`` value. After the drain the testbench reads each listed word
over the ring at word address 0x10 plus the index and compares the masked bits. The files
list the overflow, noise floor, detector, candidate, busy and pair words. ``nr_f2_rm``,
``nr_f2_eight`` and ``nr_f2_nine`` also list ``STAT_SOFT0``, the soft path's count of format
2 losses. ``llr`` also lists the LLR input counts (``STAT_SOFT0 + 1``), the time-out count and
the slots in use at the end (``STAT_SOFT0 + 3``, with the peak masked out), and the error word
as index 16 (address 0x20) with only its bit 11, the soft path's LLR input error, in the mask.
``nr_f2_nine`` lists the error word with bits 2, 9 and 10 in the mask, each expected set
exactly when the model counts the matching format 2 loss (words 0x13 [23:16], 0x18 [15:0]
and 0x18 [31:16]). Unlike ``counts.hex`` word 15, which only asks for bits to be set, this
entry also fails on a bit that is set but not expected. ``llr_detection_off`` lists
``STAT_SOFT0``, ``STAT_SOFT0 + 3`` and the error word too (Detection off before the LLR
input).

Runs and cases
--------------

.. list-table::
   :header-rows: 1

   * - run (``+test=``)
     - what it covers
     - review findings
   * - ``workload``
     - one full-carrier NR symbol of 273 PRBs at one RE pair every 16 cycles with seven
       format 0 users, two of them in one PRB; prints ``FIGURE re_pair_cycles X`` as busy
       cycles over RE pairs; the activity for power
     - requirement 2
   * - ``nr_f01``
     - NR formats 0 and 1 on 24 PRBs with group hopping: two users in one PRB and group at
       shifts 0 and 6, two users that differ only in cover code (channels 1 and j, data
       +1 and -1), two users within 0.3 dB at shifts 0 and 3 under the common hop, a user
       on cover code 2; format 0 users in slots whose groups are 26, 27, 28 and 29; two format 0
       users whose table index is the same in one symbol; two format 0 users in PRB 12 30 dB
       apart; in the start symbol, three users in PRB 0 (the first PUCCH-region PRB) and one
       in PRB 1, none of which may be reported. Slot 3 is fed
       symbol 12 alone with a format 0 user, so the first event of slot 15 closes it: the user
       must be reported (valid 0, one symbol detected) and error bit 8 must be set.
     - R1, R2, R9; second review cases 3 and 5
   * - ``nr_f1_hop`` (after ``nr_f01`` in its run, ``+then=nr_f1_hop``)
     - NR format 1 of length 12 with two HARQ-ACK bits on 12 PRBs, format 0 off, after a
       slot of noise. In slots 2 and 3 two users on PRB 5 and one group at first shifts 0
       and 6 have Rayleigh channels and their own cover codes and bits. The cell's hop is 0
       in symbol 0 and then 8 in every later symbol of slot 2 and random in slot 3. Exactly
       the four users must be reported, each at its own shift with its own cover code and
       bits (Hop estimate with users at shifts 0 and 6)
     - R1
   * - ``nr_f1_hop_equal`` (third in its run, ``+then2=nr_f1_hop_equal``)
     - NR format 1 of length 12 with one HARQ-ACK bit on 12 PRBs, format 0 off, after a slot
       of noise. In slot 2 two users on PRB 10 and group 6 at first shifts 0 and 6 (cover codes
       3 and 5, amplitudes 3,600 and 3,400, real channels of 0.95 and 0.81 and of 0.87 and
       1.04) are 0.2 dB apart in energy, under a hop of 0 in symbol 0 and 8 in every later
       symbol. Slots 3 to 6 repeat the pair with channels of magnitude 0.8 to 1.2 and random
       phase under random hops. In slot 7 both users have amplitude 3,600 and channels of
       magnitude 1, so they differ only in phase. Slot 8 has users at shifts 0, 4 and 8 and
       slot 9 at 0, 3, 6 and 9, all of equal amplitude in group 6, two on PRB 10 and the others
       on PRB 3. Exactly the 19 users must be reported, each at its own first shift with its
       own cover code and bit (Hop estimate with users of equal energy)
     - R1
   * - ``nr_f1_hop_apart`` (after ``ring_resets`` in its run, ``+then=nr_f1_hop_apart``)
     - as ``nr_f1_hop_equal`` with two HARQ-ACK bits and users of equal amplitude. In slot 2
       two users on PRB 2 in group 17 share first shift 10 (cover codes 5 and 4) and two on
       PRB 7 in group 6 share shift 4 (cover codes 5 and 3), under hops of 0, 11, 3, 8, 7, 1,
       1, 11, 4, 10, 10, 10, 6 and 6 in symbols 0 to 13. Under random hops, slot 3 has users
       at shifts 2 and 6 on PRB 2 and 10 on PRB 7, and slot 4 at 1 and 4 on PRB 2 and 7 and
       10 on PRB 7. Exactly the 11 users must be reported in the same way
     - R1
   * - ``lte_hop_equal`` (third in its run, ``+then2=lte_hop_equal``)
     - LTE on 15 PRBs with format 1b and format 2 on the outer PRB of each band edge, after a
       subframe of noise. In subframes 2 to 6 two format 1b users (n_PUCCH 0 and 6) on PRB 1
       and two format 2 users (n_PUCCH 0 and 6) on PRBs 0 and 14 are 6 shifts apart, all of
       equal amplitude with channels of magnitude 1 and random phase, under the cell's own
       hop. Exactly the 20 users must be reported, the format 1b users at their own shifts
       with their own bits and the format 2 users with their own CQI
     - R1
   * - ``nr_f0_hop_equal`` (third in its run, ``+then2=nr_f0_hop_equal``)
     - NR format 0 in symbols 12 and 13 on 12 PRBs, format 1 off, after two symbols of noise.
       In slots 2 to 9 two users with a positive SR alone are 6 shifts apart on PRB 4, of
       equal amplitude with channels of magnitude 1 and random phase, under the cell's own
       hop. Exactly the 16 users must be reported, each at its own shifts in both symbols
     - R1
   * - ``nr_f1_hop_alike`` (third in its run, ``+then2=nr_f1_hop_alike``)
     - NR format 1 of length 12 with two HARQ-ACK bits on 12 PRBs, format 0 off, after a slot
       of noise. In each of slots 2 to 9 user A (first shift 0, cover code 5, bits 0) and user
       B (shift 6, cover code 2, bits 3) share PRB 4 and group 3 at amplitude 3,600, under the
       hops of 3GPP TS 38.211 for the cell's hopping identity 606. A's channel has magnitudes
       0.91 and 1.09 at random phases and B's is A's turned by one common random phase, both
       drawn anew in every slot. Exactly the 16 users must be reported (Hop estimate with
       alike channels)
     - R1; second review case 5
   * - ``nr_f1_hop_identity`` (third in its run, ``+then2=nr_f1_hop_identity``)
     - as ``nr_f1_hop_alike``, with one alike pair in each of two slots after a slot of noise:
       in slot 1 on PRB 4 and group 3 (cover codes 5 and 2) under the hops of hopping identity
       959, and in slot 2 on PRB 7 and group 29 (cover codes 0 and 4) under those of identity
       177. Exactly the 4 users must be reported (Hop estimate under the cell's hopping
       identity)
     - R1; second review case 5
   * - ``nr_f1_hop_crowded`` (third in its run, ``+then2=nr_f1_hop_crowded``)
     - NR on 24 PRBs with format 0 of one symbol in symbol 0 and format 1 of length 12 from
       symbol 2 with two HARQ-ACK bits, after a slot of noise. Two draws of two slots each. In
       the first slot two format 1 users on PRB 20 of the cell's group are at first shifts 0
       and 6, with channels of magnitude 1 whose inter-antenna phases are a quarter turn or
       more apart, under a hop of 0 in symbols 0 to 2 and 8 after. The second slot repeats
       the pair and adds one format 0 user on each of PRBs 0 to 15 in symbol 0, so the slot's
       reference symbols hold 18 detections, 16 of them in the format 0 domain. Exactly the
       40 users must be reported, the pair of the second slot at the same shifts, cover codes
       and bits as in the first (Hop vote with a crowded reference symbol)
     - R1
   * - ``lte``
     - LTE on 25 PRBs: formats 1 and 1a, three users in one PRB told apart by shift and cover
       code, and nine format 2 users with known CQI that hop between the band edges, two in
       each of four PRBs and one in a fifth. The ninth is not captured, so eight must be
       reported, word 0x17 must count the ninth user's 14 detections and bit 7 must be set
     - R1, R6; second review case 4
   * - ``nr_f2_rm``
     - NR format 2 with the (32,11) RM code, two symbols, 2-PRB resources: two adjacent users
       and a third in slot 9, and six users open at once in slot 13. Three slots are kept for the LLR
       input, so five are left for format 2. Slot 9's codewords are decoded long before slot
       13 starts. The five users of slot 13 at the lowest PRBs must be reported, and the user
       at PRB 50 is dropped and must be counted in ``STAT_SOFT0``, once for lack of a slot and
       once for its second-symbol job.
     - R7, R8; second review case 6
   * - ``nr_f2_high`` (after ``lte`` in its run, ``+then=nr_f2_high``)
     - NR format 2 on a full carrier of 273 PRBs with the PUCCH region at PRBs 253 to 272,
       one symbol, 3-PRB resources and A = 8. One user on PRBs 253 and 254, and symbol 8 is
       sent whole at one RE pair every 16 cycles after a start symbol at the same rate, so
       the passes run back to back. The user must be reported from one job for both PRBs
       with its payload 0xA5
     -
   * - ``nr_f2_polar``
     - as ``nr_f2_rm`` with a 20-bit payload (polar, E = 96 < N = 128), 3-PRB resources,
       adjacent users in slots 11 and 19, and two format 3 codewords on ``s_llr`` while the
       first halves of slot 19 wait in the soft bits
     - R7, R8
   * - ``nr_f2_eight``
     - as ``nr_f2_polar`` with other users: eight two-symbol users at non-adjacent PRBs in
       slot 16, after a slot without users in which the noise floor settles. The eight runs
       that the detector keeps for the second symbol and the eight soft-bit slots are all in
       use, and every user must be reported. Slot 17 carries no user, and slot 18 has eight
       more at PRBs 1, 5, 10, 15, 21, 28, 36 and 45. A format 3 codeword on ``s_llr`` sends
       its header and 16 of its 64 LLR beats halfway through slot 17, once slot 16's
       codewords are decoded, and pauses until 6,000 cycles after the last RE beat. It holds
       one slot over every first-symbol job of slot 18, so seven are left. The seven users at
       the lowest PRBs must be reported, and the user at PRB 45 is dropped and must be
       counted in ``STAT_SOFT0``, once for lack of a slot and once for its second-symbol job.
       The codeword must be reported once it completes. While it pauses it also holds the
       recovery engine, so slot 18's codewords are recovered and decoded after it.
     - R7, R8; second review case 6
   * - ``nr_f2_nine`` (after ``nr_f2_eight`` in its run, ``+then=nr_f2_nine``)
     - NR format 2 with the (32,11) RM code, two symbols, 2-PRB resources: nine users at
       non-adjacent PRBs in slot 6, one run more than the detector keeps for the second
       symbol. The eight users at the lowest PRBs must be reported. The ninth run, at PRB
       46, must count once in word 0x13 [23:16] and once in word 0x18 [15:0], set error bits
       2 and 9 and leave bit 10 clear, and give no report (Ninth format 2 run)
     - second review case 6
   * - ``llr``
     - 23 format 3 and 4 codewords on ``s_llr``: polar with repetition (E = 1200), with
       puncturing (E = 300), with shortening (E = 100), N = 1024 (E = 900), E = 4,608 on 16
       PRBs, RM with E = 96, one polar codeword whose CRC fails; six payloads of 12 to 19
       bits (6-bit CRC and parity-check bits, odd and even K, each rate-matching mode, the
       minimum-weight parity bit where E > K + 189); eight weak codewords (LLR amplitude 8 to
       12 against noise 14 to 18) in which the list paths compete; two RM codewords back to
       back, so the second waits for the RM decoder. Beside them, RE traffic on a carrier of
       2 PRBs inside a PUCCH region to PRB 5: two format 1 users and a format 2 user on both
       PRBs with a 4-PRB resource size, whose run only the carrier's last PRB closes. With the
       time-out at 8,192 cycles, four codewords come first. The first stops after 4 of its
       25 LLR beats and holds the recovery engine while the format 2 user's codeword is
       staged. The next header comes after exactly 8,192 idle cycles and must be taken at
       once and decoded. A codeword that pauses for 8,191 cycles must be decoded. The late
       beats of one that stops for 8,242 cycles must be dropped as a malformed header, and
       their ``tlast`` beat, which comes after another 8,192 idle cycles, is read as a header
       as well. Last come two time-outs of a header that still waits. ``m_rpt_tready`` is held
       low from an RM codeword on, so the RM decoder keeps its result and the next RM header
       waits for it. Its LLR beats stop for 8,212 cycles and ``m_rpt_tready`` returns with the
       first of them, which must not be taken at once. Then three polar codewords are sent with
       ``m_rpt_tready`` low again, and the fourth polar header, which the recovery engine does
       not take, waits in the same way. Both codewords must give no report, their late beats
       count as malformed headers, and the polar codeword after each must be decoded. The five
       time-outs, the four malformed headers, no slot in use at the end and the LLR input's
       error bit are checked
     - R10, R13; second review case 2
   * - ``llr_detection_off`` (after ``backpressure`` in its run, ``+then=llr_detection_off``)
     - NR format 2 on 20 PRBs, two symbols from symbol 8, 1-PRB resources, A = 8: a slot of
       noise, then symbols 0 to 8 of slot 4 with eight users at PRBs 0, 2 and so on to 14,
       whose first symbols take all eight soft-bit slots. Detection is turned off before
       symbol 9, and a polar codeword (A = 20, E = 200) on ``s_llr`` must then be decoded
       and reported. The eight first symbols must be given up and counted in word 0x18
       [31:16] and error bit 10 (Detection off before the LLR input)
     -
   * - ``shared_data``
     - NR on 36 PRBs with shared-channel QPSK in 20 PRBs of every symbol and five real
       users (formats 0, 1 and 2); the exact report set bounds the false detections. Then
       the detection cut phases: detection turned off in symbol 12 of slot 8 while its RE
       beats flow, on again for a start symbol and slot 10 without symbol 13, and off once
       more to close slot 10 (Detection cut)
     - second review case 1
   * - ``mid_symbol`` (after ``shared_data`` in its run, ``+then=mid_symbol``)
     - NR on 12 PRBs with a PUCCH region of PRB 8 alone: a clean start and a format 0 user
       in slot 1, then detection turned off and on again in symbol 13 of slot 2 ahead of
       its region PRB, which holds a format 0 user. The detector must leave the rest of that
       symbol, clear its words and calibrate again from symbol 11 of slot 3, so the format
       0 user of slot 3 is reported from symbol 13 alone (valid 0) and the user of the cut
       symbol not at all (Detection restart in mid-symbol)
     -
   * - ``overflow``
     - NR on 100 PRBs: symbol 12 at one RE pair every ``PASSES/2`` cycles (7 at 24 lanes)
       overflows the RE delay at PRB 73; symbol 13 follows once the backlog is gone; format 0
       users before and after the first lost pair. ``overflow_pulse`` must be high exactly
       3 cycles after the handshake of the first dropped beat and in no other cycle. The
       PUCCH region is PRB 5 alone, so the start symbol's one noise sample still waits when
       symbol 12 starts, symbol 12 calibrates again, and the user of PRB 5 must be reported
       from symbol 13 alone (valid 0). The users outside the region give no report. Symbol 0
       of slot 3, without users, follows at the rate of symbol 12 and overflows again. The
       bench clears the error word's bit 0 as soon as it reads it set, during the first
       episode, and the bit must read clear from then on until the second episode's first
       dropped beat and set after it. The overflow count holds the pairs of both episodes.
     - R11
   * - ``backpressure``
     - LTE with group hopping: eight format 1b users and two format 2 users, with
       ``m_rpt_tready`` high for 2 cycles in every 1,002. Once the first report has left,
       word 7 is written from two bits to one while seven table reports wait: headers shown
       after the write's answer must carry A = 1 and payloads bit 0 alone, and none may be
       shown while the write is under way
     -
   * - ``ring_resets``
     - traffic for the reset run: NR formats 0 and 1 on 24 PRBs, and an RM and a polar
       codeword on ``s_llr`` halfway through the RE beats
     - R5
   * - ``rm_saturated`` (after ``nr_f2_rm``)
     - 18 RM codewords on ``s_llr`` with E = 32 whose LLRs agree in sign with the codeword.
       All eight A = 7 payloads (0x4f among them) whose codeword is 1 on the four rows of one
       index group (b = c + 8d) and whose winning transform sums their LLRs of -128 to +512,
       and two such payloads of other groups for each A from 8 to 11, with the other LLRs 15
       to 50 in magnitude. A = 7, payload 0x4f gives metric 1,409. Two A = 11 codewords at
       full saturation (-128 and +127) sum eight rows to +1,024. Each must be reported with
       its payload and the exact transform's metric
     -
   * - ``nr_f2_shift15`` (after ``nr_f2_polar``) and ``nr_f2_shift14`` (after
       ``table_full``)
     - one slot of eight one-symbol, one-PRB NR format 2 users in symbol 8 (A = 8), of
       amplitude 6,000 to 12,000 against noise 250, antenna 0 of user k in octant k and
       antenna 1 in octant k + 3, with the LLR shift at 14 and the estimate shift at 15 or
       14. The estimates take both signs in I and Q, at most 4 in magnitude under 14 and 2
       under 15, and every report must match the model
     -
   * - ``llr_waiting`` (after ``llr``)
     - bench codewords with the time-out at 8,192 cycles and ``m_rpt_tready`` low. An RM
       header waits behind a held RM result, and a polar header waits for a slot behind ten
       held polar codewords. Words 0x1B and 0x20 are read 1,500 cycles before the time-out
       expires and 600 cycles after, while the header still waits: the count must rise by one
       and bit 11 must be set at the expiry. Once ``m_rpt_tready`` is high again the held
       codewords must be reported, the header must give no report and no second count, and
       word 0x19 must stay 0
     -
   * - ``report_reset`` (after ``overflow``)
     - a bench RM codeword's header beat, and then its payload beat, waits on ``m_rpt``.
       ``rst_n`` falls 0.05, 0.45 and 0.95 of a period after edge X, and ``m_rpt_tready`` is
       high only in the cycle that ends at edge X + 3, the first at which the core is in
       reset. ``m_rpt_tvalid`` must be low in that cycle, so no beat is taken
     - R4
   * - ``table_full``
     - NR on 64 PRBs: 64 format 1 users of length 8 fill all 256 table entries (four cover
       codes each) in their first symbol. Two of them use a first shift 8 apart from the
       rest, so their keys take the indices of the user two PRBs above, whose keys are then
       stored past their own index. Those four users go on for four symbols and are found
       in the full table, the others fall silent. A format 0 user in symbol 13 finds no
       entry and is dropped and counted.
     - R1
   * - ``nr_f2_floor`` (third in its run, ``+then2=nr_f2_floor``)
     - NR on 64 PRBs, all in the PUCCH region, with format 1 in symbols 0 to 5 and format 0
       in symbols 12 and 13 on, and one-symbol format 2 in symbol 10 with 16-PRB resources
       and A = 10 (RM). After a slot of noise, symbol 10 of slot 2 holds four users of 16 PRBs
       at PRBs 0, 16, 32 and 48, amplitude 4,000 and channel magnitude 1. Exactly the four
       users must be reported, each on 16 PRBs with its payload, and the floor (word 0x11)
       must match the model (Noise floor under format 2 users)
     -
   * - ``nr_f2_floor_power`` (third in its run, ``+then2=nr_f2_floor_power``)
     - as ``nr_f2_floor`` on 18 PRBs with two-symbol format 2 from symbol 10, 7-PRB
       resources and A = 26 (polar): users at PRB 0 (5 PRBs, amplitude 6,222), PRB 7 (5 PRBs,
       6,609) and PRB 13 (2 PRBs, 3,232, channel magnitudes 0.79 and 0.77). All three must be
       reported with their payloads
     -
   * - ``nr_f1_data_floor`` (third in its run, ``+then2=nr_f1_data_floor``)
     - NR format 1 of length 12 with two HARQ-ACK bits on 24 PRBs, all in the PUCCH region,
       format 0 off. Two draws, each a slot of noise and two loaded slots. In every symbol of
       a loaded slot, shared-channel QPSK data with one channel per PRB fills PRBs 0 to 15,
       and one format 1 user of random group, shift, cover code and bits sits on each of PRBs
       16 to 23 under the hops of the cell's hopping identity (859, drawn by the case). The
       data has the users' amplitude (3,600) in the first loaded slot and 11,400, 10 dB more,
       in the second. Exactly the 32 users must be reported, and the floor (word 0x11) must
       match the model (Noise floor under shared-channel data)
     - second review case 1

The sign-off command takes at most twelve runs, so eleven runs judge a second case after the
first (``+test=NAME +then=NAME2``), and nine of them a third (``+then2=NAME3``). The runs
with three cases are:

* ``nr_f01``, ``nr_f1_hop`` and ``nr_f1_hop_equal``
* ``lte``, ``nr_f2_high`` and ``lte_hop_equal``
* ``nr_f2_rm``, ``rm_saturated`` and ``nr_f1_hop_alike``
* ``nr_f2_polar``, ``nr_f2_shift15`` and ``nr_f1_hop_crowded``
* ``nr_f2_eight``, ``nr_f2_nine`` and ``nr_f2_floor_power``
* ``llr``, ``llr_waiting`` and ``nr_f1_data_floor``
* ``shared_data``, ``mid_symbol`` and ``nr_f1_hop_identity``
* ``overflow``, ``report_reset`` and ``nr_f2_floor``
* ``table_full``, ``nr_f2_shift14`` and ``nr_f0_hop_equal``

The other two runs are ``backpressure`` with ``llr_detection_off`` and ``ring_resets`` with
``nr_f1_hop_apart``. The two cases added last went to the runs of ``llr`` and
``shared_data``. In the simulator (seed 1) the first grew from 167,659 to 590,845 cycles and
is now the longest run, ahead of ``nr_f01`` with its two hop cases (545,196 cycles). The
second grew from 174,444 to 289,178 cycles (174,429 and 289,164 in Verilator). Between two
cases the bench resets the core, which returns the configuration, the status words and the
error word to their defaults, and it then runs the next case from its configuration writes
as it runs the first.

Every run also checks these in every cycle:

* ``m_fwd`` repeats every accepted ``s_re`` beat exactly three cycles later, and
  ``m_fwd_tvalid`` is low in every other cycle.
* ``m_rpt_tvalid`` stays low before the first report of the case and while the core is in
  reset (R4).
* ``m_rpt_tdata`` and ``m_rpt_tlast`` hold while ``m_rpt_tvalid`` is high and
  ``m_rpt_tready`` low.

The ``ring_resets`` case gives traffic and configuration only. Its expected reports and
status hold for an uninterrupted run. The testbench takes the reset sequence from the rules
of the interface specification: each reset alone in mid-traffic, after an odd and after an even
number of earlier accesses, and an access in the first cycle after each reset. While the
core resets go on it checks the forward path, the ring answers and the configuration read
back, not the reports. A third pass of the case after the core resets is judged in full.

The RTL follows the detector section. In run ``signoff-detrtl`` (bench only, 24 lanes) all
12 runs pass against these cases, and the detector's unit bench passes its model checks and
all 6 of its cases with 2 rows (seeds 1 to 3) and 4 rows (seeds 1 and 2). Before the change,
in run ``signoff-detspec``, all 12 runs failed on reports or on status word 1, the noise
floor, while the forward path, ``s_re_tready``, the resets and the ring passed in every run.

The two format 0 users of PRB 12 in ``nr_f01`` are 30 dB apart (29.9 dB in their
energies), the weak one 10 dB above the noise per RE. The binding test is the pair test's
``E2 >= 2 (T - E1 - E2)``, which the weak user passes by 5.5 dB in symbol 12 and 6.9 dB in
symbol 13, and the noise test by 11.1 and 11.6 dB, so the thresholds would admit about
35 dB at this noise. The model of the scaled energies that the exact ones replaced, run on
the same input, did not find the weak user in either symbol and reported only the strong
one. It also reported the lone user of PRB 1 in the start symbol, and its floor started at
638,212 energy units after PRB 0's three users against 4,107 from the start symbol's
quietest PRB.

R2 is covered at the ports by users in groups 26 to 29, whose reports need the groups that
the last computed pass drains; the count of 360 results per PRB is inside the block and is
checked by the RE path's unit bench, which compares every correlator result with the model.
Findings R3, R12 and R14 are covered by layout runs, and
R4 also by the four-state check after reset.

.. list-table:: Case sizes at 24 lanes
   :header-rows: 1

   * - case
     - RE beats
     - LLR beats
     - reports
     - input cycles
     - minimum drain
   * - ``workload``
     - 6,552
     - 0
     - 7
     - 104,831
     - 4,207
   * - ``nr_f01``
     - 5,760
     - 0
     - 16
     - 97,919
     - 4,207
   * - ``lte``
     - 4,500
     - 0
     - 12
     - 76,499
     - 4,207
   * - ``nr_f2_rm``
     - 3,120
     - 0
     - 8
     - 53,039
     - 4,248
   * - ``nr_f2_polar``
     - 3,120
     - 74
     - 9
     - 53,039
     - 4,260
   * - ``nr_f2_eight``
     - 4,992
     - 65
     - 16
     - 90,912
     - 4,207
   * - ``llr``
     - 144
     - 1,548
     - 34
     - 52,109
     - 20,000
   * - ``shared_data``
     - 3,456
     - 0
     - 6
     - 58,751
     - 4,207
   * - ``overflow``
     - 4,800
     - 0
     - 1
     - 70,299
     - 8,757
   * - ``backpressure``
     - 4,500
     - 0
     - 10
     - 76,499
     - 16,231
   * - ``ring_resets``
     - 2,016
     - 38
     - 5
     - 34,271
     - 4,207
   * - ``table_full``
     - 4,608
     - 0
     - 8
     - 78,335
     - 4,207
   * - ``mid_symbol``
     - 1,152
     - 0
     - 2
     - 21,274
     - 4,207
   * - ``nr_f2_nine``
     - 1,872
     - 0
     - 8
     - 31,823
     - 4,207
   * - ``rm_saturated``
     - 0
     - 90
     - 18
     - 810
     - 4,000
   * - ``nr_f2_shift14``, ``nr_f2_shift15``
     - 576
     - 0
     - 8
     - 9,791
     - 4,219
   * - ``llr_waiting``, ``report_reset``
     - 0
     - 0
     - 0
     - 0
     - 4,000
   * - ``nr_f1_hop``
     - 6,048
     - 0
     - 4
     - 102,815
     - 4,207
   * - ``nr_f1_hop_equal`` (third in its run, ``+then2=nr_f1_hop_equal``)
     - 18,144
     - 0
     - 19
     - 308,447
     - 4,207
   * - ``nr_f1_hop_apart``
     - 8,064
     - 0
     - 11
     - 137,087
     - 4,207
   * - ``lte_hop_equal`` (third in its run, ``+then2=lte_hop_equal``)
     - 15,120
     - 0
     - 20
     - 257,039
     - 4,207
   * - ``nr_f0_hop_equal``
     - 2,592
     - 0
     - 16
     - 44,063
     - 4,207
   * - ``nr_f2_high``
     - 6,552
     - 0
     - 1
     - 104,831
     - 4,207
   * - ``llr_detection_off``
     - 5,520
     - 26
     - 1
     - 97,572
     - 4,207
   * - ``nr_f1_hop_alike``
     - 18,144
     - 0
     - 16
     - 308,447
     - 4,207
   * - ``nr_f1_hop_crowded``
     - 20,160
     - 0
     - 40
     - 342,719
     - 4,207
   * - ``nr_f2_floor``
     - 11,520
     - 0
     - 4
     - 195,839
     - 4,416
   * - ``nr_f2_floor_power``
     - 3,456
     - 0
     - 3
     - 58,751
     - 4,207
   * - ``nr_f1_data_floor``
     - 24,192
     - 0
     - 32
     - 411,263
     - 4,207
   * - ``nr_f1_hop_identity``
     - 6,048
     - 0
     - 4
     - 102,815
     - 4,207

The detection cut phases of ``shared_data`` add 3,456 RE beats (1,296 in the cut segment and
2,160 after the restart) and about 70,000 cycles to its run. The bench's own codewords of
``llr_waiting`` and ``report_reset`` take about 30,000 and 14,000 cycles. Together the
twelve runs take 4,093,807 cycles in the simulator (seed 1). Only the workload and
``nr_f2_high`` run at the carrier's 16 cycles per RE pair. The other cases send one RE pair
every ``PASSES + 2`` cycles (17 at 24 lanes), apart from the fast symbol of ``overflow``,
and feed only the symbols that carry users, which the block allows because the RE index
restarts at every ``tlast``. Every case starts with the symbol before its first one, because
the detector takes the first symbol after detection is turned on as its start symbol and
reports nothing in it (specification, detector section "Floor start"). That symbol carries
only noise, drawn from a generator of its own so that the other symbols' noise does not
depend on it, except in ``nr_f01``, which places users in it. ``nr_f2_eight`` starts with
its quiet slot and needs no extra symbol, and so do ``nr_f1_hop``, the other hop cases,
``llr_detection_off``, ``nr_f1_data_floor``, ``nr_f2_floor`` and ``nr_f2_floor_power`` with
the noise they start with. ``nr_f2_floor`` and ``nr_f2_floor_power`` then send only the
format 2 symbols of their users' slot. ``nr_f2_high`` starts with symbol 13 of the slot
before its user's. In ``nr_f1_hop`` and ``nr_f2_high`` the noise is 250 LSB per component,
so the users (amplitudes 3,400 to 5,000) are about 20 dB above it. In the workload the start
symbol is a full carrier at the same rate, and the measured symbol begins at RE beat 3,276.

Model against the transmitted users
-----------------------------------

``make_cases.py`` compares the expected reports with what was transmitted and prints the
result, which is also kept in each case's ``users.txt``. At 20 dB SNR every transmitted
user is reported with its payload, with these differences, which the cases keep on purpose:

* ``overflow``: the two format 0 users after the first lost RE pair are reported from
  symbol 13 alone and marked not valid.
* ``nr_f01``: the four users of the start symbol (``start_a`` to ``start_d``) give no
  report, as the start symbol requires.
* ``nr_f01``: the format 0 user of slot 3 sends only in symbol 12 and is reported with one
  symbol detected and marked not valid.
* ``shared_data``: one data PRB passes the format 2 DMRS test and gives one RM report for a
  user that does not exist. RM payloads carry no CRC, so this is the bounded false report
  of the case. No data PRB gives a format 0 or 1 report.
* ``llr``: the codeword with the failing CRC is reported with its CRC flag clear. Two of the
  weak codewords (``weak_g`` and ``weak_h``) decode to a wrong payload and fail their CRC.
  The weak codewords are there to make the list paths compete, so the model's choice,
  right or wrong, is what the bench expects.
* ``table_full``: the 60 users that fall silent after their first symbol give no report,
  and the format 0 user of symbol 13 is dropped by the full table. Each of the four users
  that stop after four of their eight symbols is also reported under cover code 2, which
  equals cover code 0 over the symbols sent.
* ``nr_f2_rm``: the user of slot 13 at PRB 50 finds no slot and gives no report.
* ``nr_f2_eight``: the user of slot 18 at PRB 45 finds no slot and gives no report.
* ``nr_f2_nine``: the user at PRB 46 is the ninth run of its symbol, finds no slot and gives
  no report.
* ``lte``: the format 2 user ``cqi_14`` is the ninth of the subframe and is not captured.
  The two users of PRB 1 have the same report key, so ``users.txt`` pairs their reports
  crosswise and lists both as wrong payloads, although each payload is reported. The same
  holds for the two format 2 users of subframe 2 in ``lte_hop_equal``.
* ``llr``: the two codewords ended by the time-out while their header waits give no report.
* ``llr_detection_off``: the eight format 2 users send only their first symbol and give no
  report.

The hop cases, ``nr_f2_floor``, ``nr_f2_floor_power`` and ``nr_f1_data_floor`` must give
exactly the users sent, and ``make_cases.py`` stops unless they do (Hop estimate with users
at shifts 0 and 6). No case is a listed miss at present.

Listed misses
~~~~~~~~~~~~~

A case whose model reports are known not to be the users sent stays in the bench as a
listed miss (``LISTED_MISSES`` in ``make_cases.py``), so that the block is still compared
with the model on it. Its exact-report check still runs. When the check fails, the case is
written with the model's reports as the expected ones, and ``users.txt`` starts with the line
``listed miss, NAME: the model's reports are not the users sent`` and the faults found.
When the check passes, the generator stops, because the case must then leave the list and
be judged like the other hop cases.

``make unit-listed-misses`` (part of ``make unit``) first compares the cases whose
``users.txt`` in ``tests/cases`` states a miss with ``LISTED_MISSES`` and fails when the two
differ. A case taken off the list while its files still state the miss would otherwise no
longer be judged. It then runs ``tests/unit/listed_misses/run.py``, which makes each listed
case in ``build/listed_misses`` and prints its faults under ``EXPECTED FAILURE``. It fails if
a listed case passes the exact check, if generation stops for any other reason, or if the
case in ``tests/cases`` does not state the miss in its ``users.txt``.

The list is empty since the cell's hopping identity decides tied hop estimates (commit
05558ff). ``nr_f1_hop_alike`` and ``nr_f1_hop_identity``, the two cases listed before it, now
give exactly the users sent (Hop estimate with alike channels). With nothing listed the test
passes in under a second.

With ``nr_f1_hop_alike`` still listed, we saw the test fail on three wrong inputs, each in a
scratch tree with copies of the model, the case and the test (the model of release 1.6 for
the first and the third, that of the reference list and floor change for the second), and each
ending with ``LISTED MISSES UNIT FAIL`` and exit 1:

* ``nr_f1_hop`` named on the command line, which passes the exact check: ``unexpected pass``,
* user B's two antenna gains swapped in ``case_nr_f1_hop_alike``, so that the channels are no
  longer alike: ``unexpected pass``,
* the miss line deleted from the case's ``users.txt``: ``does not state the miss``.

On the current tree, in a copy outside the repository, ``make unit-listed-misses`` ended with
``LISTED MISSES UNIT FAIL`` on each of these:

* the miss line added to the ``users.txt`` of ``nr_f1_hop`` alone: ``misses stated in
  tests/cases: nr_f1_hop, LISTED_MISSES:`` (empty),
* ``nr_f1_hop`` added to ``LISTED_MISSES`` alone: the same comparison, the other way round,
* both: the comparison passes, and the case's run (22 s) gives ``unexpected pass``.

The four format 1b users of ``backpressure`` with odd n'(n_s) are compared after the host's
remapping of the reported bits that the candidates and reports unit specifies.

Regenerating the cases
----------------------

``make cases`` runs ``python3 model/make_cases.py --jobs 4``, which rewrites every folder
under ``tests/cases/`` on four processes. The cases are made for one lane count
(``--lanes``, 24 by default), because the overflow case and the busy count depend on it.
Every random draw comes from a NumPy generator seeded per case, so a second run gives the
same bytes. The model needs Python 3.11 with the packages in ``model/requirements.txt``.
With the four cases of the hop vote's reference list and the noise floor, ``--jobs 12``
wrote all 30 cases in 3 minutes, most of it the longest hop cases (about 2 minutes each). On
commit 4bcc000, ``python3 model/make_cases.py --jobs 4 --out`` into an empty folder outside
the repository wrote all 32 cases in 3 min 53 s (11 min 56 s of processor time), and ``diff
-r`` found that folder equal to ``tests/cases``. We did not time ``--jobs 12`` on this
commit.

Unit tests
----------

``make unit`` runs twelve tests, two at a time, and ``make ci`` runs it first. The RTL
benches among them are built with the simulator's two-state build into one executable each,
through ``tools/unit_sim.py``. Until commit 9dbb090 the scripts called Verilator directly,
although the simulator serves this step. On commit db3dbbf, with DRC runs beside it, the
four took 27 s from empty build folders, most of it the detector bench, and gave
the same per-case counts as before. The detector bench with mutant 106 written into a copy of
``detector.sv`` still failed ``restart_mid`` on the status words (floor 615,558 against
610,890). With the report count bench added (commit 23aa99b), ``make unit`` took 28 s from
an empty build folder, and the report count bench alone took under 2 s. With the polar
decoder's RTL bench and the SRAM gate bench added, all seven passed in 31 s from empty build
folders, and in 41 s in a second such run while other jobs loaded the machine. The two new
benches take about 2 s and 3 s alone. With the ring bench added, ``make unit`` took 39 s.
With the listed misses added it took 2 min 19 s, nearly all of it the model's run of
``nr_f1_hop_alike`` (139 s), which starts first and runs beside the others. On commit
4bcc000, with the identity bench added and no listed miss left, all twelve passed in 39 s
in a copy of the tree with no build folder, and in 37 s in the working tree with its build
folders in place. The identity bench alone took 9 s from an empty build folder.

The register-ring bench had not been run since the configuration words got reset values
other than 0: its shadow still reset words 7, 8, 9 and 11 to 0, and a run at the commit of
the power record gave 1,336 errors in 575,222 checks and ``BENCH FAIL``, with exit 0. The
shadow now takes the reset values of the Interface's configuration words, and the run passes
(0 errors, on the RTL with the word clock gates too). It ends with ``$finish`` either way,
so ``make unit-ring`` reads ``BENCH PASS`` from its log.

.. list-table::
   :header-rows: 1

   * - test
     - what it checks
   * - ``tests/unit/tables/test_tables.py``
     - the standard tables of the model and the RTL's copies of them, below
   * - ``tests/unit/polar/test_polar_model.py``
     - the polar model against py3gpp's reliability ranking and CRC, decoding, and the
       polar constants of the RTL
   * - ``tests/unit/detector/run.py``
     - the detector model's shares and energy bounds, and the detector RTL against the model
       in 8 cases (4 rows, seed 1), ``restart_mid`` and ``high_region`` among them (below)
   * - ``tests/unit/re_path/run.py``
     - every correlator result of the RE path RTL against the model in 3 cases (4 rows)
   * - ``tests/unit/report_count/run.py``
     - the sent-report count of ``rpt_output`` in every cycle until it passes 2^18, and both
       beats of every report against the table report or decoder result that made it (below)
   * - ``tests/unit/polar/run.sh``
     - the polar decoder RTL against the model in 36 codewords, a reset in mid-job and two
       rejected jobs (below)
   * - ``tests/unit/sram_gate/run.py``
     - the read data of both gated SRAM wrappers against their macro models on the free
       clock in every cycle, and the gated clock's edges (below)
   * - ``tests/unit/ring/ring_tb.sv`` (``make unit-ring``)
     - four register-ring nodes in a chain: every access against a shadow of each node's
       configuration, with ring and core resets in mid-traffic (below)
   * - ``tests/unit/rm_decoder/run.py``
     - payload, metric, key and A of the RM decoder against the model in 690 codewords, among
       them 60 whose exact transform reaches +512 in a first-stage sum (four LLRs of -128 in
       one index group), 8 of A = 11 whose winner reaches +1,024 in a second-stage sum
       (``layer``: eight LLRs of -128 that the winner's mask and u negate together) and E of
       20 to 64 with negated lanes. The third-stage sum (``spread2``) cannot reach +2,048 and
       ``total`` cannot reach +4,096: no mask and u of the code negate all 16 rows of a half
       (a search over all 32 masks and 16 values of u's bits 1 to 4 with the model's basis
       found none), and an LLR is at most +127. A mutant that keeps either of them one bit
       short at its positive end therefore changes no result.
   * - ``tests/unit/soft_mrc/run.py``
     - every LLR pair of ``soft_mrc`` against the model for each of the 256 pairs of estimate
       and LLR shifts, on NR PRBs with channels of every phase from 2^7 to 2^15 and LTE groups
   * - ``tests/unit/listed_misses/run.py``
     - that the cases stating a miss are those listed, and that every listed miss still fails
       the exact-report check and is stated in its ``users.txt`` (Listed misses)
   * - ``tests/unit/identity/run.py`` (``make unit-identity``)
     - the hopping identity search of ``cand_identity`` against a reference and the model's
       ``HopIdentity``, in 78 checks of the hop table (below)

The detector case ``restart_mid`` turns detection off at the sixth PRB of a symbol and on
again in its ninth, with a PUCCH region of PRB 10 alone. The RE delay still writes and sends
on the symbol under way, so its PRBs 7 to 15 reach the detector after the restart. The run
expects the detector to leave them and start from the next PRB 0, the model's detector being
started afresh at the next symbol. Events and jobs that the cut symbol gave before the restart
are left out of the comparison, since the model cannot say which PRBs were finished then;
any that it gives after the restart stay in and fail the run. The case compares the status
words too, whose floor moves if a cut PRB's sample is taken.

The detector case ``high_region`` puts the PUCCH region at PRBs 64 to 71 of a 72-PRB carrier
and sends one RE pair every 8 cycles, so at 4 rows the passes run back to back and the first
pass-0 beats of consecutive PRBs are 96 cycles apart. Format 2 users start at PRBs 64 and 68.
Their jobs carry their first PRBs only if the DMRS sequence reaches PRB 64 within those 96
cycles.

The report count bench drives ``rpt_output`` at its own ports, as ``uci_reports`` does. Table
reports are pushed back to back whenever the queue has room, and decoder results are held on
both inputs until they are taken. The slot and the configuration fields of the headers change
only while the queue is drained, as at the end of a scan. ``m_rpt_tready`` follows a random
pattern with stalls of up to 500 cycles. The run sends 262,208 reports (seed 1, about 1.5
million cycles, 1.2 s) and fails on any of these:

* ``sent`` differs from the bench's own count in any cycle, the count taking each report in
  the second cycle after its payload handshake,
* a beat changes while it waits for ``m_rpt_tready``,
* ``tlast`` is missing on a payload beat or set on a header beat,
* a header matches no report that went in, or its payload differs,
* a report that went in has not left at the end,
* no report leaves for 20,000 cycles, the run ends short of 2^18 + 16 reports, the build
  fails, or the bench gives no result within 60 s.

The headers are formed in the bench from the fields of the interface specification (Reports).
The order of reports is free, so a received report is matched against all those still out.
We saw each check fail once on a scratch copy of the bench with one wrong expectation, and the
run and build checks on a short run, a short time limit and a broken source.

The polar decoder's RTL bench decodes the model's cases through a stand-in for the soft-bit
memory, with random read stalls and read latency and random backpressure on the result. The
cases are 36 codewords, six for each N from 32 to 1024 (seed 1), and each result is compared
bit for bit with the model's CRC verdict, metric and payload. The first codeword is offered in
the first cycle after a reset that cuts a job short, and a job out of range and one whose code
cannot be built must both be rejected. The status counters are checked at the end. The run
takes about 110,000 cycles and 2 s from an empty build folder. It was left out of ``make
unit`` while the benches were built in Verilator, because the five tests then took 58 s, and
it is now part of it as ``unit-polar-rtl``. The bench ends with ``$finish`` whether it passes or
not, so ``run.sh`` reads the verdict from its log and fails on a non-zero exit or a missing
``BENCH PASS``. A scratch copy of ``run.sh`` that replaced the expected payload of the first
case gave ``37 passed, 1 failed`` with ``FAIL case after reset``, and exit 1.

The SRAM gate bench places each gated wrapper (``sram_256x64``, ``sram_128x64``) beside its
macro model clocked by the free clock with the same ``ce_in``, and drives all four with one
stimulus. The 128-word pair takes the low seven address bits. The bench first writes every
address and then reads address 0, so the memories and outputs start equal. From the cycle
after that read, ``read_data`` of each wrapper is compared with its reference after every
rising edge. Traffic comes in bursts of 1 to 64 back-to-back accesses between idle stretches
of 0 to 4,999 cycles. The bursts mix reads and writes, often start with a read in the first
cycle after an idle stretch, and read addresses that were just written. Pulses of
``scan_en`` (1 to 12 cycles, or 40 to 439 in one of eight) fall in idle and access cycles
alike, and the other inputs keep changing while ``enable`` is low. Resets of 1 to 20 cycles
come about every 2,000 cycles with ``enable`` low, as the parents hold their registered
enables clear in reset, and half of them are followed by an access in the first cycle after
the reset. Each input change comes at a random point of either clock phase, so a gate whose latch is missing or open in the wrong phase gives an early or
extra edge. The run fails on any of these:

* a gated wrapper's ``read_data`` differs from its reference,
* a reference's output differs from the bench's own copy of the memory, which gives read data
  one cycle after a read and holds it until the next read,
* a gated clock rises in a cycle without ``enable``, ``scan_en`` or reset, or misses such a
  cycle,
* the run holds fewer than 1,000 reads, writes or back-to-back accesses, no read after an idle
  stretch of 1,000 cycles or more, fewer than 100 reads after an idle stretch or of the
  address written in the cycle before, or fewer than 100 cycles with ``scan_en`` high among
  idle cycles and among accesses, fewer than 100 resets, or fewer than 30 accesses in the
  first cycle after a reset,
* the build fails, fewer cycles are checked than asked for, or the bench gives no result
  within 60 s.

The edge check is needed because a gate that never closes gives the same read data, the
macro still having ``ce_in``. Two seeds of 1,000,000 checked cycles each give 96,704 and
93,209 reads, 2,999 and 2,896 of them in the first cycle after an idle stretch (197 and 216
after one of 1,000 cycles or more), 18,564 and 17,894 reads of the address written in the
cycle before, 109,882 and 105,908 cycles with ``scan_en`` high, and 500 and 524 resets with
278 and 291 accesses in the first cycle after one. Before the resets were added, the bench
also passed in the simulator's four-state mode (seed 1, 200,000 cycles), which is not part of
``make unit``; that mode was not run again.
We saw each check fail once on a wrong copy in the build folder, built with
``tools/unit_sim.py`` and run with seed 1:

.. list-table::
   :header-rows: 1

   * - wrong copy
     - first failure
     - checks failed
   * - gate enable tied to ``write``
     - edge 257, the first read: gated 0, reference ``102aceb9af8e2597``
     - reference, edges
   * - gate enable and ``ce_in`` tied to 1
     - edge 258, an idle cycle: the gated output took a new word
     - reference, edges
   * - gate enable tied to 1, ``ce_in`` kept
     - edge 258: a gated edge in an idle cycle
     - edges
   * - gate enable without its reset term (``enable`` alone)
     - edge 2,709, in a reset: no gated edge
     - edges
   * - gate test enable tied to 0
     - edge 685, ``scan_en`` high in an idle cycle: no gated edge
     - edges
   * - clock gate model without its latch (``GCLK = CLK & (ENA | SE)``)
     - edge 312: the read meant for edge 313 taken in the high phase before it
     - reference, edges
   * - clock gate model with its latch open while the clock is high
     - edge 312, as without the latch
     - reference, edges
   * - 256-word macro model that also puts the write data on its output
     - edge 262
     - expected
   * - a run of 3,000 cycles
     - the minimum counts
     - coverage

The identity bench drives ``cand_identity`` alone from a command file, with a stand-in for
the estimate engine that gives each tie mask 53 cycles after its launch, and prints the hop
table (ready bits and hops) once the search is idle. A reference in ``run.py`` takes the same
items without timing, and the model's ``HopIdentity`` takes them as well, so every decision
is compared three ways. Each scenario runs once with a table after every item and once with
its items 850 cycles apart, less than one NR search (1,029 cycles), so that they queue. The
scenarios are:

* pairs tied in every estimate between the true hop and the hop 6 away, under hopping
  identities 959 (slot 1), 177 (slot 2) and 1023 (slot 127),
* four NR draws, each with a random configuration, and four LTE draws, two slots each, with
  masks of up to five hops, one estimate in ten wrong and one in five from a profile,
* an LTE pair under identity 507, which the search must skip,
* evidence of exactly 160 and of 159 eighths of a bit, the 20-bit bound and just below it,
  ending on a mask of each size from 1 to 12 hops,
* a slot whose ties are still open when the next slot starts,
* a tied symbol whose entries the queue head clears, which must stay not ready (items one at
  a time only),
* eleven estimates one engine time apart, which overfill the search's four items, and a new
  slot that finds them full and gives the slot's search up.

Two checks of the reference come first. Its hops of identity 959 in slot 1 must equal the
sequence written into the test, and the tied pair of that slot must narrow the fitting
identities to 959 alone (168, 30, 9, 3 and then 1 left after each tied symbol). The run fails
on a table that differs, a table taken while the search is busy, a decision on which the
model disagrees, or no end within 120 s. All 78 checks passed on commit 4bcc000, in 9 s from
an empty build folder. The commit that added the bench (05558ff) records eleven faults
planted in the RTL one at a time and each caught. We did not repeat them.

Standard tables
~~~~~~~~~~~~~~~

The model holds three tables typed in from the standards: the NR low-PAPR base sequences of
length 12 (3GPP TS 38.211, section 5.2.2.2), the LTE base sequences of length 12 (3GPP TS
36.211, section 5.5.1.2) and the RM basis of TS 38.212 table 5.3.3.3-1, whose rows 0 to 19
give the LTE (20,A) code. Neither the standards' text nor a Python package that holds these
tables is on this machine, so no test compares the entries with the standards.
``test_tables.py`` checks instead the properties that a wrong entry is likely to break, and
that the RTL holds exactly the model's tables.

.. list-table::
   :header-rows: 1

   * - check
     - condition
     - found
   * - shape
     - 30 rows of 12 phi values from -3, -1, 1 and 3 in each base-sequence table, 32 rows of
       11 bits in the RM basis
     - as stated
   * - distinct rows
     - the 30 rows of a table, each under all 12 cyclic shifts of its REs and all four
       quarter turns, give 1,440 different sequences
     - as stated, and rows of different groups differ in at least 2 REs under any shift
       and turn
   * - PAPR
     - at most 3.0 dB (NR) and 4.25 dB (LTE), from an inverse DFT oversampled 64 times
     - at most 2.80 dB (NR group 29) and 4.09 dB (LTE group 6)
   * - wrong-group shares
     - the largest share of one user's energy in one hypothesis of a wrong group, and in two,
       equal the table of the specification's detector section to three decimals
     - 0.5139 and 0.6979 (NR), 0.4563 and 0.6647 (LTE)
   * - (32,A) minimum distance
     - smallest weight over all 2^A - 1 nonzero payloads, for A = 1 to 11
     - 32, then 16 for A = 2 to 6, 12 for A = 7 to 10, and 10 for A = 11
   * - (20,A) minimum distance
     - the same on rows 0 to 19
     - 20, then 10 for A = 2, 8 for A = 3 to 6, 6 for A = 7 to 10, and 4 for A = 11
   * - phase ROM
     - ``rtl/corr_phase_rom.sv`` is exactly the text that ``sequences.py`` writes, and each
       quadrant q of it stands for the table's phi (45 + 90 q degrees is phi times 45)
     - equal
   * - RM decoder basis
     - the 32 words of ``BASIS`` in ``rtl/rm_decoder.sv`` equal the rows of ``rm.py``
     - equal

The PAPR bounds are ours and not figures of the standards. Each sits a little above the
worst row of its table. The distances found are the test's expected values. The (20,A) code
is checked up to A = 11 only, because the model and the decoder hold 11 columns and the
soft path does not handle A of 12 or 13. Columns 1 to 5 of the RM basis must name each row
exactly once, and ``rm.py`` stops at import when they do not, which fails the test.

We applied the test's property checks to every change of one entry in a scratch script
outside the repository. Of the 1,080 changes of one entry of a base-sequence table to
another phi value, 1,072 (NR) and 981 (LTE) break at least one property. Every one of the 352 single-bit
changes of the RM basis changes a minimum distance or stops ``rm.py`` at import. The rest
would pass unseen, since the entries themselves cannot be compared here.

Each check was seen to fail on a scratch copy of ``model/``, ``rtl/`` and the test with one
change, the phase ROM written again from the changed model where the model changed:

.. list-table::
   :header-rows: 1

   * - change
     - failing checks
   * - NR group 0, RE 0, phi -3 to 2
     - shape, PAPR (5.38 dB), wrong-group shares, phase ROM
   * - NR group 2, REs 2 and 8, phi 3 to -1 (one entry cannot do it, as rows differ in
       at least 2 REs)
     - distinct rows (group 8 shifted by 10 REs and turned by 90 degrees), PAPR (5.83 dB)
   * - NR group 0, RE 0, phi -3 to -1, and LTE group 0, RE 0, phi -1 to 1
     - PAPR alone (4.67 and 5.00 dB)
   * - NR group 3, RE 2, phi -1 to 1, and LTE group 0, RE 0, phi -1 to -3
     - wrong-group shares alone
   * - RM basis row 0, column 6, 0 to 2 in ``rm.py``
     - shape, RM decoder basis
   * - RM basis row 20, column 6, in both copies
     - (32,A) distance alone, 9 instead of 10 for A = 11
   * - RM basis row 0, column 6, in both copies
     - (20,A) and (32,A) distances, 3 instead of 4 and 9 instead of 10 for A = 11
   * - RM basis row 0, column 1, in both copies
     - ``rm.py`` stops at import, the test exits with 1
   * - ``corr_phase_rom.sv``, NR group 5, quadrant of RE 0 from 2 to 3
     - phase ROM (text)
   * - ``sequences.py`` writing ``(phi + 1) / 2`` as the quadrant, ROM written again
     - phase ROM (quadrants)
   * - ``rm_decoder.sv``, row 16, column 10
     - RM decoder basis

Testbench
---------

The testbench ``eridanus_tb`` (``tb/eridanus_tb.sv``) replays one case at the ports of
``eridanus`` and judges everything that leaves them. It reads the case named by
``+test=NAME`` from ``tests/cases/NAME/`` and takes the ``clk`` period from ``+period_ns``
(0.6782 ns if none is given). ``ring_clk`` runs at 10 ns with an odd phase offset, so its
edges drift against those of ``clk``. The design stands once, as ``dut``, with its default
``LANES``. The bench holds the same value (24) as a constant and stops on a case made for
another one.

Driving and sampling
~~~~~~~~~~~~~~~~~~~~

One process per clock does all the work at the falling edge. It first takes the outputs of
the cycle under way, then judges the handshakes of the previous cycle with the inputs that
it drove in that cycle, and last drives the inputs of the next cycle. No input changes at a
rising edge, so the flops behind clock gates never race the bench. The main sequence does
not touch the ports. It posts its requests (a reset, a ring frame, the start of traffic) and
the clock processes act on them at their next falling edge. A ring frame is posted at a
rising edge of ``ring_clk``, half a cycle away from the ring process, so its byte 0 leaves
at a known edge. The same code runs alike in Verilator and in the simulator.

A run
~~~~~

#. Both resets are held low for 12 ``ring_clk`` cycles from time zero, more than the eight
   cycles of each clock that the resets section asks for. The checks start when that time
   ends, so no output is judged before the resets have acted.
#. The ring reset is released, then the core reset. The writes of ``config.hex`` go over the
   ring one at a time, each waiting for its answer.
#. The first traffic cycle is the first ``clk`` cycle after the last answer. The RE beats,
   the LLR beats and the ``m_rpt_tready`` pattern start there, as the case format states.
#. After the last input beat the run goes on for the case's drain, and beyond it until every
   expected report has come or the case's timeout has passed.
#. The status words of ``status.hex`` are read over the ring and compared under their masks.
   The error word is read last.
#. With ``+then=NAME`` the bench resets the core for 16 cycles and runs the case ``NAME``
   from step 2 on, judged in the same way, and likewise a third case named by
   ``+then2=NAME3``. The watchdog allows for every case of the run.

A watchdog ends a run that hangs, for example on a ring answer that never comes. An LLR
beat that waits more than 100,000 cycles for ``s_llr_tready`` ends the run at once as a
failure. The longest legitimate wait in the cases is a few hundred cycles, and the run's
last notes give it.

Checks in every cycle
~~~~~~~~~~~~~~~~~~~~~

A domain is in reset at an edge as the resets section states: from the third rising edge
after its reset pin falls up to the second after it rises.

.. list-table::
   :header-rows: 1

   * - port
     - check
   * - ``m_fwd``
     - ``m_fwd_tvalid`` in cycle t equals the ``s_re`` handshake of cycle t - 3, and on such
       a beat ``tdata``, ``tuser`` and ``tlast`` equal the accepted beat bit for bit. A
       difference calls ``$error``, which ends the run.
   * - ``s_re_tready``
     - low in cycle t exactly when the core was in reset at the edge that began cycle t
       (one cycle behind the reset), high in every other cycle
   * - ``s_llr_tready``, ``m_rpt_tvalid``
     - low in cycle t when the core is in reset at the edge that ends cycle t or at the one
       before, so no transfer completes at an edge in reset or in the cycle after it
   * - ``m_rpt``
     - ``tdata`` and ``tlast`` hold while ``tvalid`` is high and ``tready`` low. Beats pair
       as header (``tlast`` low) and payload (``tlast`` high). ``m_rpt_tvalid`` is low
       before the first traffic cycle.
   * - ``ring_out_valid``
     - low in the ``ring_clk`` cycle after an edge at which the node was in reset
   * - every ready and valid
     - never unknown after the resets have acted

Reports and status
~~~~~~~~~~~~~~~~~~

Each received report is matched against the expected reports under their masks, in any
order, and each expected report is matched at most once. A report that matches none fails
the run, and the bench prints the unmatched expected reports of the same kind, slot and PRB
beside it. An expected report that is still unmatched at the end fails the run too. Every
run also reads the error word at the end. Its overflow bit (bit 0) must be set exactly in a
case that drops RE pairs, and the bits of ``counts.hex`` word 15 must be set.

Register ring
~~~~~~~~~~~~~

Every access is one frame with hop 0, with at least one idle cycle before it. Its answer
must be an answer frame for the same address and must echo the data of a write. It must
come within 20 ``ring_clk`` cycles from byte 0 of the request to the last byte of the
answer, the access time of the interface specification (the bench sees 16 with one node). The
reset run also checks, before its traffic:

* the identity word (0x21) and status ``11`` for a read of 0x22, a write to a status word
  and a write to the identity
* clearing of the error word by a write of ones
* requests for a node further on (hop 3 and hop 1), an answer frame and a reserved frame,
  each passed on with every byte one cycle later and the hop count of a request reduced by
  one, and nothing else coming back
* a second request sent one idle cycle after the first: the first is answered normally,
  then the second gets a busy answer (status ``10``, zero data) and is not done

The phases below send several frames in a row from a script, one byte or idle cycle a
``ring_clk`` cycle. Each checks every frame that comes back, in order, and that no frame
comes back cut. Frames passed on must leave one cycle after they came in.

.. list-table::
   :header-rows: 1

   * - phase
     - sent
     - expected
   * - third request
     - a read for this node, then back to back a request for the next node, a write for
       this node, a write for a node further on, a second write for this node, an op
       ``00`` frame and an answer frame of another node
     - the four frames for other nodes passed on (hop counts less one, op ``00`` and the
       answer unchanged), then the answer to the read, then one busy answer for the first
       write. The second write finds that busy answer waiting and gets nothing. Neither
       write is done.
   * - busy answer again
     - with ``clk`` slowed to 300 ns, a read, one idle cycle, a write, 12 idle cycles and
       a second write, all for this node
     - a busy answer to each write, then the answer to the read. The core takes the read
       only after both busy answers have left, so the second write meets the open access
       with no busy answer waiting.
   * - frames meeting an answer
     - a read, and a frame whose byte 0 is sent a set number of cycles after answer byte 0
       is seen on ``ring_out``: a read for the next node at 0 cycles, an answer of another
       node at 2, an op ``00`` frame at 4, a write for a node further on at 5, a write
       for this node at 1
     - the answer to the read alone for 0, 2 and 4, where byte 0 reaches the node at one of
       the five edges after answer byte 0 left. At 5 the frame is passed on right after the
       answer. At 1 the request for this node gets a busy answer after the answer and is
       not done.
   * - ring reset cutting a passing frame
     - a write for the next node, ``ring_rst_n`` falling with its byte 2, then after the
       reset another write for the next node
     - bytes 0 to 3 of the first frame on ``ring_out``, then ``ring_out_valid`` low for the
       next 20 cycles, and the second frame passed on whole

Before the error word is cleared, the run also sends LLR beats of its own, with detection
on and no traffic:

* a header with format 0 and ``tlast`` on itself. Word 0x19 must read 1 and the error word
  bit 11 alone.
* a header with reserved bit 60 set followed by 13 beats, the last with ``tlast``. The
  first header must have been dropped alone, so this one counts as the second malformed
  header. Bit 11, already set, pulses again. A write of bit 11 to the error word must then
  leave it 0, while word 0x19 reads 2 and so counts both headers.

Resets
~~~~~~

The run ``ring_resets`` sends the case's traffic three times. Word 12 (``CFG_DEMAP0 + 2``) holds
reserved bits only, so the bench writes its markers there without disturbing the traffic.
The accesses counted below are those answered before the reset.

.. list-table::
   :header-rows: 1

   * - step
     - earlier accesses
     - action
     - expected
   * - power-up
     - 0
     - all 16 configuration words read
     - the defaults
   * - ring reset 1
     - even
     - ``ring_rst_n`` falls with byte 2 of a write to word 12
     - no answer and nothing passed on, the write not done
   * - after it
     -
     - a write to word 12 with byte 0 at the first edge at which the node runs (the third
       after ``ring_rst_n`` rises), ``ring_in_valid`` low before it
     - answered and done
   * - ring reset 2
     - odd
     - ``ring_rst_n`` falls in the cycle after the last byte of a read
     - no full answer
   * - after it
     -
     - as after ring reset 1
     - answered and done
   * - ring reset 3
     - even
     - ``ring_rst_n`` rises with byte 1 of a write to word 12
     - nothing answered or passed on, the write not done
   * - end of the first pass
     -
     - all configuration words read, reports and status judged as in any run
     - as written, every report and status word of the case
   * - detection off
     -
     - ``CFG_CTRL`` bit 0 cleared, then words 0x11 to 0x13 read
     - the values of the case's status file, held (0x11 and 0x12 nonzero)
   * - detection on
     -
     - ``CFG_CTRL`` bit 0 set again, then words 0x11 to 0x13 read
     - all three 0
   * - core reset 1
     - even
     - ``rst_n`` falls with the last byte of a write to ``CFG_CARRIER``, so the request
       reaches a core in reset, and rises after the answer. A polar codeword of the bench
       (E = 4,000, slot 100, LLR bytes 0x11) is then halfway through its 500 beats on
       ``s_llr``, and its source goes on with the rest after the reset.
     - status ``01``, zero data, the write not done
   * - after it
     -
     - a write to word 12 in the next ``ring_clk`` cycle, then all configuration words and
       the error word read, and word 0x19 once the codeword's last beat is taken
     - answered and done, defaults with the write on top. The first LLR beat after the
       reset is a header with format 1, so the error word reads bit 11 alone and word 0x19
       reads 1 (the rest dropped up to ``tlast``, no wrong beat count). No report of slot
       100 may ever come.
   * - core reset 2
     - odd
     - as core reset 1, after the case's configuration was written again, with no LLR
       codeword in flight
     - as core reset 1, error word 0
   * - release sweep
     -
     - 32 core resets, each released 0 to 31 ``clk`` cycles after the last byte of a write
       to word 12, so that one request reaches the core in its first cycle out of reset
     - each write either done with status ``00`` or refused with ``01`` and not done; done
       for the early releases and refused for the late ones, and both seen

The ring resets must leave the core and its traffic alone, so the first pass is judged in
full. In the second pass reports are not judged from the first core reset on, while the
forward path, the ready and valid rules and the ring answers are judged to the end. The RE
source holds a beat that the block refuses, as an AXI source must. The sweep leaves the
configuration at its defaults, so detection stays off for the rest of the second pass. Once
it has drained, the case's configuration is written again and the case is sent a third
time, RE and LLR beats alike. Its reports, status words and error bit are judged against
the model as in the first pass, which shows that nothing of the cut traffic is left.

The accesses that the table counts are those that reach the core, answered with status
``00``, ``01`` or ``11``. A busy answer is not counted, because the request behind it is
not done.

The defaults that the bench expects come from the interface specification: ``CFG_CARRIER``
0x0000_0111, ``CFG_REGION`` 0x0000_0110, words 7 to 9 0x0000_7C80, 0x0000_046A and
0x0000_0002, word 11 0x0000_E80B, and 0 for every other word (a zero detector field selects
its default).

Overflow
~~~~~~~~

The overflow pulse is internal to the block, and its trace at the ports is bit 0 of the
error word. The run ``overflow`` reads the error word back to back while its RE beats are
sent. Every answer that came in before the first dropped beat was accepted must show the
bit clear, and every read sent more than three cycles after that beat must show it set. At
least one read of each kind is required. A ring access lasts about 240 ``clk`` cycles, so
this bounds the pulse to that window and does not prove its exact cycle. The overflow count
is among the status words, and the reports of the users before the first lost pair show that
nothing written before it was disturbed.

The case has a second episode, and ``counts.hex`` word 14 names its first dropped beat, which
``make_cases.py`` finds from the model's total of lost pairs, because an episode loses every
pair to the end of its symbol. The bench writes a one to bit 0 of the error word after the
first read that shows it set. The reads after that write must show the bit clear until the
second episode's first dropped beat was accepted, and set when sent more than three cycles
after it, at least one of each. In the bench-only run ``signoff-benchy`` the first dropped
beat was accepted in cycle 31,243 and the clear was done in cycle 31,863. The first episode's
324 lost beats come one every 7 cycles, up to about cycle 33,500, so a pulse for every lost
pair would fail. At the end bit 0 must be set and word 0x10 must hold the
660 pairs of both episodes (324 and 336).

Detection cut
~~~~~~~~~~~~~

When flag 2 of ``counts.hex`` word 13 is set, the run goes on after the case has been judged
with the beats of ``phase_re.hex``, in two segments. Detection is still on from the case.
``phase.hex`` holds these words:

.. list-table::
   :header-rows: 1

   * - word
     - meaning
   * - 0
     - lines of ``phase_re.hex``
   * - 1
     - beats of the cut segment, the first one
   * - 2
     - the beat after whose acceptance detection is turned off
   * - 3, 4
     - first and last beat of the cut symbol
   * - 5, 6
     - RE pairs written (word 0x1F) and pass cycles (word 0x1E) of the cut segment, from the
       model's RE delay on the beats up to the end of the cut symbol
   * - 7
     - cycles to wait after the cut segment
   * - 8
     - cycles to wait after the restart segment before detection is turned off
   * - 9, 10
     - lines of ``phase_reports.hex`` and ``phase_status.hex``

The cut segment is slot 8, symbols 12 and 13, and symbol 0 of slot 9, with shared-channel
data in PRBs 8 to 27 and format 0 users in PRBs 3 and 30. Symbol 13 is the second format 0
symbol, whose detections wait at the queue head for the symbol's hop estimate. Once 16 of its
36 PRBs have been sent, the bench writes ``CFG_CTRL`` with bit 0 clear, and these must hold:

* The write lands in the cut symbol: its first beat was accepted before the request went
  out, and its last beat after the answer came back. In the bench-only run
  ``signoff-cutfix`` the write took cycles 82,091 to 82,349 of the cut symbol's 78,826 to
  86,153.
* Words 0x11 to 0x13, read right after the write, read the same after the segment.
* Words 0x1F and 0x1E grow by exactly the pairs and pass cycles of the beats up to the end
  of the cut symbol (432 and 6,480 at 24 lanes). The RE delay writes the rest of that symbol
  and takes in no symbol of slot 9.
* Slot 8 gives at least one report before detection is turned on again. Its content is not
  compared, because which detections of the cut slot are reported is free. A report of
  slot 8 after detection is on again fails the run. In ``signoff-cutfix`` slot 8 gave two
  reports, the format 0 users of PRBs 3 and 30 from symbol 12. The detection of PRB 3 in
  symbol 13, judged before the cut, waited for the estimate and was dropped.
* Every RE beat is forwarded, as in every cycle of every run.

The restart segment follows once detection is on again: a start symbol (slot 9, symbol 13)
and slot 10, symbols 0 to 3, with three format 1 users of length 4 (two in PRB 30) and the
same shared-channel data, but no symbol 13. Once the RE path is idle the bench turns
detection off, which must close slot 10 with an empty queue. The model makes the expected
reports from these beats alone, as for a clean start, and closes the open slot after them
(``flush`` of the model's case). Then:

* the reports of slot 10 must match ``phase_reports.hex`` exactly, and none may come before
  the write that turns detection off,
* words 0x11 to 0x13 must equal the model's, and words 0x1E and 0x1F must grow by the
  model's counts of the segment,
* the error word must show neither bit 8, which a slot closed by another slot's event sets,
  nor the overflow bit.

The case first cut symbol 12, the format 0 start symbol, whose detections need no hop
estimate. The same traffic cut at PRB 16 of symbol 13 failed on the RTL of commit afec68e:
slot 8 gave no report while detection was off, three reports of slot 8 came after it was
turned on again (one of them a second entry of PRB 3 under another shift), and the error word
ended with bit 8 set. A first form of the case, cut in symbol 1 of a format 1 slot, also
ended with bit 8 set. The detection of PRB 3 in symbol 13 waited at the head of the
candidates' queue for the hop estimate that the symbol's end gives, and the cut symbol never
ended there, so the queue did not empty while detection was off. The queue head now drops
such an entry once detection is off, the intake empty and the estimate engine idle
(Specification, Candidates and reports, Event queue), and the run cuts in symbol 13.

Detection restart in mid-symbol
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The case ``mid_symbol`` turns detection off and on again inside one symbol that the RE delay
has taken in, so that the rest of that symbol reaches a detector that has just restarted.
When flag 4 of ``counts.hex`` word 13 is set, the bench reads ``restart.hex``:

.. list-table::
   :header-rows: 1

   * - word
     - meaning
   * - 0
     - the beat after whose acceptance detection is turned off
   * - 1, 2
     - first and last beat of the cut symbol
   * - 3
     - first beat of the cut symbol's region PRB
   * - 4 to 6
     - words 0x11 to 0x13 before the cut symbol, from the model
   * - 7
     - cycles to wait, once the beats before the cut symbol have been sent, before those
       words are read

The carrier has 12 PRBs and the PUCCH region is PRB 8 alone, so every start takes two
symbols. The start symbol's only sample still waits when the next symbol begins, and that
symbol calibrates again (Specification, detector section, Floor start). The case sends:

* slot 1, symbols 10 to 13, a clean start with a format 0 user in PRB 8 in symbols 12 and
  13, which must be reported from both,
* after a gap of about 1,700 cycles, symbol 13 of slot 2, the cut symbol, with a format 0
  user in PRB 8,
* slot 3, symbols 11 to 13, with a format 0 user in PRB 8 in symbols 12 and 13.

Every symbol starts with detection on, so the RE delay takes each one in whole. In the gap
the bench reads words 0x11 to 0x13, which must equal the model's after slot 1. Once the cut
symbol's PRB 1 has started, the bench writes ``CFG_CTRL`` with bit 0 clear and, as soon as
that write is answered, with bit 0 set. The symbols are paced at 17 cycles per RE pair, so a
PRB takes 204 cycles and one write about 270. Then these must hold:

* Words 0x11 to 0x13, read right after the second write, are 0xFFFF_FFFF, 0 and 0.
* The write that turns detection off goes out after the cut symbol's first beat was
  accepted, and the write that turns it on again is answered before the first beat of the
  cut symbol's region PRB is accepted. Otherwise the run fails, because it would no longer
  test the restart ahead of that PRB.
* The reports and status words at the end equal the model's. The detector ignores the rest
  of the cut symbol, so symbol 11 of slot 3 is the next start symbol and symbol 12
  calibrates again. The user of slot 3 is then reported from symbol 13 alone (valid 0), the
  user of the cut symbol gives no report, and slot 2 gives none.

The model gives these values from three runs of its chain. The run over all beats, with
detection on throughout, gives the RE delay's words (0x10, 0x1E and 0x1F), because the RE
delay writes the whole cut symbol whatever the detector does. The run over slot 1 alone
gives the reports of slot 1 and words 0x11 to 0x13 before the cut, and the run over slot 3
alone, as a clean start, gives its reports and the final words 0x11 to 0x13. The
candidates' words 0x14 to 0x17 are the sums of the two.

Both writes land well inside the cut symbol. In the bench-only sign-off run of the working
tree that became commit b809f01, counted from the acceptance of the cut symbol's first beat, the write that turned
detection off took cycles 205 to 476 and the one that turned it on again cycles 476 to 742.
The region PRB started in cycle 1,632 and the symbol ended in cycle 2,431. The simulator
gave the same cycles within one. The case adds about 33,000 cycles and 0.4 s of Verilator
time to the run, which took 1.9 s.

Each check of the restart, and the judgement of a second case in one run, was seen to fail
once with a wrong expectation, in a scratch copy of the case files or of the testbench built
in Verilator like the sign-off bench:

.. list-table::
   :header-rows: 1

   * - wrong expectation
     - what failed
   * - word 0x12 before the cut given as 0 in ``restart.hex``
     - the case cannot show the clear, and word 0x12 reads 2 against 0
   * - word 0x12 before the cut one higher in ``restart.hex``
     - word 0x12 reads 2 against 3, the only error
   * - testbench expecting word 0x12 held at 2 after detection is on again
     - word 0x12 reads 0 against 2, the only error
   * - testbench taking the beat after beat 0 of ``restart.hex`` as the cut symbol's first
     - the write that turned detection off went out before that beat, the only error
   * - testbench taking PRB 1 of the cut symbol as its region PRB
     - the write that turned detection on was not answered before that PRB started, the only
       error
   * - bit 0 of the payload of slot 1's report inverted in ``reports.hex``
     - one unexpected and one missing report
   * - word 0x1F one higher in ``status.hex``
     - word 0x1F reads 1,152 against 1,153, the only error

With ``raw_synced`` stuck at 1 (reset value 1 in a copy of ``detector.sv``), the restarted
detector takes the cut symbol's region PRB as a floor take. The start symbol's sample is then
applied as soon as it is judged, the floor loads one symbol early, and symbol 12 of slot 3
is judged with it. The run failed in Verilator and in the simulator alike. The user of slot
3 came with both symbols and valid 1 (one unexpected and one missing report), word 0x11
read 5,809 against 5,883 and word 0x12 read 2 against 1.

Ninth format 2 run
~~~~~~~~~~~~~~~~~~

The case ``nr_f2_nine`` sends slot 6 of an NR carrier of 52 PRBs, after its start symbol, with
nine two-symbol format 2 users at PRBs 0, 5, 11, 16, 22, 28, 34, 40 and 46 (RM code, 2-PRB
resources, no slot kept for the LLR input and no LLR traffic). The detector closes the runs
in PRB order, so the run at PRB 46 is the ninth. We expect these outcomes, all from the
model:

* The ninth run's first-symbol job is issued but the run is not kept, so word 0x13 [23:16]
  reads 1 and error bit 2 is set. Word 0x13 [15:0] reads 17, the nine first-symbol jobs and
  the eight second-symbol jobs.
* The first eight jobs take the eight soft-bit slots and hold them to the end of their
  decode, which needs their second symbols in symbol 13. The ninth job comes in symbol 12
  and finds none, so word 0x18 [15:0] reads 1 and bit 9 is set. No first symbol is given
  up, so word 0x18 [31:16] reads 0 and bit 10 stays clear.
* The eight users at the lower PRBs are reported with their payloads, and the ninth gives
  no report.

Unlike the held slot of ``nr_f2_eight``, this loss does not depend on timing, because no
slot can be free before the first second-symbol job. The model already followed the
specification for a ninth run. Its detector counts a run beyond the eighth as lost, and its
soft path drops a first-symbol job that finds every slot open. We added only the expected
error bits (the status entry above) to the model's output for this case.

The sign-off command allows twelve runs, so the case is judged after ``nr_f2_eight`` in the
same run. Both passed in Verilator as sign-off builds the bench (``--only design,bench``,
twelve runs passed) and in the simulator, with the error word at 0x0000_0204 at the end.
The case adds 44,277 cycles to the run (116,450 to 160,727). The chained run took 2.3 s of
Verilator time in the sign-off run, well under the bench's limit of 4 s, and the case alone
took 0.5 to 0.6 s.

Each expectation was seen to fail once. We ran the sign-off bench's executable from a
scratch folder that held a changed copy of the case's files and links to the other cases:

.. list-table::
   :header-rows: 1

   * - wrong expectation
     - what failed
   * - word 0x13 with [23:16] of 2, and of 0
     - word 0x13 reads 0x0001_0011, the only error
   * - word 0x18 [15:0] of 2, and of 0
     - word 0x18 reads 1, the only error
   * - error word entry with bit 2 clear, with bit 9 clear, and with bit 10 set
     - the error word reads 0x0000_0204, the only error
   * - ``counts.hex`` word 15 with bit 10 added
     - the error word at the end lacks bit 10, the only error
   * - one expected report fewer (the one at PRB 11)
     - its report is unexpected, the only error

``counts.hex`` word 15 with bit 2 or bit 9 cleared still passes, because the bench only asks
for the bits of that word to be set. The error word entry of ``status.hex`` is the check
that fails when either bit is missing.

Detection off before the LLR input
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In ``llr_detection_off`` the eight first-symbol jobs of slot 4 take all eight soft-bit slots,
and symbol 9, which would bring their second-symbol jobs, is never sent. After the last RE
beat the bench waits for the cycles in ``detection_off.hex`` (the RE path's idle cycle in the
model plus 500), reads word 0x1B, which must show eight slots in use, and writes
``CFG_CTRL`` with bit 0 clear. The LLR header comes 3,000 cycles later, and the run fails if
it was offered before that write was answered. The codeword then needs a slot that only the
giving up of the first symbols can free. A block that keeps them never takes its LLR beats,
and the bench ends the run after 100,000 cycles with ``s_llr_tready stalled``.

The model does not see detection turned off. It keeps the eight first symbols open and
decodes the LLR codeword regardless, which gives the expected report. ``make_cases.py``
sets the status entries that depend on the first symbols being given up: word 0x18 at
0x0008_0000, word 0x1B [19:16] at 0 (no slot in use at the end), and the error word with
bits 2, 9 and 10 in the mask, bit 10 set.

Hop estimate with users at shifts 0 and 6
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The cell's hop in ``nr_f1_hop`` is set by the case (``HoppedFormat1``), not taken from the
hopping identity, so that slot 2 has a hop of 8 in symbols 1 to 13. The hops of slot 3 are
drawn from the case's generator. The users have Rayleigh channels drawn from a generator of
their own (``HOP_CHANNEL_SEED``). With seed 279 user A's channel energy is 6.6
dB above B's in slot 2 and 4.9 dB below it in slot 3, and every user is within 3.5 dB of its
nominal power.

The bench compares the block with the model, which would pass a block that makes the
model's own error. ``make_cases.py`` therefore also compares the model's reports of this case
with the users sent, and stops unless there are exactly four reports, each user's valid and
at its own first shift, cover code and bits. A model that exchanges the two users, or
reports users that nobody sent, cannot write the case.

Hop estimate with users of equal energy
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``nr_f1_hop_equal``, ``nr_f1_hop_apart``, ``lte_hop_equal`` and ``nr_f0_hop_equal`` send
users of equal or nearly equal energy, with first shifts 6, 4 or 3 apart, whose energy
profile alone cannot tell the hops apart (Specification, Candidates and reports, Cyclic-shift
hop estimate). Their channels come from generators of their own (seeds 283 to 286), and their
hops, cover codes and bits from the case's generator. The users of group 17 in
``nr_f1_hop_apart`` take their base sequence from the case rather than from the cell
(``GroupedFormat1``). A PRB yields at most two detections, so the slots with three and four
users spread them over two PRBs.

``make_cases.py`` checks these cases against the users sent as it does ``nr_f1_hop``. Two LTE
format 2 users of one PRB pair have the same report fields, so each must also be matched by
its own CQI, and no report may serve two users. A format 0 report must also carry its user's
own shift of symbol 13 (payload bits 35 to 32).

Hop estimate with alike channels
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``nr_f1_hop_alike`` sends two users of one PRB and group at first shifts 0 and 6 whose
channel vectors are alike up to a common factor. Their signatures agree in both levels and in
the inter-antenna phase, so the vote scores the hops k and k + 6 alike, and the energy
profile cannot part them either. Such a symbol's tie mask holds both hops, and the symbol
waits until the cell's hopping identity decides it (Specification, Candidates and reports,
Cyclic-shift hop estimate, "Hopping identity"). Each of the eight slots draws A's antenna
phases and the common phase from a generator of the case's own (seed 287).

Until commit bfcf5f5 the case had a hop of 0 in symbol 0 and 8 in every later symbol, which
comes from no hopping identity. It failed the exact-report check with the model of release
1.6 and with the model of the reference list and floor change alike, with the same 64
reports, and stayed in as a listed miss. It now takes the hops of the cell's identity 606 in
slots 2 to 9. The model before commit 05558ff gives 68 reports for its 16 users. Each user is
reported under its own shift and cover code, those of slots 7 and 8 with wrong bits, and 52
more live reports carry cover codes that nobody sent. The model and the RTL of commit 05558ff
give exactly the 16 users, so the case left the list (next section).

Hop estimate under the cell's hopping identity
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``nr_f1_hop_identity`` sends the alike pair of ``nr_f1_hop_alike`` once in each of two
slots, after a slot of noise. In slot 1 the pair is on PRB 4 and group 3 (cover codes 5 and
2) under the hops of hopping identity 959, and in slot 2 on PRB 7 and group 29 (cover codes
0 and 4) under those of identity 177. The block carries no identity over from one slot to
the next and must find the second one afresh. The channels come from a generator of the
case's own (seed 292). ``make_cases.py`` stops unless the hops of identity 959 in slot 1 are
0, 7, 3, 11, 2, 10, 9, 10, 11, 8, 7, 1, 2 and 1, a sequence written into the script, and the
identity unit bench checks its reference against the same sequence. In a scratch script
outside the repository, py3gpp's ``nrPRBS`` with the hop formula of the specification gave
the model's hops for identities 959 (slot 1), 177 (slot 2) and 606 (slot 2). The case's
configuration words are checked as those of the floor cases below (words 0 to 7, word 7 of
0xDC80).

We made the three cases whose reports the identity changes with the model before commit
05558ff (its ``eridanus_model`` beside the current ``make_cases.py``), and ran the RTL before
that commit on the case files of commit 4bcc000, each case alone in the simulator with seed 1:

.. list-table::
   :header-rows: 1

   * - case
     - model before 05558ff
     - RTL before 05558ff
     - commit 4bcc000, model and RTL
   * - ``nr_f1_hop_alike``
     - stopped: 68 reports for 16 users
     - ``BENCH FAIL``, 85 errors: 68 unexpected and 16 missing reports, word 0x14 reads 68
       against 16
     - exactly the 16 users, ``BENCH PASS``
   * - ``nr_f1_hop_identity``
     - stopped: 20 reports for 4 users
     - ``BENCH FAIL``, 25 errors: 20 unexpected and 4 missing reports, word 0x14 reads 20
       against 4
     - exactly the 4 users, ``BENCH PASS``
   * - ``lte_hop_equal``
     - written, exactly the 20 users. The two format 2 reports of subframe 2 at PRB 0 carry
       metrics 1,546 and 1,575
     - ``BENCH FAIL``, 4 errors: 2 unexpected and 2 missing reports
     - the same payloads with metrics 1,579 and 1,599, ``BENCH PASS``

The tied symbols of ``lte_hop_equal`` are now decided by its cell identity (211). Of its
files only ``reports.hex`` changed, in the metrics of those two reports.

Alone in the simulator, ``nr_f1_hop_identity`` takes 114,990 cycles and ``nr_f1_hop_alike``
320,624. The run of ``shared_data``, ``mid_symbol`` and ``nr_f1_hop_identity`` took 1.4 s in
the simulator (seed 1) and 4.5 s of processor time in a Verilator build of the bench made
outside the repository, against 2.7 s for the run without the third case.

Hop vote with a crowded reference symbol
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In ``nr_f1_hop_crowded`` the format 0 start symbol (symbol 0) comes before the format 1 start
symbol (symbol 2). In the second slot of each draw its 16 format 0 detections are the first
of the slot. Release 1.6 listed only the first 16 reference detections of a slot, so the
format 1 pair found no partner, its symbols took the hop of the energy profile, and that
cannot tell two users of equal energy at shifts 0 and 6 apart. The pair's inter-antenna
phases are drawn a quarter turn or more apart (seed 288), so a vote that lists both users
keeps them apart. The format 0 users follow the case's hop (``HoppedFormat0``), which is 0
in symbol 0, with random first shifts and bits.

Noise floor under format 2 users
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In release 1.6 every region PRB gave a noise sample, and the sample of an NR format 2 PRB is
its user's energy. The floor therefore rose through a symbol of wide format 2 users, and the
DMRS test of the later PRBs failed. ``nr_f2_floor`` fills the 64-PRB region with four users
of 16 PRBs in one symbol, and ``nr_f2_floor_power`` puts a weak 2-PRB user above two strong
5-PRB users in two symbols. Both start with a slot of noise, in which the floor settles, and
then send only the users' symbols. Their channel phases come from generators of their own
(seeds 289 and 290).

For each of the four cases ``make_cases.py`` compares the configuration words with the
values that the case is written for and stops if one differs: word 0 of 1, words 1 and 2 of
the carrier and region, words 3, 4 and 6 of 0 (detector defaults), word 7 of 0xDC80,
0xE082 or 0x7C20, word 5 of 0x0272_100A and 0x0272_071A and word 11 of 0xE80A and 0xE81A in
the floor cases.

We made the four cases with the model of release 1.6 (its ``eridanus_model`` package beside
the new ``make_cases.py``), and ran the RTL of release 1.6 on the case files of this change,
each case alone in the simulator with seed 1. These runs are of the change that added the
four cases (commit 48d6ac7), when ``nr_f1_hop_alike`` still had its fixed hop:

.. list-table::
   :header-rows: 1

   * - case
     - model of release 1.6
     - RTL of release 1.6
     - this change, model and RTL
   * - ``nr_f1_hop_alike``
     - written as a listed miss, 64 reports for 16 users
     - ``BENCH PASS``, 64 of 64 reports matched, since the model's reports did not change
     - the same 64 reports, ``BENCH PASS``
   * - ``nr_f1_hop_crowded``
     - stopped: 47 reports for 40 users. The pair of slot 5 is exchanged (shift 0 with cover
       code 1 and bits 2, shift 6 with cover code 0 and bits 0), and slot 3 has 7 more live
       reports at PRB 20
     - ``BENCH FAIL``, 16 errors: 11 unexpected and 4 missing reports, word 0x14 reads 47
       against 40
     - exactly the 40 users, ``BENCH PASS``
   * - ``nr_f2_floor``
     - stopped: PRB 32 reported on 13 PRBs and PRB 48 on 2, payloads right
     - ``BENCH FAIL``, 5 errors: those two reports unexpected and the 16-PRB ones missing,
       word 0x11 reads 1,428,245 against 13,311
     - four reports of 16 PRBs, ``BENCH PASS``
   * - ``nr_f2_floor_power``
     - stopped: PRB 13 not reported, 2 reports for 3 users
     - ``BENCH FAIL``, 4 errors: the report of PRB 13 missing, word 0x11 reads 353,140
       against 13,850, word 0x13 4 against 6 and word 0x14 2 against 3
     - three reports, ``BENCH PASS``

With that floor change the regenerated cases differ from the earlier ones in the floor at the
end (word 0x11 in ``status.hex``) of ten cases, and in no other file. Reports, RE beats and
configuration are unchanged. The floor limit of the next section changed several of these
values again.

.. list-table::
   :header-rows: 1

   * - case
     - word 0x11 before
     - word 0x11 after
   * - ``nr_f2_rm``
     - 16,409
     - 4,487
   * - ``nr_f2_polar``
     - 23,362
     - 4,626
   * - ``nr_f2_eight``
     - 18,786
     - 4,629
   * - ``nr_f2_nine``
     - 16,805
     - 12,790
   * - ``nr_f2_high``
     - 17,356
     - 12,997
   * - ``nr_f2_shift14``, ``nr_f2_shift15``
     - 606,286
     - 6,930
   * - ``llr``
     - 12,624
     - 4,081
   * - ``llr_detection_off``
     - 14,963
     - 4,448
   * - ``shared_data``
     - 25,652
     - 25,651

The RTL of release 1.6 fails nine of the twelve runs on the new case files: seven on word
0x11 alone, and the runs of ``nr_f1_hop_crowded``, ``nr_f2_floor`` and ``nr_f2_floor_power``
also on reports. ``workload``, the run of ``nr_f01`` and that of ``ring_resets`` pass. With
the RTL of the change all twelve runs pass in the simulator (seed 1), and in Verilator as
sign-off builds the bench (``signoff run --only design,bench``, 16 of 16 items passed).

The new cases lengthen four runs. Processor time of each run in Verilator, from the sign-off
build's executable, one run at a time on a machine loaded by a layout run beside it:

.. list-table::
   :header-rows: 1

   * - run
     - cycles before
     - cycles after
     - seconds before
     - seconds after
   * - ``nr_f2_rm``, ``rm_saturated``, ``nr_f1_hop_alike``
     - 78,485
     - 398,854
     - 2.1
     - 12.9
   * - ``nr_f2_polar``, ``nr_f2_shift15``, ``nr_f1_hop_crowded``
     - 86,996
     - 441,642
     - 2.5
     - 13.2
   * - ``nr_f2_eight``, ``nr_f2_nine``, ``nr_f2_floor_power``
     - 160,727
     - 232,364
     - 4.4
     - 6.8
   * - ``overflow``, ``report_reset``, ``nr_f2_floor``
     - 101,007
     - 308,972
     - 2.9
     - 9.3
   * - all twelve runs
     -
     -
     - 80.5
     - 110.7

The twelve runs already took twice the 40 s that the sign-off command asks for together, and
the four cases add about 30 s. ``nr_f1_hop_alike`` and ``nr_f1_hop_crowded`` take about 11 s
each. The sign-off run that built the executable gave 115 s in all, with four runs at a time.
In the simulator the twelve runs took 32 s one at a time, against 27 s before.

Noise floor under shared-channel data
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A region PRB that holds shared-channel data, three or more users of one group, or a format 2
user that the DMRS search misses has no admitted group, so its whole total is the floor's
sample. Each such sample lifted the floor by a 64th of its excess, and a region loaded with
data carried the floor above the users' hypotheses. Since commit e82078a a sample above
twice the floor lifts it by ``ceil(F / 1024)`` at most (Specification, Detector, Noise
floor). ``nr_f1_data_floor`` loads 16 of its 24 region PRBs with data in every symbol, beside
eight format 1 users, at the users' amplitude in the first loaded slot of each draw and 10 dB
above it in the second. Each data PRB keeps one channel for a draw, drawn from a generator of
the case's own (seed 291), and each user has its own group, shift, cover code and bits.
Its configuration words are checked as those of the floor cases above (words 0 to 7, word 7
of 0xDC80).

We made the case with the model before commit e82078a (its ``eridanus_model`` beside the
current ``make_cases.py``), and ran the RTL before that commit on the case file of commit
4bcc000, alone in the simulator with seed 1:

.. list-table::
   :header-rows: 1

   * - before commit e82078a
     - result
   * - model
     - stopped: 16 reports for 32 users, every user of the second loaded slots (3 and 6)
       missing
   * - RTL
     - ``BENCH FAIL``, 19 errors: the 16 reports of slots 3 and 6 missing, word 0x11 reads
       595,187 against 13,051, word 0x12 197 events against 389 and word 0x14 16 reports
       against 32

On commit 4bcc000 the model gives exactly the 32 users and the RTL passes the case. Alone in
the simulator it takes 423,441 cycles. The run of ``llr``, ``llr_waiting`` and
``nr_f1_data_floor`` took 2.5 s in the simulator (seed 1) and 8.5 s of processor time in the
Verilator build named above, against 1.6 s for the run without the third case.

Commit e82078a regenerated every case. Only word 0x11 in ``status.hex`` changed, in 15 cases
(and in ``phase_status.hex`` of ``shared_data``), and no report changed. The largest changes
were ``lte`` (20,290 to 4,511), ``shared_data`` (25,651 to 4,413, and 25,555 to 3,855 after
the restart) and ``nr_f2_nine`` (12,790 to 4,616). The floors of the other twelve cases
moved by at most 332 units. We read these from the commit's changes to ``tests/cases``, and
did not run the RTL before the commit on the other cases.

Workload figure
~~~~~~~~~~~~~~~

The run ``workload`` reads status words 14 and 15 after the symbol and prints their ratio
with two decimals as ``FIGURE re_pair_cycles``. It also prints ``FIGURE workload_from_ns``
and ``FIGURE workload_to_ns``, the times at which the first and the last RE beat of the
measured symbol were accepted, which can serve as the window of the power activity.

What the bench cannot see
~~~~~~~~~~~~~~~~~~~~~~~~~

* The count of 360 correlator results per PRB (R2) is inside the block, and the bench does
  not reach inside the design. R2 is covered at the ports by the format 0 users of
  ``nr_f01`` in groups 26 to 29, whose reports must arrive.
* The exact cycle of the overflow pulse is bounded as above.
* The scan ports are held at 0 and ``scan_out`` is not looked at.

Detection turned off and on again within one symbol, with the rest of that symbol reaching
the restarted detector, is covered by ``mid_symbol`` in the ``shared_data`` run (Detection
restart in mid-symbol). These outcomes of the interface, where requests meet, have no case
yet:

* A ninth NR format 2 run in the first symbol whose job finds a free slot, which then gives
  up its first symbol (word 0x18 [31:16], bit 10). A slot is free only if an earlier run's
  job was lost or found no slot and a slot was freed since, and the model does not time slot
  frees against the jobs. ``nr_f2_nine`` covers the usual outcome, a ninth job without a
  slot. A ninth run of a one-symbol resource is not tested either.
* Detection turned on in the middle of a symbol that started with detection off. The RE
  delay does not take such a symbol in, so only words 0x1E and 0x1F would show how the rest
  of it is handled. ``mid_symbol`` turns detection on in a symbol that started with detection
  on.
* Configuration writes while reports wait under backpressure, other than the write of
  word 7 in ``backpressure``, queue drops under long backpressure, and the same-cycle order
  of soft-bit slot claims. The model is untimed and cannot say which reports or claims a
  write or a drop meets.
* An LLR input time-out while a polar header waits for a soft-bit slot. In ``llr`` the
  recovery engine took no fourth polar codeword under report backpressure, so LLR codewords
  alone cannot hold all eight slots, and the case would need format 2 jobs timed against the LLR
  input, which the model does not time. ``llr`` covers a header that waits for the RM
  decoder and one that the held engine does not take.
* A status counter read in the cycle it counts, and an error pulse in the exact cycle of a
  read or a clear. The bench cannot aim at one ``clk`` cycle from the ring.
* The full table of eight held symbols in the RE delay.
* A slot whose votes hold less than 20 bits while alike users tie (format 1 of four symbols
  alone, or format 0 alone), which keeps the first best hop in its tied symbols, and
  detection turned off and on again while a tied symbol waits for the identity search. The
  search's overload path, with all four of its items taken, is reached only by the identity
  unit bench (Specification, Candidates and reports, Cyclic-shift hop estimate).

Ring, error-bit and reset checks seen to fail
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each check of the ring phases, the LLR error bit, the detector restart and the third pass
of ``ring_resets`` was run once with a wrong expectation. The changes were made in a copy of
the testbench outside the repository, built in Verilator like the sign-off bench, and each
was seen to end the run with ``BENCH FAIL``.

.. list-table::
   :header-rows: 1

   * - wrong expectation
     - what failed
   * - third request: a second busy answer, for the dropped write
     - 6 frames came out, 7 expected
   * - busy answer again: the answer to the read first
     - frames 0 to 2 differ (two busy answers came before the answer)
   * - frames meeting an answer: op ``00`` frame at 4 cycles passed on
     - 1 frame came out, 2 expected
   * - frames meeting an answer: write at 5 cycles dropped
     - 2 frames came out, 1 expected
   * - ring reset cutting a passing frame: 3 bytes out instead of 4
     - byte 3 (0x05) seen in the fourth cycle
   * - word 0x19 of 2 after the first malformed header
     - reads 1
   * - error bit 11 still set after its clear
     - error word reads 0
   * - word 0x19 of 0 after the cut codeword
     - reads 1
   * - error word 0 after core reset 1
     - reads 0x0000_0800
   * - held detector words one higher
     - 0x11, 0x12 and 0x13 read 0x1402, 0xA and 0
   * - word 0x12 of 1 after detection was turned on
     - reads 0
   * - third pass: bit 0 of one expected payload inverted
     - the polar codeword at PRB 16 is unexpected and its expected report missing
   * - cut codeword key on slot 2, the slot of the case's codewords
     - both case codewords reported in the first and third passes flagged as the cut one
   * - ``nr_f01`` error bits 8 and 9 (word 15 of ``counts.hex`` edited by hand)
     - the error word at the end lacks bit 9

Running it
~~~~~~~~~~

Sign-off builds the bench with the design's files in Verilator and models the clock gate
cell from the PDK's Liberty. For the simulator, ``tb/eridanus_tb.f`` lists the two packages
and lets every module be found by name in ``rtl/`` and ``sim/``, where
``sim/ICGx1_ASAP7_75t_R.sv`` models the clock gate cell. The command lines are kept with
the team's tools (``tools/``). A run whose reports are missing also waits for the case's
timeout, 200,000 cycles after its drain.

On commit 4bcc000 all twelve runs passed in the simulator (seed 1) in 20.3 s, one run at a
time, each run taking 1.0 to 2.5 s on about five threads. In a Verilator build of
``tb/eridanus_tb.f`` made by hand outside the repository, with the clock gate model of
``sim/``, they passed in 65.6 s of processor time, 1.9 to 9.2 s a run. Sign-off was not run
on this commit.

Mutation check
--------------

Sign-off puts single-bit faults into the RTL, one at a time, and runs the whole bench with
each. It draws 30 over all modules and 20 more in control logic, and the bench must catch
26 and 14 of them. The cases were extended for the faults of the draw that first survived:

.. list-table::
   :header-rows: 1

   * - fault
     - what shows it
     - run
   * - detector, close PRB: bit 1 of the carrier's PRB count inverted in its test for 0
     - a carrier of 2 PRBs, whose last PRB must close a format 2 run
     - ``llr``
   * - polar construction: bit 0 of K stuck at 0
     - odd K with the minimum-weight parity bit (A = 13 and 17)
     - ``llr``
   * - polar path 6: bit 2 of ``b - a`` in the level 0 g node stuck at 1
     - weak codewords, in which that path's metric decides the chosen path
     - ``llr``
   * - rate recovery: bit 0 of the phase stuck at 1 while no codeword is taken
     - an RM codeword that waits for the RM decoder, and the LLR stall limit
     - ``llr``
   * - candidate update: the drop test for a full table inverted
     - entries stored past their index, found in a full table
     - ``table_full``

Four faults of the draw cannot be seen at the ports by any run, and stay as survivors:

* Bit 2 of ``final_slot`` inverted in ``final_slot < 4'd8`` of the polar control (sign-off
  mutant 4). For every 4-bit value the compare depends on bit 3 only, so the fault changes
  nothing. The equivalence checker proved the mutant equal to the original at the ports of
  ``polar_control``, register by register (exit 0 in under a second), and gave exit 1 for
  the same job with bit 3 inverted instead. The run was made by hand in a scratch folder and
  is not part of the make targets.
* Bit 17 of the sent-report count (status word 4) stuck at 0 in the toggle term of bit 18
  (mutant 13). The count would have to reach 262,143 reports, while a case sends at most 40.
  The report count unit test catches it. With the fault written into ``increment32`` of a
  scratch worktree, the test failed in the cycle the count should have reached 262,144, where
  ``sent`` read 0, and it ended at 64 against 262,208. The same term stuck at 1 failed at
  131,072, where ``sent`` read 393,216.
* Bit 7 of the candidate table index inverted in the update path. Every read and write of
  the updates uses the same inverted index, and the scan reads and clears all 256 entries,
  so only the order of the table reports changes, which the interface leaves free. With every received report printed, ``nr_f01``, ``lte`` and ``table_full`` gave
  the same reports in another order.
* The polar control's ``sums`` register loaded in ``BLOCK_END`` as if no payload bits were
  due (sign-off mutant 91, ``payload_needed`` stuck at 0 as the condition of
  ``state <= PAYLOAD`` in the logic of ``sums``). From the load to the next block ``sums``
  holds the value that ``NEXT_BLOCK`` gives it after the payload step. In that time it
  reaches the ports only through ``op_low_only`` and ``op_half``, which stay 0 because
  ``stage`` is 3 and ``word`` is 0. The equivalence checker ended without an answer, and an
  open model checker proved the mutant equal to the original (below).

The exact detector energies changed the RTL, and with it the draw. In the draw of the current
RTL (a ``--only coverage,mutants`` run on commit 8618466) 25 of the 30 faults over all modules
were caught, one short of the bar, and the survivors were sign-off mutants 4 and 91 above, the
sent-report count bit (now mutant 13), the candidate index bit (now 25), and three new ones:

* Mutant 16, the noise floor's count of region PRBs that took the floor reset to 2 instead of
  0. The first sample of the start symbol is then applied as soon as it is judged, instead of
  at the next region PRB's take. That shows only where the start symbol has one region PRB,
  so the ``overflow`` case now has a PUCCH region of PRB 5 alone. Its user must be reported
  from symbol 13 alone, and the mutant reports it from both symbols (run ``overflow`` fails
  with one unexpected and one missing report).
* Mutant 28, bit 2 of ``x 896`` inverted in the rotator's -60 deg Q sum for antenna 1. The sum
  is 1,024 times the rotated value and the error is 4, so a rotated sample changes by one
  only where the sum lies within 4 of a multiple of 1,024. Reports carry energies in a 16-bit
  float form and decisions, and no bench case shows the change, so it survives the sign-off
  draw. The RE path unit test compares every 24-bit correlator result with the model: with
  the fault written into a copy of ``rotator_bank.sv`` outside the repository, its case
  ``lte_overflow`` failed (23,040 results, the first difference at result 18,368) and the
  other two passed.
* Mutant 106 of the control draw, ``raw_synced`` stuck at 1, which takes raw beats before the
  first PRB 0 after detection is turned on. While every bench case turned detection on
  between symbols, it survived the sign-off draw. With the fault written into a copy of
  ``detector.sv`` (its reset value set to 1), the detector unit case ``restart_mid`` failed on
  the status words (floor 615,558 against 610,890 expected) and the other six passed. The
  same case with a region of 16 PRBs did not see the fault, since one more sample then does
  not move the floor's load. The case ``mid_symbol`` now shows it at the ports with a region
  of PRB 8 alone (Detection restart in mid-symbol). With the fault in a scratch copy of the
  RTL, the ``shared_data`` run failed in Verilator and in the simulator, because the user of
  slot 3 came from both symbols and words 0x11 and 0x12 differed.

The sign-off command's mutation check runs the bench alone, so mutants 13 and 28 stay
survivors in its count, and ``make unit`` in CI is the test that catches them. The
``--only coverage,mutants`` run on the working tree that became commit b809f01 (with
``mid_symbol``) gave these results:

.. list-table::
   :header-rows: 1

   * - draw
     - caught
     - bar
     - survivors
   * - all modules
     - 26 of 30
     - 26
     - 4, 13, 25 and 28 (above)
   * - control logic
     - 19 of 20
     - 14
     - 91 (above)

Mutant 106 was caught by the run ``test=shared_data,then=mid_symbol``. Coverage in the same
run was 98.5% of lines and 97.0% of branches. The release run ``signoff-release-6`` (commit
9b44ffc) and a ``--only lock,design,bench,coverage,mutants`` run on commit 73fffcc, with
``nr_f2_nine`` too, gave the same mutant counts and survivors; the latter covered 98.6% of
lines and 97.0% of branches.

The SRAM and configuration word clock gates (release 1.3) changed the RTL and with it the
numbering of the draw. In the release run ``signoff-release-7`` (commit 2d13d87) 26 of the
30 faults over all modules and 19 of the 20 in control logic were caught, and the survivors
were the same faults as above under new numbers: 4 (``final_slot`` bit 2), 14 (the
sent-report count's bit 17, formerly 13), 26 (the candidate index bit, formerly 25), 29 (the
rotator's ``x 896`` bit, formerly 28) and control mutant 91. Control mutant 106 is still the
detection restart, caught by ``test=shared_data,then=mid_symbol``. Neither draw held a fault
in a clock gate's enable. Coverage in that run was 98.6% of lines and 97.0% of branches.

Proof of mutant 91
~~~~~~~~~~~~~~~~~~

We wrote the fault into a copy of ``polar_control`` as the sign-off command's mutants report
places it (``rtl/polar_control.sv`` line 544). In ``BLOCK_END`` with ``payload_needed`` set
and ``block`` below ``last_block``, the copy also loads ``sums`` with ``sum_mask`` of the
next block's stage and word 0. The runs were made by hand in a scratch folder on commit
f2f9bea and are not part of the make targets. For the equivalence checker both copies were
synthesized apart with registers kept under their names and in their polarity.

.. list-table::
   :header-rows: 1

   * - run
     - claim
     - result
   * - equivalence checker, the two netlists, registers paired
     - every register equal
     - exit 1 in under a second, on the ten bits of ``sums``, which the fault does change
   * - equivalence checker, the two netlists, from reset with registers free, 300 s
     - ports equal after reset
     - exit 2, its search for a relation between the registers used up the budget
   * - the same, with the registers that no reset sets powering up alike, 600 s
     - ports equal after reset
     - exit 2, as above
   * - equivalence checker, a word-level reference written from the original RTL against
       the mutant's netlist, from reset, 600 s
     - ports equal after reset
     - exit 2, no relation between the registers found
   * - the same, with the mutant's unset registers chosen after the reset, 600 s
     - ports equal after reset
     - exit 2, as above
   * - open model checker (SymbiYosys, k-induction to depth 4) on a miter of the two RTL
       copies with supporting invariants
     - every output equal in every cycle, from any power-up common to both, with reset in
       the first cycle and all other inputs free
     - pass in 4 s
   * - the same miter with the fault moved to ``stage``, a bounded check of one job
       (N = 32, A = 20)
     - every output equal
     - fail at cycle 74, ``op_three`` and ``op_left_low`` differ

The supporting invariants are proved with the claim, so nothing is assumed but the common
power-up and the first reset:

* in the original from ``LOAD`` to ``NEXT_BLOCK``, ``stage`` is 3 and ``word`` and ``sums``
  are 0,
* in ``TAIL``, ``word`` is ``last_word`` and ``sums`` is 0,
* in ``STEP`` outside the wait and sum phases, ``sums`` is 0,
* every register but ``sums`` is equal in both,
* ``sums`` is equal in both, except in ``PAYLOAD`` and ``NEXT_BLOCK`` of a block below
  ``last_block`` and in ``IDLE`` (after a reset during the payload step), where the
  original's ``sums`` is 0, ``stage`` 3 and ``word`` 0.

Values that the language leaves open are read as 0 in both copies, one fixed choice as
synthesis makes one. Without that the induction fails on ``word[6]`` in ``sum_mask``, a read past the end
of ``word`` that only a stage of 10 or more reaches, which a job in range never does. The
same bounded check of one job passes on the true mutant to cycle 100.

So mutant 91 is equal to the original at the ports of ``polar_control``. The proof is the
open model checker's, because the equivalence checker gave no answer from reset.

Own gate-level checks
---------------------

Two short simulations of our own cover what sign-off leaves to the project. The scan shift
check runs every chain of the stitched netlist, and the four-state check shows that no
control output is unknown after reset. Both run in the simulator on the PDK's Verilog cell
models, read where the PDK keeps them. Those models cover the RVT cells only, so each LVT
and SLVT cell in a netlist gets a generated stand-in that instantiates its RVT twin. The
clock gate and the SRAMs use the models in ``sim/``. The targets are in
``scripts/checks.mk``, and each run writes into ``CHECKS_DIR`` (``build/eridanus/checks``
unless set).

.. list-table::
   :header-rows: 1

   * - target
     - input (make variable)
     - run time
   * - ``scan-shift``
     - routed netlist (``SCAN_NETLIST``) and the flow's chain report (``SCAN_CHAINS``)
     - about 3 minutes
   * - ``four-state``
     - synthesized netlist (``FOUR_STATE_NETLIST``), or the routed one
     - 2 minutes, 3.5 on the routed netlist
   * - ``four-state-rtl``
     - the design's RTL files
     - a few seconds

Scan shift
~~~~~~~~~~

``scripts/scan_shift.py`` first traces each chain through the netlist, from
``scan_in[k]`` through buffers, inverters and scan flops to ``scan_out[k]``. The trace
fails in these cases:

* a net reaches more or fewer than one scan input or scan output,
* a chain ends on another chain's output,
* a flop of chains 0 to 14 is not clocked from ``clk``, or a flop of chain 15 not from
  ``ring_clk``,
* a scan flop is on no chain, or a flop has no scan input,
* a chain's length or its first and last flops differ from the flow's chain report.

The scan flop has an inverting output only, so every flop inverts. A chain's polarity
follows from its length and the inverters on the way, and the script hands length and
polarity to the testbench. Where the trace breaks, the testbench gets the report's length,
so that the simulation still shows how the chain fails.

``scripts/scan_shift_tb.sv`` holds ``scan_en`` high and shifts random bits into chains 0
to 14 with only ``clk`` running at 100 MHz, then into chain 15 with only ``ring_clk``
running, so a flop of the wrong domain stops its chain. Every flop starts unknown. A chain
passes when its first known bit leaves ``scan_out`` exactly as many edges after the first
bit went in as the chain has flops, and the next 128 bits follow with the expected
polarity. The check is not run on the RTL, which ties ``scan_out`` low because the chains
are stitched only in the layout.

On the routed netlist of the latest full flow run (147,899 cells, 30,642 scan flops) every
chain passed. No chain has an inverter between its flops.

.. list-table::
   :header-rows: 1

   * - chains
     - flops
     - at ``scan_out``
     - result
   * - 3, 7, 11, 14
     - 2,036
     - same polarity
     - pass
   * - 0 to 14, others
     - 2,035
     - inverted
     - pass
   * - 15
     - 113
     - inverted
     - pass

Four-state check
~~~~~~~~~~~~~~~~

``scripts/four_state_tb.sv`` starts the block with every input at 0, ``scan_en`` low and
both clocks running, ``ring_clk`` with its edges drifting against ``clk``. Both resets are
held low for 16 cycles of each clock and then released. For the 200 ``clk`` cycles after
the release the testbench samples the control outputs at every falling edge of their
clock:

* ``s_re_tready``, ``s_llr_tready`` and ``m_rpt_tlast`` must be known.
* ``m_fwd_tvalid``, ``m_rpt_tvalid`` and ``ring_out_valid`` must be 0, because no traffic
  is sent and detection is off.
* ``ring_out`` must be known whenever ``ring_out_valid`` is high.

At the end both readies must be high.

.. list-table::
   :header-rows: 1

   * - run
     - start state
     - sequence
   * - ``x_start``
     - every flop, latch and memory word unknown
     - resets low from the start
   * - ``random_N``
     - random, seed N (1 and 2 on a netlist, 1 to 8 on the RTL)
     - resets low from the start
   * - ``reset_in_operation``
     - random, seed 1
     - resets high for the first 200 ``clk`` cycles, then low with both clocks running

The runs cover review finding R4, a clock gate that stays closed through reset and keeps a
result valid alive. In the cell models the flops behind a gate with an unknown enable stay
unknown, so ``x_start`` shows such a valid as unknown, and a random start that closes the
gate shows it high after reset. The random start is an option of the simulator, which the
tools' make include provides as ``SIMULATE_RANDOM_START``. Without it the random runs fail.

On the RTL the check is a quick form only. An unknown enable takes the gated clock from 0
to unknown, which an RTL flop takes as a rising edge, so ``x_start`` on the RTL cannot find
a gate that stays closed. There only a random start that happens to close the gate finds
it, which is why the RTL target runs eight seeds. The gate-level runs are the ones that
count.

.. list-table:: Results on the latest full flow run
   :header-rows: 1

   * - input
     - ``x_start``
     - random starts
     - ``reset_in_operation``
   * - RTL of the same run
     - pass
     - 8 of 8 pass
     - pass
   * - synthesized netlist, 127,572 cells
     - pass
     - 2 of 2 pass
     - pass
   * - routed netlist, 147,899 cells
     - pass
     - 2 of 2 pass
     - pass

Checks seen to fail
~~~~~~~~~~~~~~~~~~~

Each check was run once on a broken copy of its input, made by hand outside the
repository, to show that it fails.

.. list-table::
   :header-rows: 1

   * - broken input
     - what failed
   * - Routed netlist with the 1,001st flop of chain 7 taking its scan input from the net
       of the 1,000th, so that one flop is bypassed
     - The trace finds chain 7 forked after 999 flops and 1,037 scan flops on no chain. In
       simulation chain 7 shows its first known bit after 2,035 edges instead of 2,036,
       and 55 of 128 bits are wrong.
   * - Chain report with chain 3 one flop longer
     - The trace reports 2,036 flops in the netlist against 2,037 in the report.
   * - Testbench input with chain 3 one flop longer and the polarity of chain 5 turned
     - Chain 3 shows its first known bit after 2,036 edges with 67 of 128 bits wrong, and
       all 128 bits of chain 5 are wrong.
   * - Four-state testbench without reset (``+reset_cycles=0``), synthesized netlist
     - From ``x_start`` every control output stays unknown. From a random start (seed 2)
       ``m_rpt_tvalid`` is high in all 199 samples.
   * - Synthesized netlist with the polar decoder's clock gate enabled by its start flag
       alone, the failing case of R4
     - ``x_start``, ``random_1`` and ``reset_in_operation`` fail. ``m_rpt_tvalid`` is
       unknown, or high from a random start, in 196 of 200 samples after the release, so a
       report survives the reset. ``random_2`` passes.
   * - RTL with the same clock gate enable
     - ``x_start`` passes, as explained above. Random seeds 5 and 7 of the eight find
       ``m_rpt_tvalid`` high in 196 of 200 samples.
   * - The testbench's ``nr_f01`` run (run ``signoff-detspec``, bench only) on the RTL that
       still computes the scaled energies and loads the floor from the first region PRB
     - 8 expected reports missing and 8 unexpected: no report of the weak user of PRB 12,
       the user of PRB 1 in the start symbol reported, and every other format 0 report with
       other energies. The model of the scaled energies, run on the same input and matched
       as the testbench matches, gives the same 8 and 8.
   * - Expected reports of ``nr_f01`` from the model with the exact energies but the floor
       start that the start symbol replaced (the first region sample loads the floor, and
       the first symbol is judged like any other), matched as the testbench matches them by
       a script outside the repository
     - The user of PRB 1 in the start symbol is reported, one extra report.
   * - Detector model checks of the unit bench (``tests/unit/detector``) with 11 bits
       dropped from the energy instead of 12
     - The full-scale PRBs give energies of 603,964,416, beyond the bound of 302,086,944,
       and the check lists them.
   * - LLR case made by a model whose time-out ends a codeword only after a pause of more
       than T (one cycle late)
     - Run ``llr``: the header taken after exactly T idle cycles is reported as a codeword
       the case does not expect, the stalled codeword that the data beats after it then
       complete is missing, and ``STAT_SOFT0 + 3`` reads 3 time-outs against 1.
   * - LLR case made by a model whose time-out ends a codeword after a pause of T - 1 (one
       cycle early)
     - Run ``llr``: the codeword that pauses for T - 1 cycles is reported although the case
       does not expect it, and the malformed header and time-out counts differ.
   * - RTL with the time-out never expiring
     - Run ``llr``: the stalled codeword takes the next beats and gives a report with a
       failing CRC, the codeword after it is missing, and no time-out is counted.
   * - RTL with the time-out expiring one cycle early, and one cycle late
     - Run ``llr``: early, the codeword that pauses for T - 1 cycles is missing and four
       time-outs are counted against three. Late, the next header is read as a beat of the stalled
       codeword, which is then reported, and its own codeword is missing.
   * - RTL that holds ``s_llr_tready`` low in the cycle the time-out expires
     - Run ``llr``: the header offered in the first cycle after the time-out is not taken
       at once (bit 65 of its line), and that is the run's only error.
   * - RTL whose time-out expires only while a codeword streams or drops beats, not while
       its header waits (``llr_ingress.sv`` copied outside the repository)
     - Run ``llr``: both codewords whose header waits are decoded and reported (two
       unexpected reports), and word 0x14 reads 36 reports against 34, word 0x19 two
       malformed headers against four and word 0x1B three time-outs against five.
   * - Testbench that ignores the hold mark (bit 67) of the LLR file
     - Run ``llr``: both marked beats are taken in the first cycle they are offered, so the
       headers no longer waited, and these are the run's two errors.
   * - RTL whose overflow pulse comes for every lost pair (``re_delay.sv`` copied)
     - Run ``overflow``: all 152 reads after the clear show bit 0 set again.
   * - RTL that gives no overflow pulse once 256 pairs are lost (``re_delay.sv`` copied)
     - Run ``overflow``: the nine reads after the second episode's first dropped beat show
       bit 0 clear, and so does the read at the end.
   * - ``overflow`` case with word 0x10 expected at the first episode's 324 pairs
     - Word 0x10 reads 660, the run's only error.
   * - ``lte`` case made by a model that captures nine format 2 users
     - The ninth user's report is missing, word 0x14 reads 12 reports against 13 and word
       0x17 reads 14 against 0.
   * - RTL before the report output masked a table report's payload to its header's A
       (commit 618a82d), with the ``backpressure`` write of word 7
     - Run ``backpressure`` (sign-off bench only): the LTE format 1 users of slot 7 at PRBs
       22 and 23 came with A = 1 and payload ``0x2``, two unexpected and two missing
       reports. The same check passes on the masked output.
   * - Testbench copy expecting the last beat of the cut symbol 100 cycles after its first
       (cut in symbol 12, the case's first form)
     - Run ``shared_data``: the write that turned detection off did not fall inside the cut
       symbol, the run's only error.
   * - Testbench copy expecting word 0x12 one higher with detection off (cut in symbol 12,
       the case's first form)
     - Run ``shared_data``: word 0x12 reads 0xF against 0x10, the only error.
   * - Testbench copy expecting words 0x1F and 0x1E, in two runs, one higher after the cut
       segment (cut in symbol 12, the case's first form)
     - Run ``shared_data``: 0xF30 against 0xF31, and 0xE3D0 against 0xE3D1, each the only
       error.
   * - Testbench copy asking for two reports of the cut slot (cut in symbol 12, the
       case's first form)
     - Run ``shared_data``: one report of slot 8 came, and the check failed against two.
   * - Testbench copy taking the write that closes slot 10 as sent 100,000 cycles later
     - Run ``shared_data``: all three reports of slot 10 came before it.
   * - Testbench copy with bit 0 of one expected payload of slot 10 inverted
     - Run ``shared_data``: one unexpected and one missing report.
   * - Testbench copy expecting word 0x11 one higher after the restart
     - Run ``shared_data``: 0x63D2 against 0x63D3, the only error.
   * - Case cut in symbol 13 instead of 12 on the RTL of commit afec68e, before the queue
       head dropped an entry that waits for the estimate of a cut symbol
     - Run ``shared_data``: slot 8 gave no report with detection off, three reports of slot
       8 came after it was turned on again, and the error word ended with bit 8 set. This
       was the RTL's outcome, not a fault put in (Detection cut). The case now cuts in
       symbol 13 and passes on the RTL that drops the entry.
