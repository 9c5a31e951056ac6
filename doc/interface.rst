Eridanus-UCI interface
======================

This is what is seen at the ports and in the registers of ``eridanus``: the ports, the
streams, the register ring and its registers, the reports, the resets, and the outcome
wherever two requests meet on one address or resource. A bench that drives the ports as
stated here and compares with the reference model must pass. The arithmetic behind the
report payloads is the specification's and the model's.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``clk``
     - in
     - 1
     -
     - core clock, 1474.56 MHz in operation, 100 MHz in scan shift
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low, synchronized inside
   * - ``scan_en``
     - in
     - 1
     - ``clk``
     - scan shift enable, held at 0 in operation (the outcome with 1 is free)
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - in, out
     - 16
     - ``clk``, ``ring_clk``
     - scan chains 0 to 14 (``clk``) and 15 (``ring_clk``), stitched in the layout
       (``scan_out`` is 0 in the RTL)
   * - ``s_re_tdata[63:0]``
     - in
     - 64
     - ``clk``
     - RE of both antennas: ``[15:0]`` antenna 0 I, ``[31:16]`` antenna 0 Q,
       ``[47:32]`` antenna 1 I, ``[63:48]`` antenna 1 Q
   * - ``s_re_tuser[23:0]``
     - in
     - 24
     - ``clk``
     - ``[6:0]`` slot, ``[10:7]`` symbol, ``[19:11]`` PRB, ``[23:20]`` reserved (forwarded)
   * - ``s_re_tlast``
     - in
     - 1
     - ``clk``
     - last RE of the symbol
   * - ``s_re_tvalid``, ``s_re_tready``
     - in, out
     - 1
     - ``clk``
     - ``tready`` is low only while the core is in reset
   * - ``s_llr_tdata[63:0]``
     - in
     - 64
     - ``clk``
     - header beat, then eight signed 8-bit LLRs a beat, LLR ``8b+j`` in ``[8j+7:8j]``
   * - ``s_llr_tlast``, ``s_llr_tvalid``, ``s_llr_tready``
     - in, in, out
     - 1
     - ``clk``
     - ``tlast`` on the last beat of a codeword; backpressured
   * - ``m_fwd_tdata[63:0]``, ``m_fwd_tuser[23:0]``, ``m_fwd_tlast``, ``m_fwd_tvalid``
     - out
     - 90
     - ``clk``
     - the accepted ``s_re`` beats, unchanged, 3 cycles later; no backpressure
   * - ``m_rpt_tdata[63:0]``, ``m_rpt_tlast``, ``m_rpt_tvalid``, ``m_rpt_tready``
     - out, out, out, in
     - 67
     - ``clk``
     - reports, two beats each; backpressured
   * - ``ring_clk``
     - in
     - 1
     -
     - register ring clock, 100 MHz, asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - 1
     - async
     - ring reset, active low, synchronized inside
   * - ``ring_in[7:0]``, ``ring_in_valid``
     - in
     - 9
     - ``ring_clk``
     - ring bytes from the previous node
   * - ``ring_out[7:0]``, ``ring_out_valid``
     - out
     - 9
     - ``ring_clk``
     - ring bytes to the next node

RE input and forward path
-------------------------

A beat of ``s_re`` carries one RE of both antennas, each component a signed 16-bit sample.
The REs of a symbol arrive in subcarrier order, twelve per PRB, PRB 0 first, and ``tlast``
marks the last RE of a symbol. The block counts the RE index within a PRB itself. It
restarts after RE 11, after ``tlast`` and after a core reset, and is not taken from
``tuser``. Every PRB takes the slot and symbol of the first beat of its symbol and the PRB
number counted from that beat, so the ``tuser`` PRB field is not read. A stream that starts
every symbol at PRB 0 gives the same tags. Symbols may be sent with any gap between them. An
"RE pair" in the status words is one accepted ``s_re`` beat.

* On an NR carrier the slot field is the slot and the symbol field the symbol, 0 to 13.
* On an LTE carrier the slot field counts subframes. Symbols 0 to 6 are the first LTE slot
  and 7 to 13 the second (normal cyclic prefix only), and "the PRB of the first slot" is the
  PRB of a user in symbols 0 to 6.
* A ``tlast`` inside a PRB ends the PRB and the symbol there. The REs that the PRB lacks are
  undefined, and what is detected in that PRB is free.
* Detections in symbols 14 and 15 are discarded. Only PRBs of the PUCCH region (word 0x01
  bits [24:16] to word 0x02 bits [8:0], both included) give detections. Symbols with more
  than 511 PRBs are outside the stream layout, and their outcome is free.

The RE delay holds 64 PRBs (768 RE pairs) of up to eight symbols. A PRB stays until the
correlation passes of the 24 PRBs written after it are complete. Each PRB takes
``12 PASSES`` cycles of passes, with ``PASSES = ceil(30 / (LANES / 12))`` (15 at 24 lanes,
8 at 48), so a stream faster than one RE pair every ``PASSES`` cycles fills the buffer. The
exact cycle of an overflow comes from the model's register-level RE delay.

Every beat accepted on ``s_re`` (``tvalid`` and ``tready`` high) appears on ``m_fwd`` three
``clk`` cycles later with the same ``tdata``, ``tuser`` and ``tlast`` and with ``tvalid``
high. In every other cycle ``m_fwd_tvalid`` is low and the other forward outputs are
undefined. The forward path has no enable, no backpressure and no dependence on
configuration, detection or overflow. ``s_re_tready`` is low only while the core is in
reset (see Resets).

Whether a symbol is taken in for detection is decided at its first beat, from
``CFG_CTRL`` bit 0 and the room in the RE delay (see Requests that meet).

Detection start
~~~~~~~~~~~~~~~

After a core reset and whenever ``CFG_CTRL`` bit 0 turns on, the noise floor is not loaded
and status word 0x11 reads 0xFFFF_FFFF. The detector ignores the symbol under way and takes
the first symbol whose PRB 0 then reaches it as a calibrating symbol (specification,
detector section, Floor start).

* The calibrating symbol gives no detection event and no format 2 job, so nothing is
  reported from it and word 0x12 does not count it. Word 0x11 holds the smallest noise
  sample of its region PRBs so far.
* A format 0 or 1 user that transmits in it is reported from its later symbols only. A
  format 2 user whose resource starts in it gets no job and no report.
* The floor is loaded when the next symbol's PRB 0 reaches the detector, if the smallest
  sample is above 0. Otherwise (a one-PRB region, a region cut off by an overflow, or an
  idle front end) that symbol calibrates again.

The floor starts from the smallest sample, so the calibrating symbol should hold at least
one region PRB without users. Energies, the floor and the floor minimum are in the
detector's energy unit: the sum of the squares of a hypothesis's four 24-bit correlator
accumulators with its 12 least significant bits dropped (specification, detector section,
Energies).

LLR input
---------

A codeword on ``s_llr`` is one header beat and then ceil(E/8) beats of eight LLRs, LLR
8b + j in ``[8j+7:8j]`` of beat b, with ``tlast`` on the last beat. LLRs past E in the last
beat are ignored. The LLRs are the descrambled rate-matched bits f_0 .. f_(E-1) in order.

.. list-table:: Header beat
   :header-rows: 1

   * - bits
     - field
     - valid values
   * - [3:0]
     - format
     - 3 or 4
   * - [10:4]
     - A, payload bits
     - 3 to 64
   * - [23:11]
     - E, rate-matched length
     - 1 to 8191, and at least A + CRC bits for A >= 12
   * - [30:24]
     - slot
     -
   * - [34:31]
     - first symbol
     - 0 to 13
   * - [43:35]
     - first PRB
     -
   * - [48:44]
     - PRBs
     - 1 to 16
   * - [52:49]
     - symbols
     - 1 to 14
   * - [63:53]
     - reserved
     - 0

The code follows A. A from 3 to 11 is the (32,11) Reed-Muller code, which takes no soft-bit
slot. A from 12 to 64 is the polar code with a CRC of 6 bits (A up to 19) or 11 bits (A from
20). Slot, first PRB and the sum of first symbol and symbols are not checked. The report key
is {``KIND_NR_F34``, slot, first symbol, first PRB, PRBs, min(symbols - 1, 7)}. The format is
checked but not reported. The LLR input does not depend on ``CFG_CTRL`` bit 0, so codewords
are decoded with detection off. Format 2 first symbols that still wait for their second
symbol give up their soft-bit slots when detection is turned off.

``s_llr`` ends in one input register that loads from the pins in every cycle in which
``s_llr_tready`` is high. ``s_llr_tready`` is a register ANDed with the core reset. It is
low in every cycle in which the core is in reset and in the cycle after, and low while the
input register holds a beat that has not been taken, so at most one beat is taken every two
cycles. The header stays in the input register until its codeword starts. A polar codeword
first waits there for a slot, and an RM codeword, which needs no slot, waits for the RM
decoder. Either way the demodulator is held rather than the codeword lost.

* A malformed header (a field outside the table, a nonzero reserved bit included) is dropped
  with every beat up to and including the next ``tlast``, and counted in status word 0x19,
  bits [15:0]. A malformed header that carries ``tlast`` itself is dropped alone.
* A good header with ``tlast`` on itself is dropped and counted in status word 0x19,
  bits [31:16].
* ``tlast`` before the expected last beat ends the codeword there. ``tlast`` missing on the
  expected last beat drops the following beats up to and including the next ``tlast``.
  Either way the codeword is not decoded, its slot (if any) is freed, and the error is
  counted once in status word 0x19, bits [31:16].
* Each of these pulses error bit 11 once.

After reset and after every ``tlast`` the next beat is a header. The rate-recovery engine
takes about 4 cycles per LLR of a polar codeword, and ``s_llr_tready`` is low while it
works, so a codeword of 4,608 LLRs holds the input for about 18,600 cycles.

LLR input time-out
~~~~~~~~~~~~~~~~~~

A codeword that stops part way would hold the recovery engine, and its slot if it is polar,
until reset, and every format 2 codeword would wait behind it. The ingress therefore ends a
codeword whose demodulator pauses for T cycles, with T = 8,192 t for t =
``CFG_DECODE0`` [15:8] from 1 to 255, and T = 2^21 (2,097,152 cycles, 1.42 ms) for t = 0.

* A codeword is open from the cycle after its header is taken up to the cycle in which its
  ``tlast`` is taken. This includes a header that waits for a slot or for the RM decoder,
  a codeword whose beats are being dropped, and the beats dropped after a malformed header,
  so the time-out also ends that drop.
* The ingress counts the cycles of an open codeword in which ``s_llr_tvalid`` is low. A cycle
  with ``s_llr_tvalid`` high starts the count again, whether its beat is taken or not, so
  the block's own backpressure never counts.
* If a beat of an open codeword (its header included) is taken in cycle c and
  ``s_llr_tvalid`` is low in cycles c + 1 to c + T, the time-out expires at the end of cycle
  c + T. A beat offered in cycle c + T, after a pause of T - 1 cycles, belongs to the
  codeword.
* A new t applies one ``clk`` cycle after its write, to an open codeword too. A count that
  has already reached the new T expires then.

When the time-out expires:

* The codeword is not decoded and gives no report, as one with a wrong beat count, but it
  is not counted in word 0x19. The recovery engine ends it once its word in flight is
  written and frees its slot, if it has one. A header that still waits for a slot or for
  the RM decoder is started as usual and ended in the same way as soon as the engine takes
  it.
* The time-out is counted in status word 0x1B, bits [31:24], and pulses error bit 11 once,
  at the expiry, also for a header that still waits. A codeword whose beats were already
  being dropped, and a drop after a malformed header, are counted here as well.
* The next beat taken is a header. Beats of the abandoned codeword that arrive later are
  therefore read as a header. LLR data almost never pass the header check (bits [63:53]
  must be zero), so such beats are dropped up to and including their ``tlast`` and counted
  as a malformed header. Data that happen to form a good header start a codeword, which
  the beat count then ends at the next ``tlast``.
* ``s_llr_tready`` does not change for the time-out. The engine takes each beat of a
  started codeword within tens of cycles, far less than the shortest T, so the input
  register is empty at the end of the pause and ``s_llr_tready`` is high. A beat offered in
  cycle c + T + 1 or later is therefore taken in the cycle it is offered. It waits in the
  input register, with ``s_llr_tready`` low, while the engine ends the old codeword, which
  takes a few cycles. A header that was still waiting for a slot or for the RM decoder
  keeps the input register, and ``s_llr_tready`` low, until the engine takes it.

The count is the demodulator's own pause, because backpressure restarts it. A PUCCH format
3 or 4 codeword lies within one slot of 14 symbols, so a demodulator that sends the LLRs as
the symbols arrive pauses for at most one slot plus its own processing time. The longest
slot is 1 ms (1,474,560 cycles) at 15 kHz spacing, and the default of 2^21 cycles leaves
0.42 ms above it. At the default a stopped codeword holds the engine for 1.42 ms at most.
No value turns the time-out off, because the default covers every legal pause and the
block has no other way out of a stopped codeword than a core reset. Like the rest of the
LLR ingress, the count is cleared only by a core reset. The LLR input does not depend on
``CFG_CTRL`` bit 0, so turning detection off or on neither stops nor clears it.

Reports
-------

A report is two beats, header then payload, with ``tlast`` on the payload. ``m_rpt_tvalid``
stays high until the beat is accepted and ``m_rpt_tdata`` is stable while it waits. The order
of reports is free.

.. list-table:: Header
   :header-rows: 1

   * - bits
     - field
   * - [3:0]
     - kind, ``KIND_*``
   * - [10:4]
     - slot
   * - [14:11]
     - start symbol
   * - [23:15]
     - first PRB
   * - [28:24]
     - group
   * - [32:29]
     - cyclic shift of the first symbol
   * - [35:33]
     - cover code
   * - [39:36]
     - symbols
   * - [44:40]
     - PRBs
   * - [51:45]
     - payload bits A
   * - [52]
     - valid
   * - [63:53]
     - metric

Payload bit i is UCI bit i, and bits from A up are 0. The header's valid bit is 0 for a
decoder result whose CRC failed, and such a result is still reported.

.. list-table:: Fields by kind
   :header-rows: 1

   * - kind
     - symbols
     - A and payload
     - valid
     - metric
   * - ``KIND_NR_F0``
     - symbols detected (1 or 2)
     - 38: [15:0] ``e16`` first symbol, [31:16] ``e16`` second symbol, [35:32] absolute
       shift of the second symbol, [37:36] symbols detected as a bitmap, bit 36 the first symbol
     - the symbols detected are exactly those of the window
     - larger ``e16`` >> 5
   * - ``KIND_NR_F1``, ``KIND_LTE_F1``
     - detections
     - 1 or 2 HARQ-ACK bits
     - 1
     - min(T >> 2, 2047)
   * - decoder results
     - key symbols + 1
     - decoder's A and payload
     - CRC passed (RM always 1)
     - min(decoder metric, 2047)

Table reports have PRBs 1, start symbol from the configuration (0 on an LTE carrier) and the
slot of the scan. Their first PRB, group, shift and cover code are those of the candidate's
key: the PRB, the group of the detection that created the entry, the cyclic shift referred
to the first symbol of the user (absolute for format 0) and the cover code hypothesis. The
format 1 symbols field counts detections and stops at 15. A polar job that the decoder
rejects, or whose code cannot be built (the rate matching leaves too few usable bit
indices), gives a report with valid 0, metric 2047 and payload 0. Decoder reports take kind,
slot, start symbol, first PRB and PRBs from the key and have group, shift and cover code 0.

.. list-table:: Kinds
   :header-rows: 1

   * - kind
     - value
     - source
   * - ``KIND_NR_F0``
     - 0
     - candidate table, NR format 0
   * - ``KIND_NR_F1``
     - 1
     - candidate table, NR format 1
   * - ``KIND_NR_F2``
     - 2
     - RM or polar decoder, NR format 2 replayed from the RE delay
   * - ``KIND_NR_F34``
     - 3
     - RM or polar decoder, LLR codeword from ``s_llr`` (formats 3 and 4)
   * - ``KIND_LTE_F1``
     - 4
     - candidate table, LTE formats 1, 1a and 1b
   * - ``KIND_LTE_F2``
     - 5
     - RM decoder, (20,A) code, LTE format 2

A decoder report's key is {kind, slot, start symbol, first PRB, PRBs, symbols - 1}. The last
field is 3 bits and stops at 7, and the header's symbols field is that value plus 1. For NR
format 2 the first PRB and PRBs are those of the detected run of DMRS PRBs (at most the
configured resource size), the start symbol is the configured one and the symbols come from
word 0x05 bit 4.

.. list-table::
   :header-rows: 1

   * - source
     - key
   * - NR format 2
     - {``KIND_NR_F2``, slot, first symbol, first PRB, PRBs, symbols - 1}
   * - LTE format 2
     - {``KIND_LTE_F2``, subframe, 0, PRB of the first slot, 1, 7}
   * - LLR input
     - {``KIND_NR_F34``, header slot, first symbol, first PRB, PRBs, min(symbols - 1, 7)}

Table reports are formed as they leave (see Requests that meet), decoder reports from the
codeword's own key and result.

Table reports and slot close
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Format 0 and format 1 users are gathered in a candidate table of 256 entries per slot. A
format 1 user takes one entry per cover-code hypothesis (``floor(L / 2)`` for NR length L,
3 on LTE) and a format 0 user one. The table reports of a slot are sent when the slot
closes, which happens when the first of these reaches the head of the candidates' event
queue:

* the end of symbol 13 of the slot (the symbol's last PRB, marked by ``tlast``, once judged),
* an event of another slot, which also pulses error bit 8,
* nothing, with detection off and the queue empty, which closes a slot cut short.

A slot therefore closes only if its symbol 13 is sent with detection on, or a later slot
follows, or detection is turned off. To flush the last slot of a test, send symbol 13 or turn
detection off. The end of a symbol 14 or 15 that follows symbol 13 opens its slot again, so
the next slot's first event closes it and pulses bit 8. Slots of even and odd number use two
halves of the table, and a slot waits until the reports of the previous slot of the same
parity have all left. For 256 ``clk`` cycles after a core reset the table is cleared and no
slot opens.

The cyclic shift of a user is referred to its first symbol with a per-symbol hop estimate.
A detection of a symbol other than the reference symbol (the format 1 or format 0 start
symbol on NR, symbol 0 on LTE) waits in the 48-place event queue until its symbol has ended,
and one whose estimate ties two or more hops waits until the cell's hopping identity decides
it, up to eight voted symbols later; the events behind it wait too, so at most 48 can wait.

Register ring
-------------

The chip's four instances sit on one 8-bit daisy-chained ring clocked by ``ring_clk``
(100 MHz), each with its own node. The node lives in the ``ring_clk`` domain and only carries
frames. The registers live in the core domain and reset with ``rst_n``. Cycles in this
section are ``ring_clk`` cycles unless they are called ``clk`` cycles.

Frames
~~~~~~

A frame is six bytes on ``ring_in`` in six consecutive cycles with ``ring_in_valid`` high.
Data are sent least significant byte first.

.. list-table::
   :header-rows: 1

   * - byte
     - request
     - answer
   * - 0
     - ``{op[1:0], 2'b00, hop[3:0]}``
     - ``{2'b11, status[1:0], 4'h0}``
   * - 1
     - word address
     - word address of the request
   * - 2 to 5
     - write data, or zero for a read
     - read data, the data of a write, or zero

.. list-table::
   :header-rows: 1

   * - op
     - frame
   * - ``01``
     - read request
   * - ``10``
     - write request
   * - ``11``
     - answer
   * - ``00``
     - reserved, passed on unchanged by every node

.. list-table::
   :header-rows: 1

   * - status
     - meaning
     - data bytes
   * - ``00``
     - done
     - the word read, or the data written
   * - ``01``
     - the core was in reset, nothing was done
     - zero
   * - ``10``
     - busy, the node already had an access open, nothing was done
     - zero
   * - ``11``
     - unmapped: a read above 0x21, or a write to a word that is not writable, nothing was
       done
     - zero for a read, the data of the request for a write

Framing follows ``ring_in_valid`` alone. The first valid byte after a cycle with
``ring_in_valid`` low, or after the sixth byte of a frame, is byte 0 of a new frame. A cycle
with ``ring_in_valid`` low ends any frame, so a frame cut short (by a reset further up the
ring) is never joined to the next one. Bits [5:4] of byte 0 are not looked at and pass
through unchanged.

A node that sees a read or write request with hop 0 takes the frame and does not pass it
on. If that frame is cut short, the node drops it. Any other request goes out with its hop
count reduced by one, and answers and op ``00`` frames go out unchanged. Every byte that a
node passes on leaves on ``ring_out`` exactly one cycle after it came in, so gaps and cut
frames are kept. With four nodes, a request sent with hop 4 or more comes back to the ring
master with its hop count reduced by four, which tells the master that no node took it.

Answers and the shared ring_out
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A node has at most one access open, from the first byte of its request until the last
byte of its answer has left. Its answer frame leaves as six consecutive bytes, and starts
only after a cycle in which both ``ring_in_valid`` and ``ring_out_valid`` were low, so it
never cuts into a frame that the node is passing on. While the node sends an answer (or a
busy answer), a frame for another node whose byte 0 arrives is dropped whole, because
``ring_out`` is in use and the node keeps no buffer.

When the ring master keeps one access outstanding at a time, the ring holds only the request
or its answer, so no frame ever meets an answer and no byte is lost. The master must leave
at least one idle cycle between its frames for the rules above to resynchronize a node
after a reset. A master that sends more has the following outcomes.

* A request for a node that has an access open is not done. The first such request gets
  an answer with status ``10`` (busy), its address and zero data, which starts at the first
  edge after the request's last byte at which an answer may start. Further requests that
  arrive while that busy answer waits are dropped without an answer.
* If the answer to the open access and a busy answer are both waiting when the line falls
  idle, the answer to the access goes first.
* An answer waits as long as frames keep passing through the node, and a frame for
  another node that meets an answer being sent is dropped. The master sees no answer and
  must time out.

Further rules at the node, from its receiver:

* A request for this node (hop 0) is handled whatever the node sends. It is judged against
  the open access and a waiting busy answer when its byte 0 arrives, not when it is
  complete. It starts an access when none is open, gets a busy answer when an access is
  open and no busy answer waits, and is dropped otherwise. Once a busy answer has left, the
  next request that meets the open access gets a busy answer again.
* A node that starts its answer puts byte 0 on ``ring_out`` at an edge at which no byte came
  in and ``ring_out_valid`` was low. Any frame not for this node (a request with another
  hop, an answer or an op ``00`` frame) whose byte 0 comes at one of the next five edges,
  while answer bytes 1 to 5 leave, is dropped whole. One whose byte 0 comes later is passed
  on.
* The data bytes of a read request are ignored.

Access time
~~~~~~~~~~~

The table counts the cycles of one read or write, from the ``ring_clk`` edge at which the
first node takes byte 0 of the request to the edge at which the ring master takes the last
byte of the answer. It holds wherever the node sits on the ring of four, because the
request and its answer together pass every node once.

.. list-table::
   :header-rows: 1

   * - step
     - cycles
   * - request bytes 0 to 5 taken by the node
     - 6
   * - request raised, acknowledge through two synchronizer stages, answer taken
     - 4
   * - one output register in each of the four nodes
     - 4
   * - answer bytes 0 to 5 taken by the ring master
     - 6
   * - total
     - 20 (200 ns)

This needs the core to answer within one ``ring_clk`` cycle, which it does with ``clk``
above about 500 MHz (at most five ``clk`` cycles from request to acknowledge). With a slower
``clk`` the node waits for the core, and the access takes longer. The ring master may send
the next request in the cycle after the last answer byte. A test should accept any access
time up to 20 cycles, because the phase between the two clocks moves the handshake by a
cycle. A read takes its word at a ``clk`` edge between the ``ring_clk`` edge that takes the
last request byte and the one at which answer byte 0 leaves.

Registers
---------

Word addresses are bytes, and every word is 32 bits. A read or write of an address that the
table does not list is answered with status ``11`` and changes nothing.

.. list-table::
   :header-rows: 1

   * - address
     - word
     - access
     - after core reset
   * - 0x00 to 0x0F
     - configuration ``cfg[0]`` to ``cfg[15]`` (package names ``CFG_*``)
     - read, write
     - the defaults below
   * - 0x10 to 0x1F
     - status ``status[0]`` to ``status[15]`` (package names ``STAT_*``)
     - read (a write is answered with ``11``)
     - 0, and 0xFFFF_FFFF in 0x11
   * - 0x20
     - error word
     - read, write ones to clear
     - 0
   * - 0x21
     - identity, 0x4552_4931 (``ERI1`` in ASCII)
     - read (a write is answered with ``11``)
     - 0x4552_4931
   * - 0x22 to 0xFF
     - none
     - status ``11``
     -

A write changes the word in the ``clk`` cycle in which the core answers, before the answer
leaves the node, and the answer echoes the data written. A read takes the word in that
cycle. Reads change nothing, and no word is cleared by a read.

Configuration words
~~~~~~~~~~~~~~~~~~~

Every bit of the 16 configuration words is stored and reads back as written. Bits without a
field are ignored by the design. The core never writes a configuration word itself, and only
a ring write or a core reset changes one.

.. list-table::
   :header-rows: 1

   * - word
     - bits
     - field
     - after core reset
   * - 0x00 ``CFG_CTRL``
     - [0]
     - detection on
     - 0
   * - 
     - [1]
     - LTE carrier (else NR), changed only with detection off and the RE delay idle
     - 0
   * - 0x01 ``CFG_CARRIER``
     - [8:0]
     - carrier PRBs
     - 273
   * - 
     - [24:16]
     - PUCCH region first PRB
     - 0
   * - 0x02 ``CFG_REGION``
     - [8:0]
     - PUCCH region last PRB (both ends included)
     - 272
   * - 0x03 ``CFG_DETECT0``
     - [2:0]
     - single share ``a``, share ``1 - 2^-a`` (0 selects 2)
     - 0
   * - 
     - [10:8]
     - pair share ``b``, share ``1 - 2^-b`` (0 selects 3)
     - 0
   * - 
     - [23:16]
     - noise factor ``n`` in 64ths of the floor (0 selects 64)
     - 0
   * - 0x04
     - [31:0]
     - floor minimum in energy units, used in place of a lower floor (0 for none)
     - 0
   * - 0x05
     - [3:0]
     - NR format 2 start symbol
     - 0
   * - 
     - [4]
     - NR format 2 resource has two symbols (detector and soft path)
     - 0
   * - 
     - [12:8]
     - NR format 2 resource PRBs (0 turns the search off, above 16 acts as 16)
     - 0
   * - 
     - [31:16]
     - NR format 2 DMRS scrambling identity ``N_ID^0`` (detector and soft path)
     - 0
   * - 0x06
     - [2:0]
     - coherence ``c``, coherence ``1 - 2^-c`` (0 selects 2)
     - 0
   * - 
     - [15:8]
     - DMRS factor ``f`` (0 selects 28)
     - 0
   * - 0x07 ``CFG_CAND0``
     - [3:0]
     - NR format 1 start symbol
     - 0
   * - 
     - [7:4]
     - NR format 1 length code, length = 4 + code (codes above 10 give 14)
     - 8 (12 symbols)
   * - 
     - [11:8]
     - NR format 0 start symbol
     - 12
   * - 
     - [12]
     - NR format 0 has two symbols
     - 1
   * - 
     - [13]
     - NR format 0 on
     - 1
   * - 
     - [14]
     - format 1 on (NR format 1 and LTE formats 1, 1a, 1b)
     - 1
   * - 
     - [15]
     - two HARQ-ACK bits (QPSK) in format 1, else one (BPSK)
     - 0
   * - 0x08
     - [3:0]
     - table scaling shift ``corr_shift``
     - 10
   * - 
     - [7:4]
     - capture scaling shift ``capture_shift``
     - 6
   * - 
     - [11:8]
     - cover share threshold ``share``, in sixteenths
     - 4
   * - 0x09
     - [5:0]
     - LTE format 2 band ``f2_width`` in PRBs at each carrier edge
     - 2
   * - 0x0A ``CFG_DEMAP0``
     - [15:0]
     - data scrambling identity: NR ``n_ID``, LTE ``N_ID^cell``
     - 0
   * - 
     - [31:16]
     - RNTI
     - 0
   * - 0x0B
     - [6:0]
     - format 2 payload bits A (NR and LTE) (0 drops every format 2 codeword)
     - 11
   * - 
     - [11:8]
     - estimate shift ``s_h``
     - 8
   * - 
     - [15:12]
     - LLR shift ``s_l``, below 4 acts as 4
     - 14
   * - 0x0C
     - 
     - no field
     - 0
   * - 0x0D ``CFG_DECODE0``
     - [1:0]
     - soft-bit slots kept for the LLR input
     - 0
   * - 
     - [15:8]
     - LLR input time-out t, in units of 8,192 cycles (0 selects 2^21 cycles)
     - 0
   * - 0x0E, 0x0F
     - 
     - no field
     - 0

The reset values of the words are 0x0000_0000, 0x0000_0111, 0x0000_0110, 0 for words 3 to 6,
0x0000_7C80, 0x0000_046A, 0x0000_0002, 0, 0x0000_E80B, and 0 for words 12 to 15. They are one
list, ``CFG_DEFAULT`` in ``rtl/config_regs.sv``, and ``CFG_DEFAULTS`` in the model's ``ring``
module.

* A zero detector field (words 3 to 6) selects the default given in its row, so zero words
  give a working detector.
* A zero candidate word (7 to 9) is safe: both NR formats are off, the scaling shifts are 0
  (values saturate), every format 1 candidate passes the share test, and no PRB is taken as
  LTE format 2. The NR format 0 and 1 windows must not overlap while both formats are on.
  Where they do, the symbols they share belong to format 1, so format 0 loses them.
* A zero word 11 is safe: with A = 0 every format 2 codeword is dropped and counted, and with
  zero shifts the estimates and LLRs saturate. An NR job with A outside 3 to 64 counts in word
  0x18 [31:16] and bit 10, and an LTE user with A outside 1 to 11 in word 0x1B [15:0] and
  bit 12.

The design expects the ranges below, and the outcome for reports and status outside them is
free. The forward path, the ring and the LLR input keep their rules whatever the words hold.

* carrier PRBs 1 to 273, and region first PRB at most region last PRB, below the PRB count
* NR format 0 and format 1 windows inside symbols 0 to 13 and not overlapping, where the
  window of a format that is off does not count
* NR format 2 start symbol at most 12 with two symbols, at most 13 with one
* ``f2_width`` below half the carrier's PRB count

Configuration is static while detection is on. A write to another word while ``CFG_CTRL``
bit 0 is set takes effect at once and may disturb the symbols in progress. The ring master
should turn detection off, write, and turn it on again. The soft path takes the LTE flag,
the symbol count, A, the shifts and the slot reservation one ``clk`` cycle after the write.
They apply to every format 2 codeword that the soft path still holds, so a write of
``CFG_CTRL`` bit 1 or of words 0x05, 0x0A, 0x0B or 0x0D gives a free outcome for the format
2 codewords not yet decoded, even with detection off. LLR codewords take A and E from their
header, and only the slot reservation and the LTE flag (seven slots instead of eight) apply
to them.

``CFG_CTRL`` bit 1 (LTE) may change only while detection is off and the RE delay is idle.
The RE delay is idle once status word 0x1E stops counting after detection was turned off,
about ``64 x 12 x PASSES`` cycles after the last RE beat at the latest. One write may then
set bit 1 and bit 0 together.

Status words
~~~~~~~~~~~~

Status words are read only. The ring cannot clear them, and a core reset sets every one to
0 apart from the noise floor in word 0x11, which it sets to 0xFFFF_FFFF. A counter is read
as it stood in the ``clk`` cycle of the answer. Bits that the table does not list read 0.

.. list-table::
   :header-rows: 1

   * - word
     - bits
     - count or value
     - at its end
     - cleared by
   * - 0x10 ``STAT_OVERFLOW``
     - [31:0]
     - RE pairs lost to RE delay overflow
     - wraps
     - core reset
   * - 0x11 ``STAT_NOISE``
     - [31:0]
     - noise floor ``F`` in energy units. 0xFFFF_FFFF until the first sample of a
       calibrating symbol, then its smallest sample until the floor is loaded (Detection
       start)
     - 
     - set to 0xFFFF_FFFF by core reset and by detection turned on
   * - 0x12
     - [31:0]
     - detection events sent by the detector
     - wraps
     - core reset, detection turned on
   * - 0x13
     - [15:0]
     - format 2 jobs accepted by the RE delay
     - wraps
     - core reset, detection turned on
   * - 
     - [23:16]
     - cycles in which the detector lost a format 2 job
     - stops at 255
     - core reset, detection turned on
   * - 
     - [31:24]
     - PRBs dropped at the detector's event queue, always 0 (the event path cannot drop)
     - stops at 255
     - core reset, detection turned on
   * - 0x14 ``STAT_CAND0``
     - [31:0]
     - reports sent (payload beats accepted)
     - wraps
     - core reset
   * - 0x15
     - [15:0]
     - candidate table updates dropped (full table)
     - stops at 65535
     - core reset
   * - 0x16
     - [15:0]
     - events dropped at the candidate event queue
     - stops at 65535
     - core reset
   * - 0x17
     - [15:0]
     - LTE format 2 detections not captured
     - stops at 65535
     - core reset
   * - 0x18 ``STAT_SOFT0``
     - [15:0]
     - NR format 2 jobs dropped for lack of a soft-bit slot
     - stops at 65535
     - core reset
   * - 
     - [31:16]
     - other NR format 2 losses: demap jobs rejected (LTE carrier, A out of range, E too short,
       no open first symbol), bad codewords, first symbols given up
     - stops at 65535
     - core reset
   * - 0x19
     - [15:0]
     - malformed LLR headers
     - stops at 65535
     - core reset
   * - 
     - [31:16]
     - LLR codewords with a wrong beat count, or a header with ``tlast``
     - stops at 65535
     - core reset
   * - 0x1A
     - [15:0]
     - RM results delivered
     - stops at 65535
     - core reset
   * - 
     - [31:16]
     - polar jobs taken by the polar decoder
     - stops at 65535
     - core reset
   * - 0x1B
     - [15:0]
     - LTE format 2 codewords or captures dropped
     - stops at 65535
     - core reset
   * - 
     - [19:16]
     - soft-bit slots in use, one cycle earlier. On an LTE carrier the format 2 capture area
       (slot 7) counts as in use, so the value is 1 with nothing in flight.
     - 
     - core reset
   * - 
     - [23:20]
     - most soft-bit slots in use since reset, counted as in [19:16]
     - 
     - core reset
   * - 
     - [31:24]
     - LLR codewords ended by the time-out
     - stops at 255
     - core reset
   * - 0x1C ``STAT_DECODE0``
     - [31:0]
     - polar results delivered
     - wraps
     - core reset
   * - 0x1D
     - [31:0]
     - polar results with ``crc_ok`` 0, rejected jobs included
     - wraps
     - core reset
   * - 0x1E ``STAT_BUSY``
     - [31:0]
     - cycles with a pass beat on the RE delay's read side (replays excluded)
     - wraps
     - core reset
   * - 0x1F ``STAT_PAIRS``
     - [31:0]
     - RE pairs written to the RE delay, a dropped last write of a PRB cut short by ``tlast``
       included
     - wraps
     - core reset

Word 0x14 counts reports of every kind, one cycle after the payload handshake. Word 0x1A
counts RM results and word 0x1C polar results as the report output takes them (0x1A) or as
the decoder loads them for it (0x1C), before they leave on ``m_rpt``. Word 0x17 counts
detections that the candidates could not give to a user slot, and word 0x1B codewords and
capture beats that the soft path drops, so one event never counts in both. A "detection
event" (0x12) is one detected hypothesis sent to the candidates, and a "replay" (0x1E) is
the RE delay reading a format 2 run back for the demapper. A first symbol is "given up"
(0x18) when its second-symbol job has not come by the time the passes reach another slot or
a symbol two later, or detection is turned off.

While detection is off the detector's words 0x11 to 0x13 hold their values. The ``clk``
cycle in which ``CFG_CTRL`` bit 0 turns from 0 to 1 clears 0x12 and 0x13 and returns 0x11
to 0xFFFF_FFFF, because the detector restarts then.

Error word
~~~~~~~~~~

Bit i of the error word is set by a one-cycle pulse from a unit and stays set until the ring
master writes a one to it or the core is reset.

.. list-table::
   :header-rows: 1

   * - bit
     - unit
     - set by a one-cycle pulse when
   * - 0
     - RE delay
     - an overflow episode starts (first lost RE pair of a symbol)
   * - 1
     - detector
     - never set (the event path cannot drop a PRB)
   * - 2
     - detector
     - a format 2 job was lost (queue full, not taken within 24 pass-0 PRBs, or a ninth run)
   * - 3, 4
     - detector
     - never set
   * - 5
     - candidates
     - a candidate table update was dropped
   * - 6
     - candidates
     - an event was dropped at the candidate event queue
   * - 7
     - candidates
     - an LTE format 2 detection was not captured
   * - 8
     - candidates
     - a slot was closed by an event of another slot
   * - 9
     - soft path
     - an NR format 2 job was dropped for lack of a slot
   * - 10
     - soft path
     - another NR format 2 loss
   * - 11
     - soft path
     - a malformed LLR header, a wrong beat count or an LLR input time-out
   * - 12
     - soft path
     - an LTE format 2 drop
   * - 13
     - polar decoder
     - a job was rejected or its code could not be built
   * - 14
     - polar decoder
     - a soft-bit word returned while the decoder was idle, never expected
   * - 15 to 31
     - 
     - never set

Resets
------

.. include:: spec/resets.rst

Requests that meet
------------------

This section states the outcome, or that the order is free, wherever two requests can meet
on one register, port or internal resource. The last column names the bench run that checks
the outcome at the ports (runs of ``tb/eridanus_tb.sv``), or says that none does.

.. list-table::
   :header-rows: 1
   :widths: 25 55 20

   * - requests
     - outcome
     - bench run
   * - Ring write against the core's own updates of a configuration word
     - None can meet, because the core never writes a configuration word. A core reset
       returns every word to its default, and a write answered before the reset is lost with
       the rest.
     - ``ring_resets`` (defaults after each core reset)
   * - Ring write to a status word or the identity
     - Answered with status ``11``, the data of the request echoed, nothing changed. The
       counter goes on counting.
     - ``ring_resets``
   * - Ring read of a status counter in the cycle it counts
     - The read returns the value before that cycle's count. No count is lost or doubled.
     - not tested
   * - Error pulse in the ``clk`` cycle of a ring write that clears the same bit
     - The bit stays set. A pulse in the cycle of a read of the error word is not in the
       answer and shows at the next read.
     - not tested (clearing alone: ``ring_resets``)
   * - Pulse on a bit that is already set, between the master's read and its clear
     - The bit is cleared with the old event. The status counter of the unit still counts
       both.
     - ``ring_resets`` (a second malformed LLR header after the read of bit 11, then the
       clear, word 0x19 at 2)
   * - Write of ``CFG_CTRL`` bit 0 from 0 to 1
     - The detector restarts in that ``clk`` cycle. It unloads the noise floor, so word 0x11
       reads 0xFFFF_FFFF, and clears open runs, queued jobs and words 0x12 and 0x13. The RE
       delay takes in the next symbol that starts, and the first symbol whose PRB 0 reaches
       the detector calibrates the floor and gives no report (Detection start).
     - every run (the last configuration write, then a calibrating symbol); ``nr_f01``
       (four users in the calibrating symbol, none reported); ``ring_resets`` (words held
       with detection off, then read after it is turned on, 0x11 as 0xFFFF_FFFF);
       ``shared_data`` (on again after a cut, the next slot against the model's clean start).
   * - Detection turned off in mid-symbol
     - The RE delay goes on writing the symbol under way and takes in no symbol that starts
       later. The detector stops at once, so its events, jobs and error pulses stop. The
       candidate table drops the cut symbol's detections that wait for its hop estimate,
       closes the open slot once its event queue is empty, and sends its reports. Which
       detections of the cut symbol and slot are reported is free. Format 2 first symbols
       whose second-symbol job has not come are given up once staged, and counted in word
       0x18 [31:16] and bit 10.
     - ``shared_data`` (off at PRB 16 of symbol 13, whose detections wait for the hop
       estimate: words 0x1E and 0x1F grow to the end of that symbol only, words 0x11 to 0x13
       hold, and the slot's reports come with detection off, their content not compared);
       ``llr_detection_off`` (off after symbol 8 with eight first symbols open: all eight
       given up and counted, and the LLR codeword that follows decoded)
   * - Detection turned on in mid-symbol, or off and on within one symbol
     - The detector restarts cleared and ignores the PRBs of the symbol under way. The first
       symbol whose PRB 0 then reaches it calibrates the floor (Detection start). The
       reports of the slot in which detection changed are free. From the first slot that starts
       with detection on, with the configuration static, the outcome is as for a clean start.
     - off and on within one symbol: ``mid_symbol`` in the ``shared_data`` run (ahead of the
       region PRB of a one-PRB region, words 0x11 to 0x13 cleared at once, the rest of the
       symbol left, the next slot's user reported from its calibrated symbol alone), and the
       unit case ``restart_mid`` at the detector's own ports. On in a symbol that started with
       detection off: not tested. The clean start after a cut: ``shared_data`` (on again
       between symbols, the next slot judged in full)
   * - Write of any other configuration word while detection is on
     - Takes effect at once. The outcome for symbols in progress, and for codewords already
       taken by the soft path, is free.
     - not tested
   * - Write of ``CFG_CTRL`` bit 1, words 7 or 8 while table reports wait at ``m_rpt``
     - A table report's kind (NR or LTE format 1), start symbol, A (one or two bits) and,
       for format 0, the valid bit are taken from the configuration when its header is
       loaded into the output register. A write between the scan and that moment changes
       them. A format 1 user's bits are decided at the scan, and its payload is masked to
       the A of its own header, so no payload bit at or above A is set. Decoder reports take
       every field from the codeword.
     - ``backpressure`` (word 7 written from two bits to one while seven table reports
       wait; headers shown after the write carry A = 1 and payloads only bit 0); the LTE
       flag, start symbols and format 0 valid bit not tested
   * - Write of ``CFG_CTRL`` bit 1 (LTE) while detection is on or the RE delay is busy
     - Free. The flag is read as beats pass, so the symbols in the RE delay mix the two
       sequence tables.
     - not tested
   * - Write of ``CFG_CTRL`` bit 1 or words 0x05, 0x0A, 0x0B, 0x0D while the soft path
       holds format 2 codewords
     - Takes effect one cycle later for every codeword not yet decoded, so their reports are
       free. LLR codewords keep A and E from their header.
     - not tested
   * - Two ring requests for one node (a second one before the first is answered)
     - The first is done. A request that meets the open access gets a busy answer (status
       ``10``, zero data) and is not done, if no busy answer waits. Requests that arrive
       while a busy answer waits are dropped without an answer, and once it has left the
       next one gets a busy answer again. When both wait for an idle line, the answer to the
       open access leaves first. A request for this node is handled the same while the node
       sends.
     - ``ring_resets`` (phases third request and busy answer again, and a write for this
       node one cycle after answer byte 0 in phase frames meeting an answer)
   * - A frame for another node reaches a node while it sends an answer
     - Any frame not for this node (request with another hop, answer, op ``00``) whose byte
       0 comes at one of the five edges after answer byte 0 left is dropped whole, and the
       master must time out. An answer waits as long as frames keep passing.
     - ``ring_resets`` (phase frames meeting an answer, frames at 0, 2, 4 and 5 cycles, and
       frames passing ahead of the answer in phase third request)
   * - ``m_rpt_tready`` low for long
     - Nothing that reached the output is lost: the output queue holds 8 table reports, each
       decoder holds its result, and the scan reads an entry only when the queue has room. The
       held scan stops the next slot of the same parity from closing, and the queue head then
       stops. Events that follow wait in the 48-place event queue and, once it is full, are
       dropped, counted in word 0x16 and flagged on bit 6. The RM decoder holds its result, so
       the rate-recovery engine stops at the next RM codeword and holds ``s_llr``. The polar
       decoder finishes one more job and then holds. Slots stay in use, so later NR format 2
       jobs are dropped for lack of a slot (word 0x18, bit 9) and LTE format 2 users wait.
       ``s_re`` and ``m_fwd`` never stop. The order of reports is free.
     - ``backpressure`` (ready 2 cycles in 1,002, nothing lost); ``llr`` (the RM decoder holds
       its result and the next RM codeword holds ``s_llr``); losses not tested
   * - Table reports and two decoder results waiting for ``m_rpt`` together
     - Every report leaves whole, its two beats back to back apart from ``m_rpt_tready``.
       The RM and polar results take turns, and a waiting decoder result goes after each
       table report. The order of reports is free.
     - ``llr``, ``nr_f2_polar`` (order not checked)
   * - Soft-bit slots claimed in one cycle by an NR format 2 job, an LTE format 2 user and an
       LLR header
     - The soft path has eight soft-bit slots (seven on an LTE carrier), each holding one
       codeword from its arrival to the end of its decode. One slot is given a cycle, the
       lowest free one, to the demap job first, then LTE, then the LLR input. Format 2 (NR
       and LTE) takes a slot only while more slots are free than ``CFG_DECODE0`` [1:0] keeps
       for the LLR input. An NR job that finds none is dropped and counted (word 0x18
       [15:0], bit 9). An LTE user and a polar LLR header wait for a slot and hold their
       input. An RM LLR codeword takes no slot.
     - ``nr_f2_rm``, ``nr_f2_eight`` (kept and held slots); same-cycle order not tested
   * - Rate-recovery engine wanted by a staged format 2 codeword and an LLR codeword
     - They take turns when both wait. An LLR codeword holds the engine from its first LLR
       to its last, so a paused LLR codeword delays every staged codeword behind it, and
       ``s_llr_tready`` is low while the engine works on a beat. The wait ends at the
       codeword's ``tlast`` or at the LLR input time-out.
     - ``nr_f2_eight`` (paused LLR codeword ahead of slot 18)
   * - LLR codeword that stops part way
     - Ended by the LLR input time-out, with no report: the engine and the slot are freed and
       the next beat taken is a header (LLR input time-out). It counts in word 0x1B [31:24]
       and sets bit 11.
     - ``llr`` (pauses of T - 1 and T cycles, a stop of 8,242 cycles, an RM header that waits
       for the RM decoder and a polar header that the held engine does not take, each ended
       by the time-out, five time-outs and bit 11); ``llr_waiting`` (an RM header waiting for
       the RM decoder and a polar header waiting for a slot, each counted with bit 11 at the
       expiry while it waits)
   * - New detection for a full candidate table
     - The table holds 256 entries per slot. An update of an absent key is dropped after
       probing as far as the longest probe distance of the table, counted in word 0x15 and
       flagged on bit 5. A key already in the table is still updated. Where an update that
       probes on lets a later one take a free index, which keys are dropped is free (the
       reference model places keys in the order the updates started).
     - ``table_full``; the free choice not tested
   * - Events beyond the 48 places of the event queue (detections of one non-reference
       symbol, or of the symbols that wait for the hopping identity, and those behind them)
     - Dropped, counted in word 0x16 and flagged on bit 6. The hop estimate still counts
       them.
     - not tested
   * - More than 16 detections in the reference symbols of a slot, or more than 8 in one
       domain's while both domains are on
     - The hop vote lists the first 16, or the first 8 of each domain. Detections of later
       symbols whose PRB and group have no listed detection do not vote, and a symbol none of
       whose detections votes takes the hop of the energy profile (Specification, Candidates
       and reports, Cyclic-shift hop estimate). Nothing is counted.
     - ``table_full`` (64 format 1 users in their first symbol); ``nr_f1_hop_crowded``
       (16 format 0 detections ahead of the format 1 start symbol)
   * - Two users of one PRB and group with channels alike up to a common factor
     - The hop vote ties, and the hopping identity that fits the slot's estimates decides
       the tied symbols once the slot's votes hold 20 bits, about eight tied symbols. With
       less evidence (a short format 1 user alone, format 0 alone) the first best hop stays,
       and the users' detections can be exchanged, which gives live reports with cover codes
       that were not sent (Specification, Candidates and reports, Cyclic-shift hop estimate).
     - ``nr_f1_hop_alike``, ``nr_f1_hop_identity``; the short case not tested
   * - A ninth LTE format 2 user in a subframe, or a second detection of one symbol
     - Not captured, counted in word 0x17 and flagged on bit 7. The soft path's word 0x1B
       does not count it.
     - ``lte`` (nine users, eight reported, the ninth's 14 detections in word 0x17, bit 7);
       a second detection of one symbol not tested
   * - An event of another slot reaching the queue head while a slot is open
     - Closes the open slot, which is scanned and reported, and pulses bit 8.
     - ``nr_f01`` (slot 3 ends with symbol 12 and is closed by slot 15, bit 8 at the end)
   * - A ninth NR format 2 run in the first symbol of a two-symbol resource
     - Its first-symbol job is issued but its second symbol gets none, which the detector
       counts in word 0x13 [23:16] and bit 2. The first-symbol jobs of the eight earlier runs
       each hold a soft-bit slot until their second symbols arrive, so the ninth job normally
       finds no slot and is dropped, counted in word 0x18 [15:0] and bit 9. Only if a slot is
       free when it arrives (an earlier run's job was lost or found no slot, and a slot was
       freed since) does it take one. Its first symbol is then given up and counted in word
       0x18 [31:16] and bit 10. No report either way. With a one-symbol resource a ninth run
       also counts in word 0x13 [23:16] and bit 2, although its job goes on as any other.
     - ``nr_f2_nine`` (nine runs, the ninth's job finds no slot, words 0x13 [23:16] and
       0x18 [15:0] at 1, bits 2 and 9 set, bit 10 clear, no report); a ninth job that finds
       a free slot and a ninth run of a one-symbol resource not tested
   * - RE delay full (overflow)
     - From RE 0 of the PRB that finds no room to the end of its symbol every RE pair is
       lost, even if room appears. Each lost pair counts in word 0x10. The pulse that sets
       bit 0 comes once per episode, three cycles after the ``s_re`` handshake of the first
       lost pair. The symbol is closed at its last written PRB, the next symbol is judged
       afresh, and nothing written before is disturbed. A symbol that finds the RE delay's
       table of eight held symbols full is lost the same way, with its pulse and its count.
       Forwarding never changes.
     - ``overflow`` (count, bit timing bounded by ring reads, reports before, a second
       episode that sets bit 0 again after its clear in the first, word 0x10 counting both);
       the full symbol table not tested
   * - Core reset alone in mid-traffic
     - See Resets: ports in reset, traffic cut by a core reset, ring accesses at a reset.
     - ``ring_resets`` (ports, ring answers, configuration, an LLR codeword cut by the first
       core reset, counted once in word 0x19 and never reported, and the third pass of the
       case after the resets judged in full); ``report_reset`` (a waiting header or payload
       beat at a core reset, with ``m_rpt_tready`` high only in the cycle that ends at the
       first edge in reset)
   * - Ring reset alone in mid-traffic
     - See Resets. The core, its registers and its traffic do not notice it.
     - ``ring_resets``, and its phase ring reset cutting a passing frame
