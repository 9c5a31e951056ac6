Candidates and reports
----------------------

The unit ``uci_reports`` turns the detector's events into users. It refers each detection to
the cyclic shift of its user's first symbol, accumulates format 0 and format 1 users in the
candidate table, sends the symbol correlations of LTE format 2 users to the soft path, and at
each slot end scans the table and emits one report per user. Results of the RM and polar
decoders become reports as well. All reports leave on ``m_rpt``.

The submodules are ``cand_intake`` (classification and scaling), ``cand_queue`` (event
queue), ``cand_hop`` (hop estimate), ``cand_vote`` (hop votes), ``cand_head`` (queue head,
LTE format 2 capture, slot close), ``cand_update`` (table read-modify-write), ``rpt_scan``
(slot-end scan and decisions) and ``rpt_output`` (output queue and stream). Their own types are in ``cand_pkg``. The
reference model is ``model/eridanus_model/reports.py``.

Configuration
~~~~~~~~~~~~~

The unit reads ``CFG_CTRL`` bit 0 (detection on) and bit 1 (LTE carrier), the carrier's PRB
count ``cfg[CFG_CARRIER][8:0]`` and its own words 7 to 9. The fields are in the interface
specification (Configuration words).

Event intake
~~~~~~~~~~~~

Events arrive at most one a cycle and cannot be stalled. Each event is classified and scaled
in the cycle it arrives and registered, and from that register it enters the queue and the
hop profiles. Every ``EVENT_SYMBOL_END`` is queued. A detection in symbol 14 or 15 is
discarded, and otherwise it is classified and either queued or discarded without a count:

* NR carrier. A detection in the format 1 window is a format 1 detection, one in the format 0
  window a format 0 detection. Others are discarded.
* LTE carrier. The tag's slot counts subframes and its symbols 0 to 6 and 7 to 13 are the two
  LTE slots (normal cyclic prefix). A PRB below ``f2_width``, or with PRB + ``f2_width`` at
  least the carrier's PRB count, carries format 2. A detection there is an LTE format 2
  detection. A detection in another PRB is a format 1 detection if its symbol is 0 to 6 and
  format 1 is on. Detections of other PRBs in the second slot are discarded (see LTE format 1).

The 24-bit correlations are scaled on arrival by an arithmetic right shift and saturated. A
format 1 detection keeps ``x = sat8(c >>> corr_shift)`` for each of ant0 I, ant0 Q, ant1 I
and ant1 Q. An LTE format 2 detection keeps the upper 9 bits of ``sat12(c >>> capture_shift)``,
that is the 12-bit value with its 3 low bits cleared, so its four values fit the queue entry
of a format 1 detection. A format 0 detection keeps its energy in a 16-bit floating form
``e16``. For an energy E below 2048,
``e16 = E``. Otherwise, with b the index of the highest set bit of E, the exponent is b - 10
in ``e16[15:11]`` and ``E >> (b - 10)`` is in ``e16[10:0]``. The form is truncated and
monotonic in E.

Cyclic-shift hop estimate
~~~~~~~~~~~~~~~~~~~~~~~~~

The cell's cyclic-shift hop is common to every user of a symbol. Two estimates are formed
for each symbol that needs one: a vote that pairs each detection with the detections of its
own PRB and group in the reference symbol, and a profile that compares the symbol's energies
over all PRBs with the reference symbol's. The vote is taken whenever any detection of the
symbol found a partner, and the profile otherwise. Two domains are kept, each with its
reference symbol.

.. list-table::
   :header-rows: 1

   * - carrier
     - domain
     - detections
     - reference symbol
     - rule for the other symbols
   * - NR
     - 0
     - format 1
     - format 1 start symbol
     - rotation
   * - NR
     - 1
     - format 0
     - format 0 start symbol
     - rotation
   * - LTE
     - 0
     - all, symbols 0 to 6
     - 0
     - rotation
   * - LTE
     - 1
     - format 2 PRBs, symbols 0 and 7 to 13
     - 0
     - reflection

A detection of shift c is referred to the shift ``(c - k) mod 12`` of its first symbol under
rotation, and ``(k - c) mod 12`` under reflection, where k is its symbol's estimate.
Reference symbols use k = 0. Detections that find the queue full still count in both
estimates, so an overloaded symbol keeps its estimate.

Antenna signature. Each detection has a signature taken from the four 8-bit values that its
class keeps (the scaled correlations, or bits 11 to 4 of the capture values of LTE format 2):

* for each antenna, the level of its amplitude: with M and m the larger and the smaller of
  ``|I|`` and ``|Q|``, the amplitude is ``max(M, M - M/8 + m/2)``, within -3% and +0.6% of
  ``sqrt(I^2 + Q^2)``, and its level is ``32 p + f``, where p is the position of its leading
  one and f the five bits below it (0 for a zero amplitude, at most 255);
* the phase between the antennas in 1/32 turn: ant0's phase less ant1's, modulo 32. An
  antenna's phase is ``8 q + s``, where q is the quadrant (0 for I > 0 and Q >= 0, then
  counter-clockwise; 0 for I = Q = 0) and s the step within it. With u the part along the
  quadrant's first axis and v the other (u = ``|I|`` in quadrants 0 and 2), j counts the
  thresholds t of 25, 53 and 86 with ``128 min(u, v) >= t max(u, v)``, and s is j when
  ``v <= u`` and 7 - j otherwise.

The cover code, the data and the hop turn both antennas of a user alike, so a user's
signature is the same in every symbol of its slot.

Vote. A slot's reference detections are listed with their domains, PRB, group, shift and
signature, in a list of 16. With only one domain on, its first 16 are listed. With both on
(NR formats 0 and 1, or an LTE carrier with format 2 PRBs), each domain lists its first 8,
because one domain's reference symbol can come first and hold many detections (NR format 0
in symbol 0 ahead of the format 1 start symbol) and would otherwise leave no place for the
other's. A detection of both domains (an LTE format 2 PRB in symbol 0) takes one entry and
counts in both. Later detections are not listed. A detection of another symbol
pairs with each listed detection of its domain on the same PRB and group, or, under
reflection, on the mirrored PRB (carrier PRBs - 1 - PRB) in any group, since LTE group hopping
changes the group between slots. The detector reports at most two detections of a PRB, so a
detection has at most two partners. Each partner adds a vote to the hop k that refers the
detection to the partner's shift s (k = ``(c - s) mod 12`` under rotation, ``(c + s) mod 12``
under reflection). The vote is

``min(a0, b0) + min(a1, b1) + 4 (16 - d)``

with a and b the two detections' amplitude levels of each antenna and d the circular
distance of their inter-antenna phases (0 to 16). Votes add into 12 scores that saturate at
16,383, and the first k with the largest score is the estimate.

For the true hop each detection pairs with its own user's reference detection, so the vote
gains the full agreement of both signatures. A hop that refers a detection to another user's
shift pairs two users' signatures, and loses by the difference of their antenna levels and
by the distance of their inter-antenna phases. Users of different PRBs or groups never pair.
Users of one PRB and group whose channels differ in either antenna's amplitude or in the
phase between the antennas are thus kept apart whatever their energies. The hop is common to
the symbol, so the listed detections decide it for the unlisted ones as well.

Two users of one PRB and group whose channel vectors are alike up to a common factor (equal
levels on both antennas and an inter-antenna phase within about one step, 11.25 degrees),
and whose shifts are as far apart as two hops, score those hops alike within noise: in the
bench cases of such pairs the second best hop scored 0.986 to 1.000 of the best. The cell's
own hops decide such ties (Hopping identity, below).

Hopping identity. The cell's hop of symbol s in slot t is
``n(s) = (sum over m = 0 to 7 of 2^m c(112 t + 8 s + m)) mod 12``, with ``c`` the sequence of
3GPP TS 38.211, section 5.2.1, for ``c_init`` the hopping identity, 0 to 1023 (section
6.3.2.2.2). On an LTE carrier ``c_init`` is the cell identity, 0 to 503, and the tag's slot
counts subframes, so ``56 n_s + 8 (s mod 7) = 112 t + 8 s`` gives ``n_cs^cell`` of 3GPP TS
36.211, section 5.4. The block does not know the identity and finds it from the estimates:

* Each estimated symbol keeps the 12 scores that decide it (the votes, or the profile's
  scores) and its tie mask, the hops k with ``16 score(k) >= 15 best``. A symbol whose mask
  holds only its first best hop, or whose scores are all 0, takes that hop as before. Any
  other symbol is tied and waits: its hop is not ready.
* A voted symbol is evidence: an identity fits it when the hop that the identity predicts
  for it lies in its mask. The prediction is ``n(s) - n(r)`` for a rotation domain with
  reference symbol r (the format 1 or the format 0 start symbol, LTE symbol 0), and
  ``n(0) + n(s) + 11`` for the reflection of the second LTE slot, whose format 2 users map
  n' to 11 - n'; all mod 12. A profile's estimate is no evidence, because two users of one
  group can together look like another group's pair in some symbols, whose detections find
  no partner and leave the profile to a wrong hop; such a symbol can still wait.
* The evidence of a symbol holds ``floor(8 log2(12 / n))`` eighths of a bit for a mask of n
  hops (28 for one hop, 20 for two, 0 for a profile).
* After each new evidence symbol, if a symbol waits, the identities that fit all the slot's
  evidence so far are found. If none fits, every waiting symbol takes its first best hop. If
  the evidence holds at least 20 bits, each waiting symbol for which all fitting identities
  predict one hop takes it. Otherwise they wait.
* At the symbol end of symbol 13, and when an event of a new slot arrives, every symbol that
  still waits takes its first best hop.

Each decision depends only on the evidence and its order, not on how long a search takes.
The 20 bits keep a hop sequence that comes from no identity from being taken for one of the
1,024: after 20 bits about one in a thousand slots of such hops still fits one. Two alike
users at shifts 6 apart give 2.5 bits a symbol, so their tied symbols are decided at the
eighth voted symbol of the slot, and then each later one at its own estimate. A slot with
less evidence than that, such as a format 1 user of four symbols alone or format 0 alone,
keeps the first best hop in its tied symbols.

Profile. Each symbol gives a 12-bin profile over the absolute cyclic shift. A detection adds
the weight ``{e16[15:11], e16[9:6]} + 1`` to the bin of its shift, with ``e16[9:6]`` taken as
0 when ``e16[15:10]`` is 0 (E below 1,024). The weight is the energy's logarithm in steps of
1/16 octave, monotonic in E and from 1 to 352. Bins saturate at 4,095. Detections of a
reference symbol fill the domain's reference profile P, those of other symbols the current
profile R. At the symbol end R is compared with P for every k from 0 to 11:

* rotation, ``score(k) = sum over c of min(P[c], R[(c + k) mod 12])``
* reflection, ``score(k) = sum over c of min(P[c], R[(k - c) mod 12])``

and the first k with the largest score is the profile's estimate. The profile cannot tell
apart hops that leave the whole profile unchanged; it serves symbols whose detections have
no partner in the reference list.

Timing. The vote trails the intake by four cycles. The scores and the current profile are
cleared when the symbol end arrives, and all lists, profiles and scores when an event of a
new slot arrives. The comparison takes three bins a cycle, and the tie mask three cycles
more, so an estimate takes 53 cycles, and the vote scores, frozen at the symbol end, are
compared in step with the profile's. A symbol end that arrives while one runs gets k = 0,
which cannot happen while a symbol lasts at least one PRB's passes (72 cycles at 60 lanes).

The estimate is known only at the symbol end, so detections of a non-reference symbol wait at
the queue head until their symbol's hop is ready, and a tied symbol's detections and every
event behind them wait until the identity search decides it. The search (``cand_identity``)
takes its items in order: an estimate, the close at symbol 13 and a new slot. A new slot
steps the sequence from position 1600 of its x1 and of the x2 of each bit of ``c_init``,
28 positions a cycle, which takes ``4 t`` cycles for slot t. A search over the identities
walks them in Gray-code order, one a cycle, in a pipeline of five stages: 1,029 cycles on an
NR carrier and 517 on an LTE carrier, where identities 504 to 511 are skipped. It keeps up
while the waiting symbols last longer than a search, six PRBs at 24 lanes. It holds four
items; an estimate that finds them all taken keeps its first best hop, and a new slot or a
close that finds them taken abandons the slot's search, so its tied symbols keep their first
best hops. The bench never held more than two.

Event queue
~~~~~~~~~~~

Classified events wait in a 48-entry queue. A detection is taken while at most 46 entries are
held, a symbol end while at most 47, so the last place always stays free for a symbol end.
Each event that finds no place is dropped, counted in status word 0x16 and flagged on error bit
6. The queue head takes events in order. It waits for the hop estimate of the entry's symbol
(symbol ends included), for the update pipeline, for the capture output and for the scan as
described below. With detection off, the intake empty and the estimate engine idle, no symbol
end can come any more: an entry that still waits for its estimate, a detection of a symbol
that detection off cut, is then dropped, so the queue empties and the open slot closes.

Candidate key and table
~~~~~~~~~~~~~~~~~~~~~~~

A candidate is one user hypothesis of one slot. Its key is the kind (0 format 0, 1 format 1),
the PRB of the first slot, the sequence group, the cyclic shift of the first symbol and the
cover code. On an LTE carrier the group is left out of the key, because group hopping changes
it between slots. The entry stores the group of the detection that created it. Start symbol
and length come from the configuration, so the whole key is known at the first detection of
a user.

The table holds the slots of parity p in the macros ``u_cand_<p>_0`` (word 0) and
``u_cand_<p>_1`` (word 1), 256 entries each. The home index of a key is

``PRB[7:0] xor reverse8({kind, shift[3:0], cover[2:0]}) xor (group << 2) xor PRB[8]``

where ``reverse8`` reverses the bit order and the group is taken as 0 on an LTE carrier.
Collisions are resolved by linear probing, index + 1 modulo 256. An update reads the entry at
its index. A matching key is updated, an empty entry receives the new key, and any other key
sends the update to the next index. Only a full table drops an update: its key is absent, all
256 entries are used, and it has probed as far as the longest probe distance of any key
inserted into this table since it was last cleared. Updates go to the filling pair only, so
one count of used entries and one longest distance serve both pairs: they are cleared when a
scan starts, and the next slot then fills the other pair, which its own scan has emptied.
Each dropped update is counted in status word 0x15 and flagged on error bit 5.

.. list-table:: Format 1 entry (bits of word 1 follow word 0)
   :header-rows: 1

   * - bits
     - field
   * - [0]
     - valid
   * - [1]
     - kind
   * - [10:2]
     - PRB
   * - [15:11]
     - group
   * - [19:16]
     - cyclic shift of the first symbol
   * - [22:20]
     - cover code
   * - [35:23]
     - magnitude, sum of ``|x|`` over the four parts of every detection, 13 bits
   * - [79:36]
     - DMRS sums, ant0 I, ant0 Q, ant1 I, ant1 Q, 11 bits each
   * - [123:80]
     - data sums, same order
   * - [127:124]
     - detections, saturating at 15

.. list-table:: Format 0 entry
   :header-rows: 1

   * - bits
     - field
   * - [22:0]
     - key, as for format 1 with cover code 0
   * - [38:23]
     - ``e16`` of the first symbol
   * - [54:39]
     - ``e16`` of the second symbol
   * - [58:55]
     - absolute cyclic shift of the second symbol
   * - [60:59]
     - symbols detected, bit 0 first symbol
   * - [127:124]
     - detections

Update pipeline
~~~~~~~~~~~~~~~

Every macro input is driven from a register beside the pairs and every output is registered
beside them. One read register serves both pairs. It takes the updates' pair in the cycle
their read data arrives and the scanned pair in every other cycle (see the scan), which works
because the macros hold their read data between reads. The same register also holds the
entry an update writes, and both pairs take their write data from it, each with a valid bit
register of its own. The scan's clear writes word 0 with that valid bit at 0.

An update starts on an even cycle, its read reaches the macros on the next cycle, the read
register holds the entry one cycle later, the new entry is formed in that cycle and loaded
into the register, and its write reaches the macros three cycles after the read. Reads take
the even cycles and writes the odd ones, so a pair takes one update every two cycles. An
update that probes on starts again on the next even cycle, ahead of new updates, so updates
of one key keep their order.

The new entry is formed from the valid bit of the current entry alone: an empty entry starts
afresh and any other accumulates. The key comparison then decides whether it is written
(the key matches or the entry is empty) or the update probes on.

An update reads the macros one cycle before the update started two cycles earlier writes
them. When both have the same pair and index, the read register keeps the earlier update's
new entry instead of taking the read data. The outcome is therefore that of running the
updates one after the other in the order they started:

* Two updates of the same key accumulate both contributions.
* Two new keys with the same index: the first takes the index, the second finds it used and
  probes on.

An update that probes on may let a later update take a free index first. The set of entries
is the same as in that order, but which keys a full table drops can differ from the
reference model, which places keys in the order the updates started.

Cover-code combining
~~~~~~~~~~~~~~~~~~~~

A format 1 user keeps one entry per cover-code hypothesis. DMRS and data are despread into
separate sums for each antenna, so users that differ only in cover code are told apart.

For NR format 1 of length L (3GPP TS 38.211, section 6.3.2.4 and 6.4.1.3.1), symbol j of the
duration (j = symbol - start) carries DMRS when j is even. Its position is m = floor(j/2).
The DMRS cover has ``N = ceil(L/2)`` elements and the data cover ``N = floor(L/2)``. Cover
hypotheses i run from 0 to floor(L/2) - 1. The phase of ``w_i(m)``, in units of 2 pi / N, is
taken from the table of orthogonal sequences (3GPP TS 38.211, section 6.3.2.4.1). For N = 4
it is 0 or 2 by that table, and otherwise it is ``(i m) mod N``.

For LTE formats 1, 1a and 1b (3GPP TS 36.211, section 5.4.1 and 5.5.2.2.1), symbols 2, 3
and 4 of the first slot carry DMRS at positions 0 to 2 with N = 3 and phase ``(i m) mod 3``.
Symbols 0, 1, 5 and 6 carry data at positions 0 to 3 with the length-4 table, where LTE covers
0, 1 and 2 are the NR length-4 covers 0, 1 and 3. Three hypotheses are kept.

The weight is ``C = round(64 cos(2 pi a / N))`` and ``S = round(64 sin(2 pi a / N))``,
rounded to nearest. Each weight is within 0.8% of full scale of the exact value, which keeps
the leakage between cover codes near -42 dB. Each antenna's contribution is ``x conj(w)``:

* ``v_I = (x_I C + x_Q S) >>> 6``
* ``v_Q = (x_Q C - x_I S) >>> 6``

It is added with saturation to 11 bits to the DMRS or the data sums of the entry. A
detection also adds ``|x|`` of its four parts to the magnitude and 1 to the detection count,
the same in each of its hypotheses. A format 1 detection thus costs one update per hypothesis,
up to 7.

Format 1 decisions
~~~~~~~~~~~~~~~~~~

At the slot end a format 1 entry is live when both hold:

* ``16 T >= share x magnitude``, with T the sum of the absolute values of the eight sums
* ``2 x detections >= L``, with L the NR format 1 length, or 7 on an LTE carrier

A live entry is reported and the others are dropped quietly. The first test rejects wrong
cover hypotheses, which despread to near zero, and the second rejects isolated false
detections, whose single term passes the first.

The decision statistic combines both antennas,
``z = sum over antennas of data sum x conj(DMRS sum)``, with products of the 11-bit sums.
The bits follow the modulation of 3GPP TS 38.211, section 5.1, and 3GPP TS 36.211, section
5.4.1:

.. list-table::
   :header-rows: 1

   * - carrier, bits
     - payload
   * - NR, one bit
     - b0 = (Re z + Im z < 0)
   * - NR, two bits
     - b0 = (Re z < 0), b1 = (Im z < 0)
   * - LTE, one bit (1a)
     - b0 = (Re z < 0) if abs(Re z) >= abs(Im z), else (Im z < 0)
   * - LTE, two bits (1b)
     - b0 = (Re z - Im z < 0), b1 = (Re z + Im z < 0)

LTE multiplies the data by j when n'(n_s) is odd. The one-bit rule decides on the stronger
axis and so holds either way. The two-bit rule assumes a factor of 1. For a user whose
n'(n_s) is odd the host maps the reported bits 00, 10, 11, 01 to 10, 11, 01, 00. A positive
SR alone decodes as bit 0.

Format 0
~~~~~~~~

A format 0 entry records each detected symbol's energy and the absolute shift of the second
symbol. The first-symbol shift in the key is absolute, the cyclic shift of the format 0
reference symbol. The UCI value depends on the user's initial cyclic shift and the cell's
hopping identity, neither of which the block knows, so the block makes no decision and the
host derives HARQ-ACK and SR from the reported shifts. Every format 0 entry is reported.

LTE format 2 capture
~~~~~~~~~~~~~~~~~~~~

LTE format 2 users are tracked in eight user slots rather than in the table. A user slot holds
the PRB of the first slot, the cyclic shift of symbol 0 and the first symbol not yet sent. A
detection of symbol s in the first slot is referred to symbol 0 by its hop estimate and
matched on PRB and shift. Without a match it takes the lowest free user slot. In the second
slot the standard's hopping moves the user to PRB ``N_RB - 1 - PRB``, and for a format 2
resource with ``n_PUCCH < 12 N_RB^(2)`` it maps n' to 11 - n' (3GPP TS 36.211, section 5.4.2
and 5.4.3).
The shift of every format 2 user is therefore reflected, ``c_0 = K_s - c_s`` with one K_s
for all users of symbol s, and K_s is the reflection estimate of domain 1. A second-slot
detection is matched on the mirrored PRB and ``(K_s - c) mod 12`` and never takes a new user
slot.

Each matched detection of symbol s sends one beat, preceded by one zero beat for each symbol
from the user's first unsent symbol to s - 1. A detection beat is:

.. list-table::
   :header-rows: 1

   * - field
     - value
   * - ``complete``
     - 0
   * - ``key``
     - 0
   * - ``user``
     - user slot, 0 to 7
   * - ``symbol``
     - 0 to 13
   * - ``slot_half``
     - symbol >= 7
   * - ``dmrs``
     - symbol is 1, 5, 8 or 12
   * - correlations
     - the upper 9 bits of ``sat12(c >>> capture_shift)``, low 3 bits 0, sign-extended to 16 bits

A zero beat has the same fields with correlations 0. A detection with no user slot, or a
detection of a symbol before the user's first unsent symbol (a second detection for a symbol),
is counted in status word 0x17 and flagged on error bit 7. When the subframe closes, each user
slot in use, in slot order, gets zero beats for its remaining symbols up to 13 and then one
beat with ``complete = 1``, correlations 0 and the key of its LTE format 2 report
(interface specification, Reports). Every user is therefore sent exactly 14 symbol beats, in
symbol order, before its complete beat. Beats of different users interleave, which the soft
path allows because it files each beat by user and symbol. The user slot is then free.

The rule leaves out format 2 users in PRBs shared with format 1, whose second-slot n' follows
another formula, and users first detected in the second slot.

LTE format 1
~~~~~~~~~~~~

LTE formats 1, 1a and 1b are decided from the first slot alone. Second-slot detections in
format 1 PRBs are discarded, so each user gives one report. The second slot's energy is not
used because its shift and cover code follow a remapping that needs the cell's ``Delta_shift``
and absolute hop, which the block does not have.

Slot close and scan
~~~~~~~~~~~~~~~~~~~

The slot of parity p fills the pair p. The queue head closes the open slot in three cases:

* the symbol end of symbol 13 reaches the head
* an event of another slot reaches the head, which also pulses error bit 8
* detection is off and the queue is empty, which closes a slot cut short

To close, the head waits for the update pipeline to empty, sends the LTE format 2 beats of the
close, waits until the scan is idle, and starts the scan of the pair. A slot of the same
parity waits at the head until that scan has finished.

The scan reads each of the 256 entries, clears its word 0 and emits the entry's report. It
reads an entry only when the output queue has a free place for it, so backpressure holds the
scan and nothing is lost. The scan works from the shared read register in the cycles the
updates leave it and waits in the others, so a burst of updates pauses the scan. Without
updates an entry takes 4 cycles when empty, 5 for format 0 and 17 for format 1. The scan ends
when its last report has left the output queue, so every queued table report belongs to the
scan's slot. After every core reset the scan clears word 0 of both pairs in 256 cycles, during
which no slot opens.

Reports
~~~~~~~

The report format and the fields of every kind are in the interface specification (Reports).

Output queue
~~~~~~~~~~~~

The output queue holds 8 table reports in the form the scan produced them: the key fields and
either the format 1 decision and metric or the format 0 energies and shifts. Header and
payload are formed as the report leaves, from the scan's slot and the configuration. Only the
scan fills the queue, so a place that is free when the scan reads an entry is still free when
its report is stored.

Decoder results do not enter the queue. The header of a waiting result goes into the empty
stream register, and the result is taken, with its ready bit, when its payload beat goes into
the empty stream register after the header has left. Both beats are therefore formed from the
result as the decoder holds it, which the unit relies on: a decoder keeps a result and its
valid bit unchanged until the result is taken. Loading decoder beats only into an empty stream
register keeps the ready bits independent of ``m_rpt_tready``, at the cost of an idle cycle
ahead of each of the two beats. The decoders take turns, and after each table report a
waiting decoder result goes before the next one. The ready bits are low in reset and in the
first cycle after it, and ``m_rpt_tvalid`` is low in reset and in the first cycle after it.

Status and errors
~~~~~~~~~~~~~~~~~

The unit's status words are 0x14 to 0x17 and its error bits are 5 to 8 of the error word
(interface specification, Status words and Error word).

Timing, clocks and capacity
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Three clock gates open while their part has work and while core reset is asserted: the
candidate side (queue, hop estimate, head and updates), the scan, and the output queue.
Registers that load together have gates of their own, which are open in reset as well: each
queue place, output place and user slot, the update stages, the read register, the head's
entry, the capture beat, the stream register and each counter. All test enables are
``scan_en``.

A pair takes one update every two cycles. At 48 lanes a PRB lasts 96 cycles, so a PRB's
detections can use 48 updates before the queue grows. A format 1 detection costs up to 7.
The capacity limits are:

* 16 detections of one non-reference symbol can wait for the hop estimate
* 256 entries a slot, or 256 / floor(L/2) format 1 users of length L
* 8 LTE format 2 users a subframe

When the table is full, every update of an absent key probes as far as the longest probe
distance of the table before it is dropped. A slot with more format 1 users than the table
holds therefore slows the updates, and the queue drops events until the slot closes.

Verification
~~~~~~~~~~~~

The reference model is untimed and takes the same actions in the same order. Its reports and
capture beats equal the RTL's as long as no event is dropped at the queue and the table does
not fill. A unit testbench compares the RTL with the model on NR format 1 of every length from
4 to 14, NR format 0, LTE formats 1a, 1b and 2, two users differing only in cover code,
near-equal users under shift hopping, a truncated slot, detection turned off mid-slot, a core
reset in mid-traffic, LTE format 2 users with missed symbols and a second detection of one
symbol, random backpressure on ``m_rpt`` and the capture port, and decoder results on both
inputs, also arriving while the scans fill the output queue. A directed test drives updates into the table ports of the unit: three updates of
one key back to back, two keys on one index, and two keys on one index alternating, so that
an update probes past an entry still being written.
