RE path
-------

The RE path takes the resource elements from the front end, forwards them unchanged, keeps
a copy of the last 64 PRBs, and correlates every PRB against all 360 sequence hypotheses.
It has five units, from west to east:

* ``re_ingress``: input register, forward pipeline and the write-side copy.
* ``re_delay``: the RE delay memory (three 256x64 macros) and its read sequencer.
* ``rotator_bank``: the common -45 deg rotation and the three fine rotations.
* ``phase_generator``: the base-sequence quadrant of each row's group.
* ``correlator_row`` and ``correlator_lane``: ``ROWS`` rows of 12 lanes and their drain.

``correlator_array`` holds the last three and the raw RE bus. In this section ``ROWS`` is
``LANES/12`` and ``PASSES`` is ``ceil(30/ROWS)`` (8 at 48 lanes). Cycle numbers are
``clk`` cycles, and "cycle t + k" means k cycles after a beat is on the named bus.

RE ingress and forward path
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every beat accepted on ``s_re`` goes through three register stages, ``fwd_stage1_*`` at the
west edge, ``fwd_stage2_*`` in the middle of the die and ``fwd_stage3_*`` at the east edge,
which drives ``m_fwd_*``. The data, user and last registers have neither reset nor enable,
so a beat accepted in cycle t is on ``m_fwd`` in cycle t + 3 with every bit unchanged. The
path reads no configuration, detection or overflow state.

``s_re_tready`` is a register that follows ``core_rst_n`` one cycle late: it is low from the
cycle after ``core_rst_n`` is first sampled low to the first cycle after it is sampled high
again. The forward valid bits are not reset. A beat accepted before or in the first cycle
of a core reset therefore still leaves on ``m_fwd`` three cycles later, and no beat is
accepted while ``s_re_tready`` is low.

The RE delay receives its own copy (``re_valid``, ``re_data``, ``re_slot``, ``re_symbol``,
``re_last``), registered one cycle after ``fwd_stage1_*`` beside the RE delay macros, so a
beat accepted in cycle t is on ``re_*`` in cycle t + 2. Its registers hold some of the bits
of ``fwd_stage2_*`` but sit at the other end of the die, so synthesis must keep both copies.
``re_valid`` is reset. ``re_slot`` and ``re_symbol`` are the slot and symbol fields of
``tuser``. The PRB field is not copied, because the RE delay counts PRBs itself.

RE delay
~~~~~~~~

The buffer holds 768 RE pairs, 64 PRB slots of 12 entries, interleaved over the macros
``u_bank0``, ``u_bank1`` and ``u_bank2`` by RE index mod 3. RE n of the PRB in slot s is at
address ``{s, n div 3}`` of bank ``n mod 3``. Every PRB gets a sequence number (10 bits,
modulo 1024) in write order, and its slot is the low six bits of it.

The block counts the RE index itself. It is 0 after reset, after RE 11 and after a beat
with ``tlast``. A beat with index 0 that follows reset or ``tlast`` starts a symbol. A PRB
ends at RE 11, or earlier at ``tlast``, in which case its missing entries hold old data.

Writing follows these rules.

* At a symbol start the block samples ``CFG_CTRL`` bit 0 (detection on). With the bit clear
  the whole symbol is ignored: it is neither written nor counted as lost. With the bit set
  the symbol is written if the buffer has room for its first PRB and the tag table has a
  free entry, and otherwise it is lost to overflow (below).
* Clearing detection on in the middle of a symbol takes effect at the next symbol start.
* At RE 0 of every further PRB of a written symbol the buffer must have room again.
* A PRB's tag is the slot and symbol of the symbol's first beat and the number of PRBs
  counted since the symbol start. For a stream that starts every symbol at PRB 0, as the
  stream layout requires, this equals the PRB field of ``tuser``.

Writes wait for a bank that the sequencer does not read in that cycle, in a two-entry write
buffer made of the request register and one waiting entry. The older write goes first
within a bank. Because consecutive REs of a PRB fall in different banks and the reads
step through the banks in turn, each write waits at most one cycle and the writer takes
one beat per cycle. Only a PRB cut short by ``tlast`` can leave two writes waiting for one
bank. The older of them, the short PRB's own last write, is then dropped, so the loss stays
inside a PRB whose entries are undefined anyway. A PRB is complete, and may be read, once
its last entry has been issued to its macro.

The tag table keeps one entry per held symbol (8 entries): its ``{slot, symbol}`` and the
sequence number of its first PRB. The sequencer derives every PRB tag from it, so no
per-PRB tag is stored. An entry is freed once all of its PRBs have left the buffer. Eight
symbols can be held only if they have 9 PRBs or fewer and the passes lag behind, and
with the passes keeping up (25 PRBs held) only if they have 3 PRBs or fewer. A symbol
that finds the table full is lost as an overflow. While the table is full, passed PRBs
leave the buffer without waiting for 24 more (below), because with symbols of 3 PRBs or
fewer the table would otherwise never free an entry.

Pass sequence
~~~~~~~~~~~~~

The sequencer takes the complete PRBs in write order. Each gets ``PASSES`` passes, and a
pass is 12 consecutive beats, RE 0 to 11, on ``seq_*``. At the end of each pass the
sequencer picks, in this order:

#. an accepted format 2 job that has not yet been read,
#. the next pass of the current PRB,
#. pass 0 of the next complete PRB,
#. nothing, until one of the above appears.

.. list-table:: ``seq_ctl`` on a pass beat
   :header-rows: 1

   * - field
     - value
   * - ``tag``
     - slot and symbol of the symbol, PRB counted from its start
   * - ``pass``
     - 0 to ``PASSES - 1``
   * - ``re``, ``first``, ``last``
     - RE index, ``re`` = 0, ``re`` = 11
   * - ``symbol_last``
     - on every beat of the last pass of the PRB that closes its symbol: the one that
       ended with ``tlast``, or the last one written before an overflow
   * - ``replay``, ``replay_end``
     - 0

With the macros idle, RE 0 of pass 0 is on ``seq`` 7 cycles after RE 11 of its PRB was on
``re_*``. ``busy_count`` counts the cycles with a pass beat on the read side (replays
excluded) and ``pair_count`` the RE pairs written. Both are 32-bit counters that reset with
``rst_n`` and wrap. Over a symbol their ratio is ``PASSES`` cycles per RE pair (8 at 48
lanes), which the workload run prints as ``re_pair_cycles``.

Format 2 replays
~~~~~~~~~~~~~~~~

A PRB stays in the buffer until the passes of the 24 PRBs written after it are complete.
Formally, with P the number of PRBs whose passes are complete, the oldest PRB held is
``T = max(0, P - 24)``, except that ``T`` moves up to P while the tag table is full. ``T`` does not advance from the acceptance of a job until its last
beat has been read.

A job (``f2_job_t``) names the first PRB of a run (its tag) and the run length. The RE
delay accepts it, with ``job_ready`` high for one cycle together with ``job_valid``, when

* no other job is accepted and unfinished,
* the tag table holds the job's symbol and ``prbs`` is 1 to 16,
* every PRB of the run is complete,
* the first PRB of the run is still held, that is at most 24 PRBs behind the PRB in
  passes, and
* ``T`` has caught up with the pass pointer after the previous job.

The check takes four cycles, so ``job_ready`` rises four cycles after a job is first
offered at the earliest. It uses the value that ``T`` will have in the cycle of acceptance.
``job_ready`` is low in every cycle with ``rst_n`` low. A job that can never meet these
rules is never accepted, so the detector must offer each job within the window. A run must
also stay inside the PRBs written for its symbol, because the buffer reads the PRBs in
sequence and a longer run would carry the following PRBs under the job's tag.
``second_symbol`` is not used here.

At the next pass boundary the run's PRBs are read back to back, 12 beats each. Replay
beats carry ``replay`` = 1, ``first`` and ``last`` per PRB, the job's slot and symbol with
the PRB number counted up from the job's, ``pass`` = 0, and ``replay_end`` on the last beat
of the run. The correlator ignores them and the raw bus carries them to the detector and
the demapper. Passes resume after the run.

Overflow
~~~~~~~~

The buffer is full when the next PRB to be written would reach the first entry of the
oldest PRB still needed, that is when it is 64 PRBs ahead of ``T``. The decision is taken
at RE 0 of each PRB.

* An overflow episode starts at the first lost RE pair, which is RE 0 of the PRB that found
  no room, and lasts to the end of that symbol. Every beat of the symbol from there on is
  lost, even if room appears again.
* ``overflow_pulse`` is high for one cycle, one cycle after the first lost pair of an
  episode is on ``re_*``.
* ``overflow_count`` counts lost RE pairs (not episodes).
* The next symbol is judged afresh at its first beat. If it finds no room too, that is a
  new episode with its own pulse, and the whole symbol is lost.
* Forwarding never changes.

A symbol that lost its tail is closed at its last written PRB, whose last pass carries
``symbol_last`` just as if ``tlast`` had come with it. That PRB has not started its passes
when the drop happens. ``T`` lags the pass pointer by at most 25 PRBs (24, plus one pass
that may end while a job waits), so a full buffer means at least 38 written PRBs waiting
behind the one in passes. A symbol that lost its first PRB produces no results and no
``symbol_last``. So every symbol whose first PRB was written produces exactly one
``symbol_last``. Nothing written before an overflow is disturbed.

Rotator bank
~~~~~~~~~~~~

For each pass beat and each antenna the bank forms ``x = I + Q`` and ``y = Q - I`` (17 bits),
which is the RE times (1 - j), and then three rotations of ``ROT_W`` = 18 bits. Rotation 0
is ``(x, y)``. Rotations 1 and 2 turn by -30 and -60 deg:

* ``r1 = (floor((887 x + 512 y) / 1024), floor((887 y - 512 x) / 1024))``
* ``r2 = (floor((512 x + 887 y) / 1024), floor((512 y - 887 x) / 1024))``

We use cos 30 deg = 887/1024 (28384 / 2^15, 0.02% above the exact value, against 28378 for
the nearest 15-bit value), because 887 = 1024 - 128 - 8 - 1 needs only shifted terms. The
first stage forms 896 v and 9 v for each product and the second adds them with the
512 v term. Every result lies within 89,530 in magnitude, inside 18 bits.

Phase generator
~~~~~~~~~~~~~~~

Row r in pass p tests group ``g = ROWS p + r`` and is idle when g is 30 or more. For each
beat the generator looks up ``q_g(n) = ((phi_g(n) - 1) / 2) mod 4``, where phi comes from the
NR table (3GPP TS 38.211, section 5.2.2.2, the table for M_ZC = 12) or, with ``CFG_CTRL``
bit 1 set, from the LTE table (3GPP TS 36.211, section 5.5.1.2, the table for M_sc = 12).
The two tables are typed in ``model/eridanus_model/sequences.py``, which also writes the ROM
``rtl/corr_phase_rom.sv``. The LTE bit is read as beats pass, so it may change only while
detection is off and the sequencer is idle.

Correlator lanes
~~~~~~~~~~~~~~~~

Lane c of a row tests cyclic shift c. For RE n it takes ``t = c n mod 12``, uses rotation
``t mod 3`` and multiplies it by (-j)^k with ``k = (q_g(n) + t div 3) mod 4``:

.. list-table::
   :header-rows: 1

   * - k
     - added to I
     - added to Q
   * - 0
     - vi
     - vq
   * - 1
     - vq
     - -vi
   * - 2
     - -vi
     - -vq
   * - 3
     - -vq
     - vi

Since ``t mod 3 = (c mod 3)(n mod 3) mod 3``, the rotation depends on the lane only through
``c mod 3``. Each row therefore selects three streams in front of its repeater, stream s
carrying rotation ``s n mod 3``, and lane c is wired to stream ``c mod 3``. The lane swaps I
and Q for odd k before its input registers, and the accumulators add or subtract.

Four 24-bit accumulators (antenna 0 I and Q, antenna 1 I and Q) add these over RE 0 to 11
and restart at RE 0. They wrap, but 12 terms of at most 89,530 cannot reach 2^23. The
result is ``sqrt(2) sum_n y(n) conj(r(n))`` for ``r(n) = exp(j (phi_g(n) pi / 4 + 2 pi c n / 12))``,
apart from the 0.02% of the constant and one unit per term from the floors. Note that
the common factor is sqrt(2), not (1 - j): the -45 deg of (1 - j) cancels the 45 deg that
every base-sequence phase carries.

Broadcast, drain and results
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The bank output register (216 rotated bits and the beat's RE index, pass, tag and
``symbol_last``) and the phase generator's quadrant per row feed one repeater register per
row, which holds the row's three streams (216 bits). The repeater feeds the 12 lane input
registers of its row.

After the last beat of a pass that the row computed, each lane's output register loads its
four sums. The output registers form a chain from lane 11 in the west to lane 0 at the
east end, and shift one lane east per cycle, so the row delivers shift 0 to 11 of its group
in 12 consecutive cycles. The drain runs on its own counter for those 12 cycles whatever
the row or the sequencer does next. Rows idle in a pass (rows 2 and 3 in pass 7 at 48
lanes) still drain the previous pass.

.. list-table:: ``result[r]``, valid for 12 cycles per computed pass
   :header-rows: 1

   * - field
     - value
   * - ``tag``
     - tag of the PRB in row 0, and 0 in the other rows, because the detector takes the tag
       from row 0
   * - ``group``, ``shift``
     - ``ROWS p + r``, 0 to 11 in order
   * - ``group_last``
     - ``shift`` = 11
   * - ``prb_last``
     - shift 11 of group 29, which is row ``29 - ROWS (PASSES - 1)`` in the last pass (row 1
       at 48 lanes); every other result of the PRB has come by then or comes in the same
       cycle
   * - ``symbol_last``
     - with ``prb_last``, when the PRB closes its symbol
   * - ``ant0_i`` to ``ant1_q``
     - the lane's four sums

The raw bus carries every ``seq`` beat, pass or replay, unrotated and with its ``seq_ctl``,
through one register beside the rotator bank (``raw_west_*``) to the output register at the
correlator's east edge. Its ``symbol_last`` is always 0, because neither the detector nor
the demapper reads it there.

Latencies
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - from
     - to
     - cycles
   * - ``s_re`` handshake
     - ``m_fwd`` beat
     - 3
   * - ``s_re`` handshake
     - ``re_*`` beat
     - 2
   * - RE 11 of a PRB on ``re_*``
     - RE 0 of its pass 0 on ``seq``, sequencer idle
     - 7
   * - ``re_*`` beat lost
     - ``overflow_pulse``
     - 1
   * - ``job_valid`` first high
     - ``job_ready``, at the earliest
     - 4
   * - beat on ``seq``
     - same beat on ``raw``
     - 2
   * - RE 11 of a pass on ``seq``
     - shift 0 on ``result[r]``
     - 7
   * - RE 11 of a pass on ``seq``
     - shift 11 on ``result[r]``
     - 18

The pipeline stages of a pass beat are ``seq`` (cycle t), rotator stage 1 (t + 1), rotator
stage 2 (t + 2), bank output (t + 3), repeater (t + 4), lane input (t + 5), accumulators
(t + 6) and lane output (t + 7 after RE 11).

Reset
~~~~~

A core reset (``rst_n`` of the units, the synchronized ``core_rst_n``) returns the RE delay
to an empty buffer: RE index 0 and a symbol start next, all pointers and the tag table
cleared, no write waiting, the sequencer idle, no job accepted, and the counters at zero.
Beats on the way to ``seq``, ``raw`` and ``result`` are dropped because their valid bits
reset. Buffer contents and data registers keep their values and are never read before they
are written again. Detection is off after a core reset, so the writer waits for the bit
and then for the next symbol start. The forward path behaves as stated above.

Clock gates
~~~~~~~~~~~

Every gate is a ``clock_gate`` with ``test_enable`` on ``scan_en``, and every enable also has
``~rst_n``, so gated registers see the reset clock.

.. list-table::
   :header-rows: 1

   * - gate
     - registers
     - enable
   * - ``u_re_delay/g_bank[b].u_gate``
     - ``bank_write``, ``bank_address``, ``bank_data`` of bank b
     - a read or write of bank b is issued
   * - ``u_re_delay/u_read_gate``
     - ``read_data``, ``seq_data``, ``seq_ctl``
     - a read in stage 2 or 3
   * - ``u_rotator/u_gate``
     - rotator stages and bank output
     - a pass beat on ``seq`` or in stage 1 or 2
   * - ``u_row/u_repeater_gate``
     - repeater registers, pass context
     - the bank output holds a beat that the row computes
   * - ``u_row/u_compute_gate``
     - lane input and accumulator registers
     - the repeater or the lane inputs hold a beat that the row computes
   * - ``u_row/u_drain_gate``
     - lane output registers
     - load or drain
   * - ``u_correlator/u_raw_gate``
     - ``raw_west_*`` and raw data and control
     - a beat on ``seq`` or in ``raw_west``

Registers for placement
~~~~~~~~~~~~~~~~~~~~~~~

Names are as synthesis keeps them, below ``u_re_ingress``, ``u_re_delay`` and
``u_correlator``. ``g_row[r].u_row`` is row r and ``g_lane[c].u_lane`` lane c of it.

.. list-table::
   :header-rows: 1

   * - registers
     - bits
     - place
   * - ``fwd_stage1_valid``, ``_data``, ``_user``, ``_last``
     - 90
     - west edge, at the ``s_re`` pins
   * - ``fwd_stage2_*``
     - 90
     - middle of the die, on the forward bus
   * - ``fwd_stage3_*``
     - 90
     - east edge, at the ``m_fwd`` pins
   * - ``re_valid``, ``re_data``, ``re_slot``, ``re_symbol``, ``re_last``
     - 77
     - beside the RE delay macros
   * - ``bank_enable``, ``bank_write``, ``bank_address``, ``bank_data``
     - 3 x 74
     - beside each macro's pins
   * - ``read_data``
     - 3 x 64
     - beside each macro's pins
   * - ``u_rotator/bank_rotated``, ``u_phase/bank_quadrant``
     - 216, 2 per row
     - broadcast root, west of the rows
   * - ``u_row/repeater_stream``, ``repeater_re``, ``repeater_quadrant``
     - 222 per row
     - west end of the row
   * - ``u_lane/in_ant0_i``, ``in_ant0_q``, ``in_ant1_i``, ``in_ant1_q``
     - 4 x 18 per lane
     - lane column, west
   * - ``u_lane/in_negate_i``, ``in_negate_q``, ``in_first``
     - 3 per lane
     - lane column, west
   * - ``u_lane/acc_ant0_i``, ``acc_ant0_q``, ``acc_ant1_i``, ``acc_ant1_q``
     - 4 x 24 per lane
     - lane column, middle
   * - ``u_lane/out_ant0_i``, ``out_ant0_q``, ``out_ant1_i``, ``out_ant1_q``
     - 4 x 24 per lane
     - lane column, east
   * - ``raw_west_*``
     - 97
     - beside the rotator bank
   * - ``raw_valid``, ``raw_data``, ``raw_east_ctl``
     - 97
     - east edge of the correlator

Model
~~~~~

``model/eridanus_model/correlator.py`` is the bit-exact model of these units. ``rotate`` and
``correlate_prb`` give the arithmetic. ``ReDelay`` is a register-level model of the RE delay
that is stepped once a cycle with the beat on ``re_*``, the detection bit and the offered
job, and predicts exactly which RE pairs are lost, the overflow pulses, the accepted jobs
and every ``seq`` beat. ``CorrelatorArray`` turns ``seq`` beats into the results and the raw
bus at the latencies above, and ``run_re_path`` chains the two.
