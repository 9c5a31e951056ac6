Detector
--------

The detector turns the correlator results of every PRB into detection events for the
candidate table, keeps a noise floor of the PUCCH region, and searches the pass-0 REs for
NR format 2 DMRS to issue demap jobs. It takes ``ROWS`` results a cycle without
backpressure, one energy unit per correlator row, and emits at most one event a cycle. Its
energies are the exact squares of the correlator's accumulators, truncated to 32 bits, as
the customer's arithmetic requirement asks.

The detector covers the energy tests and the format 2 DMRS search of the customer's detector
unit. Cover-code combining across symbols and the format 0 and 1 decisions are made from its
events by the candidates and reports unit. The format 2 search runs over the PUCCH region,
and its jobs are served from the RE delay's 64 PRBs, which is the 64-PRB window of the
requirement.

A user puts almost all of its energy into one hypothesis of its group, while shared-channel
data and noise spread theirs over the twelve shifts. The twelve shifts of a group form a
complete DFT of the PRB, so the sum of a group's twelve energies is the same for every
group, and a user also leaks a share of its energy into each wrong group. We therefore
judge every hypothesis against its own group's total as well as against the noise floor,
and keep only the best group of each PRB.

Energies
~~~~~~~~

Every hypothesis gets the exact energy of its four correlator accumulators: the squares of
antenna 0 I and Q and antenna 1 I and Q, each taken at its full 24 bits as a signed number,
summed exactly, and truncated by dropping the 12 least significant bits of the sum.

``E = (ant0_i^2 + ant0_q^2 + ant1_i^2 + ant1_q^2) >> 12``

This is the energy unit of the whole detector. The noise floor, the floor minimum, every
threshold and the event energy are in it.

No sum can overflow, because of the correlator's own bound, which we derive here from the
rotator bank's formulas (RE path section). Rotation 0 is ``(x, y)`` with ``x = I + Q`` from
-65,536 to 65,534 and ``y = Q - I`` within 65,535. The components of rotations 1 and 2 are
``floor((375 I + 1399 Q) / 1024)`` and the like, within 56,768. So every rotated component
lies within 65,536, and a lane's twelve terms keep each accumulator component within
786,432. The squared magnitude of a rotated pair is at most 2^32 for rotation 0 and at most
4,296,347,648 = 4096 (887^2 + 512^2) for rotations 1 and 2, reached near full-scale
samples. The quadrant turns keep magnitudes, so each antenna's complex sum has at most twelve
times the largest magnitude.

.. list-table::
   :header-rows: 1

   * - quantity
     - bound
     - width
   * - accumulator component
     - 12 x 65,536 = 786,432
     - 21 bits signed (bits 23 to 21 copy bit 20)
   * - one antenna, ``I^2 + Q^2``
     - 144 x 4,296,347,648 = 618,674,061,312
     - below 2^40
   * - sum of the four squares ``S``
     - 1,237,348,122,624
     - below 2^41
   * - energy ``E = S >> 12``
     - 302,086,944
     - below 2^29
   * - group total ``T``, twelve energies
     - 3,625,043,328
     - below 2^32
   * - share and pair sums (below)
     - at most ``2 T``
     - below 2^33
   * - noise threshold product ``n F_e``
     - 255 x (2^32 - 1)
     - below 2^40

We drop 12 bits because that keeps the unit in which the candidate table already takes the
event energy and the floor minimum is configured, and because with it the group total fits
32 bits even by the simple bound of twelve largest energies above, which needs no argument
about the group's DFT. By that argument the group total is in fact close to the largest
single energy, so fewer bits could be dropped, but the unit would then change in every
consumer. Every energy, total and floor is an unsigned 32-bit value. Bits 31 to 29 of every
energy are 0.

The bound is a property of the correlator's arithmetic, so bits 23 to 21 of every
accumulator equal bit 20. The squarers still take the full 24-bit accumulators, as the
arithmetic requirement states, so no accumulator bit goes unread. The energy unit asserts
the bound in simulation and the model raises an error if it fails, which no input can
cause.

Each row keeps, while its group arrives shift 0 first, the total ``T`` and the two
strongest shifts ``E1 >= E2`` with their accumulators. Shifts 0 and 1 start the pair, with
``E1`` the larger of the two (shift 0 when they are equal), and a later shift replaces a
kept one only when its ``E`` is strictly larger. Ties therefore keep the earlier shift, and
of two equal energies the earlier shift is ``E1``. When a group ends, the row copies its result to a finished set that the
judge reads within the next twelve cycles.

Energy pipeline
~~~~~~~~~~~~~~~

Each correlator row delivers one hypothesis a cycle while it drains, so each row has its
own energy unit with four squarers, and the unit takes one result every cycle without a
stall. Four 24-bit squares and their sum do not fit one 678 ps cycle in ASAP7, so the
squarers are pipelined. With the result on ``result[r]`` in cycle t:

.. list-table::
   :header-rows: 1

   * - cycle
     - register
   * - t
     - ``result[r]``, at the correlator's east edge
   * - t + 1
     - input register: the four 24-bit accumulators, shift, group, tag and flags
   * - t + 2
     - partial products of the four squares, partly reduced in carry-save form
   * - t + 3
     - the four squares summed in carry-save form, two rows
   * - t + 4
     - energy register: the carried sum ``S``, of which ``E = S[43:12]`` is kept (bits 43
       to 41 are 0 by the bound)
   * - t + 5
     - running total and strongest two; the finished set at shift 11

The energy latency is therefore 4 cycles, two more than the scaled squares had. The
partial products of the four squares need about nine carry-save levels, which are split
over two stages, and the carry-propagate add has a stage of its own, so each stage
stays within the 500 ps that the timing budget gives a register-to-register path.

The added latency leaves the event timing intact. ``ROWS = LANES/12`` is 2 at the signed-off
24 lanes and at most 5 (60 lanes), and row r carries group ``ROWS p + r`` in pass p (RE path
section). With the PRB's last result in cycle t, the finished sets are loaded in cycle t + 5
and read in cycles t + 6 to t + 5 + ROWS. A row without a group in the last pass has no
finished set and its visit is empty. The admission and best-group stages and the event store
take 4 more cycles, and the at most three events of a PRB then leave on consecutive cycles,
because an event no longer needs shifting back. The last event of a PRB therefore leaves by
cycle t + 12 + ROWS (t + 17 at 60 lanes), within the 32 cycles of the event rule below, and
the judge reads each finished set within its twelve cycles.

Group judgement
~~~~~~~~~~~~~~~

The judge visits the rows one per cycle after each pass, so groups are judged in group
order. A share field ``a`` stands for the share ``1 - 2^-a`` of the group total, which
keeps every test a single sum.

.. list-table::
   :header-rows: 1

   * - test
     - rule
   * - single share
     - ``E1 + (T >> a) >= T``, ``a`` the single share field
   * - pair share
     - ``E1 + E2 + (T >> b) >= T`` and ``E2 >= 2 (T - E1 - E2)``, ``b`` the pair share
       field
   * - noise
     - ``E >= N``, the noise threshold of the PRB; waived in the start symbol

The strongest shift is admitted when it passes the single or the pair test and the noise
test. The second shift is admitted when the pair test passes and it passes the noise test
itself. The group's score is the sum of its admitted energies (below 2^32). Of the groups
of one PRB, only the first one with the largest nonzero score yields detections, and only
for a PRB inside the PUCCH region (first PRB to last PRB, both included). Every other PRB
gives no detection.

Two equal users in one group each hold half of the total, so no single-share threshold
above the wrong-group shares could admit both. The pair test admits them together, and
its condition on ``E2`` keeps it from admitting a noise shift beside a lone user on input
with noise. On noise-free input the rest can be 0, and a shift holding only the lone user's
leakage then passes the pair test. Only the noise test stops it, so a bench that feeds
noise-free PRBs must configure a floor minimum above the leakage. At most two hypotheses of
a PRB are reported.

The share defaults sit above the largest wrong-group shares of both base-sequence tables
(3GPP TS 38.211, section 5.2.2.2, and 3GPP TS 36.211, section 5.5.1.2). We computed them
for one user without noise in every pair of groups:

.. list-table::
   :header-rows: 1

   * - wrong-group share of one user
     - NR table
     - LTE table
     - default threshold
   * - largest single hypothesis
     - 0.514 (groups 6 and 7)
     - 0.456
     - 0.75 (``a = 2``)
   * - largest two hypotheses together
     - 0.698
     - 0.665
     - 0.875 (``b = 3``)

Events
~~~~~~

After the last group of a PRB has been judged, its detections leave, ``E1`` first, then
``EVENT_SYMBOL_END`` with the PRB's tag when the PRB closes its symbol. A PRB closes its
symbol when its results carry ``symbol_last``, which the RE path sets on the PRB that ended
with ``tlast`` or on the last PRB written before an overflow, so every symbol whose first PRB
was written has exactly one. An event carries the correlator's exact accumulators and the
exact energy.

.. list-table::
   :header-rows: 1

   * - field
     - ``EVENT_DETECTION``
     - ``EVENT_SYMBOL_END``
   * - ``kind``, ``tag``
     - 0, the PRB's tag
     - 1, the tag of the PRB that closed the symbol
   * - ``group``, ``shift``
     - the hypothesis
     - not defined
   * - ``ant0_i`` to ``ant1_q``
     - the hypothesis's four 24-bit accumulators, unchanged
     - not defined
   * - ``energy``
     - ``E`` of the hypothesis, below 2^29
     - not defined

The event bus has no ready, as every result-side bus of the block. The events of a PRB
leave within 32 cycles of its last result (by t + 12 + ROWS, above), and the last results of
two PRBs are at least 72 cycles apart (six passes of 12 cycles at 60 lanes, more at fewer
lanes, and replays only add gaps). The single PRB of events held for output is therefore
always free when the next PRB is judged, and the detector has no drop path.
``event_valid`` is low while detection is off.

Noise floor
~~~~~~~~~~~

The floor ``F`` estimates the total of a noise-only group in energy units. Every
PUCCH-region PRB gives a noise sample once judged: the best group's residual ``T - score``
when a group was admitted, else the total ``T`` of group 0. A sample is below 2^32, so it
needs no saturation.

An NR format 2 user fills its PRBs with QPSK data and DMRS and has no admitted group, so its
total is signal. A PRB that the format 2 search found to hold DMRS, and a second-symbol PRB
inside the next kept run (NR format 2 DMRS search), therefore gives no sample, and the floor
keeps its value for it. The search decides a PRB at least 40 cycles before the PRB is judged,
and the judge keeps the two newest format 2 PRBs, because the next PRB's decision can arrive
first. LTE format 2 users sit on one cyclic shift like format 1 users, so their PRBs give the
residual of their admitted group as any other PRB.

Each region PRB takes the floor once, in the cycle in which its first pass-0 beat (RE 0) is
on the raw bus. Its DMRS test and its noise threshold both use the value taken then, and the
floor's loaded bit taken with it. The sample of a region PRB is applied right after the next
region PRB has taken the floor, whenever the sample is ready. With back-to-back passes the
sample of PRB k - 1 is ready only while PRB k is in its passes, so PRB k uses the floor after
the samples of all region PRBs before k - 1. A loaded floor moves with each sample ``x``:

* below the floor, by ``(x - F) >> 2``, an arithmetic shift that rounds down, so by at least
  one unit;
* above twice the floor, by ``ceil(F / 1024)``;
* otherwise by ``(x - F + 63) >> 6``, rounded up.

Either step keeps ``F`` between its old value and ``x``, and a sample above the floor always
lifts it by at least one unit. The floor settles on the quiet PRBs of the region. A
noise-only group total lies above twice the settled floor in about 0.8% of PRBs (a run of
the rule on 200,000 group totals of 24 complex Gaussian samples, which moved the settled
floor from 0.793 to 0.791 of the mean), so a sample there is taken as not noise: PRBs of
three or more users of one group, shared-channel data, and format 2 users too weak for the
DMRS test or beyond the eighth run of the first symbol in their second symbol. Each such PRB
lifts the floor by a 1024th at most, so a region fully loaded with them for a whole slot
(336 PRB samples at 24 PRBs) raises it by a factor of at most 1.39, while the floor still
follows a real rise of the noise at that rate. The model settles at 0.79 to 0.80 of the mean
noise-only group total for noise variances of 1,800 to 100,000 LSB^2 per complex sample, and
at 0.83 and 0.91 for 800 and 200 LSB^2, where the truncation of each energy takes a larger
share.

.. list-table::
   :header-rows: 1

   * - value
     - rule
   * - effective floor ``F_e``
     - ``max(F, floor minimum)``
   * - noise threshold ``N``
     - ``max(1, min((n F_e) >> 6, 2^30 - 1))`` energy units, ``n`` the noise factor
   * - DMRS test
     - ``2 P > f F_e``, ``f`` the DMRS factor (NR format 2 DMRS search)

A noise hypothesis averages a twelfth of the group total. With the floor at 0.8 of the mean
total, the default noise factor (64, a full floor) asks a hypothesis for about 9.5 times the
mean noise energy, and the default DMRS factor (28) asks for about 1.55 times the DMRS
energy of a noise-only PRB. The limit on ``N`` is above every energy, so it changes no
decision and keeps the threshold at 30 bits.

Floor start
~~~~~~~~~~~

After reset, and whenever detection is turned on, the floor is not loaded and ``F`` holds
``2^32 - 1``, which no sample can reach. The detector ignores every result and raw beat
until the first pass-0 beat of a PRB 0 arrives, so a symbol in progress at turn-on gives
nothing. The symbol of that PRB 0 is the start symbol. It calibrates the floor and reports
nothing.

* Every PRB of the start symbol is judged with the share tests alone, because there is no
  floor for the noise test. No detection event is sent and the detection count does not
  move. The noise sample of a region PRB is the usual one, so a PRB with one or two users
  that the share tests admit gives the residual of its best group, which is noise.
* Each sample lowers ``F`` to ``min(F, x)``, applied at the same point as a tracking step.
* The PRB that closes the start symbol sends its ``EVENT_SYMBOL_END`` as in any symbol.
* The DMRS test needs the floor loaded, so the format 2 search finds no DMRS in the start
  symbol and issues no job. If the start symbol is the configured format 2 start symbol, its
  run list stays empty and its second symbol gets no job either.
* When the first pass-0 beat of the next symbol's PRB 0 arrives, the floor is loaded if
  ``F`` is above 0 and below ``2^32 - 1``, and that PRB takes the loaded floor. The sample
  of the start symbol's last region PRB is applied as a tracking step when the next region
  PRB has taken the floor. Otherwise ``F``
  returns to ``2^32 - 1`` and the new symbol is another start symbol. This happens when no
  region PRB of the start symbol had a sample ready in time (a one-PRB region, or a region
  cut off by an overflow) or when every sample was 0 (an idle front end).

A user that transmits in the start symbol is detected from its next symbol on, as if
detection had been turned on one symbol later, provided that the start symbol has at least
one region PRB whose sample is noise: a PRB without users, or one whose users the share
tests admit. When every region PRB holds three or more users of one group, or shared-channel
data, the smallest sample still carries user energy and the thresholds start high, as they
would with any floor taken from that symbol. We chose the smallest sample because a region
with a few quiet PRBs then starts close to where the floor settles, and because the start
needs only the loaded bit, a minimum in front of the floor register and the waived noise
test.

NR format 2 DMRS search
~~~~~~~~~~~~~~~~~~~~~~~

The search runs on NR carriers with a nonzero resource size, in the configured start
symbol, on the pass-0 beats of PUCCH-region PRBs. It captures REs 1, 4, 7 and 10 of the
PRB and correlates them with the DMRS of 3GPP TS 38.211, section 6.4.1.3.2: the value of
RE ``3k' + 1`` is ``(1 - 2 c(2m)) + j (1 - 2 c(2m + 1))`` with ``m = 4 PRB + k'``, ``c``
the sequence of section 5.2.1 and
``c_init = (2^17 (14 n_slot + l + 1) (2 N_ID^0 + 1) + 2 N_ID^0) mod 2^31``. Slot and
symbol come from the tag, so all 128 slot numbers are served. The PRB of a tag counts from
the symbol's first PRB (RE path section), so the pass-0 PRBs of a symbol arrive as 0, 1, 2
and so on without a gap. The sequence therefore starts with the first pass-0 beat of the
symbol and steps eight bits with every PRB, in the region or not, which puts it at bit
``8 PRB`` for every PRB, wherever the region starts. The carrier's PRB 0 is taken as common
resource block 0 (point A at the carrier's lowest subcarrier), so a carrier placed above
point A is not served.

The samples are used at their full 16 bits. For each antenna the sum ``C`` of
``y conj(d)`` over the four REs is formed exactly, and two energies are truncated to 32
bits as the hypothesis energies are:

* ``K = (C0_re^2 + C0_im^2 + C1_re^2 + C1_im^2) >> 6``, the coherent energy,
* ``P = (sum of the sixteen squared samples) >> 3``, the DMRS energy.

A sample squared is at most 2^30, so the sixteen sum to at most 2^34 and ``P`` to at most
2^31. Each term ``y conj(d)`` has a magnitude of at most 65,536, so each ``C`` component
lies within 2^18 (20 bits signed) and, by the Cauchy-Schwarz inequality, each antenna's
``|C|^2`` is at most 8 times that antenna's share of the squared samples. The sum of the
four squares is therefore at most 2^37 and ``K`` at most 2^31. The drops of 6 and 3 bits
are the least that keep both within 32 bits, and they make a clean DMRS give ``K = P``
exactly, because ``(8 x) >> 6 = x >> 3``.

The PRB holds DMRS when the floor is loaded, ``K + (P >> c) >= P`` (coherence at least
``1 - 2^-c``, a 33-bit sum) and ``2 P > f F_e`` (a 40-bit product). With the default
factor the threshold is about 1.55 times the DMRS energy of a noise-only PRB (Noise floor).
These tests mean
what the earlier scaled tests meant, without their rounding.

Consecutive DMRS PRBs form a run. A run ends at a PRB without DMRS, at a gap in the PRB
numbers, when it reaches the resource size (so two adjacent users give two runs), at the
last PRB searched in the symbol (the region's last PRB, or the carrier's last if lower),
or when a beat of another symbol arrives. Each run that ends becomes one job with the tag
of its first PRB and its length.

When two symbols are configured and the start symbol is at most 12, the first eight runs
of the first symbol are kept and issued again for the second symbol of the same slot with
``second_symbol`` set. Eight is the number of codewords that the soft path holds open at
once. Each kept run goes out when the pass-0 RE 11 beat of a PRB at or beyond its last PRB
arrives, one job per PRB, so its PRBs are all in the RE delay. The second symbol is not
searched.

A ninth or later run of the first symbol still issues its first-symbol job, but it is not
kept, so its second symbol gets no job. The detector counts it as a lost job. In the soft
path its first symbol either finds no free slot or is given up once the passes reach a
symbol two later or another slot, and is counted there as well. No report is sent for such
a user.

A second-symbol job carries the slot and symbol of the second symbol, the run's first PRB
and its length, with ``second_symbol`` set. A kept run whose last PRB does not arrive in the
second symbol is never issued, and is neither counted nor flagged. The list is cleared when
the next format 2 start symbol begins.

Jobs wait in a two-entry queue. A job counts as accepted when the RE delay takes it. A
job carries no id, because the RE delay replays jobs in the order it takes them. A job that the RE delay has not taken within 24 pass-0 PRBs of
being queued is dropped, because its PRBs have then left the buffer. A job that finds the
queue full is lost, and a first-symbol run that found the queue full is still kept for the
second symbol if it is among the first eight. Losses are counted per cycle: a cycle with a
lost job, a dropped job or a ninth run gives one pulse on ``errors[1]`` and one count, also
when a ninth run's own job finds the queue full in the same cycle.

Configuration
~~~~~~~~~~~~~

The detector's words are 3 to 6, and it also reads ``CFG_CTRL``, ``CFG_CARRIER`` and
``CFG_REGION``. The fields are in the interface specification (Configuration words). A
first PRB above the last gives an empty region. A region beyond the carrier's PRBs holds
only the PRBs that arrive. A format 2 start symbol of 14 or 15 matches no symbol, so the
search never runs.

Status and errors
~~~~~~~~~~~~~~~~~

The detector's status words are 0x11 to 0x13 and its error bits are 1 to 4 of the error
word (interface specification, Status words and Error word). In the start symbol word 0x11
holds the smallest noise sample so far, and 0xFFFF_FFFF before the first. The event path
cannot drop a PRB, so the count of dropped PRBs and its error bit stay 0. A cycle with a
lost format 2 job gives one count and one pulse, however many jobs it loses.

Detection on and off
~~~~~~~~~~~~~~~~~~~~

While ``CFG_CTRL`` bit 0 is clear, the detector's clock gate is closed and ``event_valid``,
``job_valid`` and ``errors`` are low. The cycle in which detection turns on clears the
detector as a reset does (floor, runs, jobs and counters included), because the state
frozen when it was turned off belongs to an unfinished symbol. The floor is then unloaded,
and the first symbol whose PRB 0 arrives is a start symbol (Floor start). The gate is open
during reset.

Turning detection off withdraws a queued job and cuts off the events of a PRB in progress.
Neither loses anything that was half taken: the RE delay and the soft path take a job only
in the cycle of acceptance, and the candidates and reports unit closes a slot cut short once
detection is off and its queue is empty.

Measured behaviour
~~~~~~~~~~~~~~~~~~

We measured the rules with the reference model on correlator results computed bit-exactly
from synthetic PRBs of amplitude 3,000 with an independent Rayleigh gain per antenna and
complex noise (seed 5). Each PRB is judged with the default configuration against the
floor that the model settles to on 216 noise-only PRBs at the same noise power, and the
floor is not moved by the PRBs measured. Two users of one group each have the full
amplitude. In the strong and weak case the strong user has amplitude 8,000, the weak one
30 dB less, and the noise is 20 dB below the weak user. The same inputs were run through
the model of the scaled arithmetic that this section replaces, for comparison. These are
figures of the model, not of silicon.

.. list-table::
   :header-rows: 1

   * - case (default thresholds)
     - NR
     - LTE
     - NR, LTE with the scaled arithmetic
   * - random QPSK data PRBs at 20 dB SNR (20,000 each), PRBs with a detection
     - 0.28%
     - 0.31%
     - 0.28%, 0.29%
   * - one user, PRBs where it is detected at 6, 10 and 20 dB SNR (1,000 each)
     - 63.0%, 89.8%, 99.7%
     - 63.0%, 89.6%, 99.8%
     - 59.9%, 89.3%, 99.7%; 58.8%, 88.9%, 99.8%
   * - two users of one group at 10 and 20 dB SNR each, PRBs where both are detected
     - 87.3%, 99.7%
     - 87.7%, 99.8%
     - 81.4%, 98.7%; 82.4%, 98.5%
   * - a user 30 dB below another of its group, PRBs where the weak one is detected
       (1,000)
     - 99.9%
     - 99.9%
     - 3.8%, 4.6%
   * - wrong-group or extra detections in the user cases above
     - none
     - none
     - 4, none
   * - random QPSK data PRBs passing the DMRS coherence test (10,000)
     - 1.4%
     -
     - 1.4%
   * - format 2 PRBs passing the coherence test at 6 and 10 dB (1,000 each)
     - 72.2%, 92.2%
     -
     - 71.9%, 92.0%

The exact energies matter most where users of one PRB differ in power. The scaled
arithmetic kept the weak user of the strong and weak case in only a few levels of its
components and lost it in more than 95% of the PRBs. The single-share test limits one
user to about 4 dB of SNR per RE in one symbol, and three or more users in one group are
not reported together. Data PRBs still produce about one false detection in 350. A
per-symbol choice of the group over all PRBs would remove most of them but needs a symbol
of storage, which the unit does not have.

Units
~~~~~

.. list-table::
   :header-rows: 1

   * - module
     - job
   * - ``detector``
     - configuration fields, clock gate, restart, outputs and status
   * - ``det_energy``
     - one per row: pipelined squarers, energies, group total, strongest two shifts,
       finished set
   * - ``det_select``
     - judge, best group of the PRB, noise sample, event queue and event register
   * - ``det_noise_floor``
     - floor, floor start, noise threshold, DMRS threshold
   * - ``det_f2_search``
     - DMRS capture and correlation from the full samples, runs, second-symbol list, job
       queue, format 2 PRBs for the floor
   * - ``det_gold``
     - pseudo-random sequence from ``c_init``, eight bits per PRB
