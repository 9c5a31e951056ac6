Detector
--------

The detector turns the correlator results of every PRB into detection events for the
candidate table, keeps a noise floor of the PUCCH region, and searches the pass-0 REs for
NR format 2 DMRS to issue demap jobs. It takes ``ROWS`` results a cycle without
backpressure, one energy unit per correlator row, and emits at most one event a cycle.

A user puts almost all of its energy into one hypothesis of its group, while shared-channel
data and noise spread theirs over the twelve shifts. The twelve shifts of a group form a
complete DFT of the PRB, so the sum of a group's twelve energies is the same for every
group, and a user also leaks a share of its energy into each wrong group. We therefore
judge every hypothesis against its own group's total as well as against the noise floor,
and keep only the best group of each PRB.

Block exponent and decision energy
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Exact 24-bit energies for 360 hypotheses at ``ROWS`` a cycle would need sixteen 24-bit
squarers, so every PRB gets a block exponent instead, and the four accumulators of each
hypothesis are reduced to 8-bit scaled components before they are squared.

The exponent comes from the pass-0 raw beats of the PRB, which reach the detector at
least three cycles before its first pass-0 result (the correlator gives five). With ``p``
the largest ones' complement magnitude of the 48 samples (``v`` for ``v >= 0``, else
``-v - 1``), every accumulator component lies within ``B = 25 (p + 1) + 16``. The excess
``x = max(0, bitlength(B) - 7)`` is rounded up to an even count ``2k``, which halves the
positions of the row shifters.

.. list-table::
   :header-rows: 1

   * - quantity
     - definition
     - range
   * - exponent code ``k``
     - ``ceil(x / 2)``
     - 0 to 7
   * - scaled component ``v``
     - accumulator shifted right by ``2k`` (towards minus infinity), taken as an 8-bit
       two's complement code, with -128 read as -127
     - -127 to 127
   * - decision energy ``D``
     - sum of the four ``v^2`` (antenna 0 I, Q, antenna 1 I, Q)
     - 0 to 64,516
   * - group total ``T``
     - sum of the group's twelve ``D``
     - 0 to 774,192

The bound guarantees that the shifted value fits 8 bits, and the energy unit asserts it
in simulation. A decision energy unit is ``16^k / 4096`` energy units.

Each row keeps, while its group arrives shift 0 first, the total and the two strongest
shifts ``D1 >= D2`` with their scaled components. Shifts 0 and 1 start the pair, and a
later shift replaces a kept one only when its ``D`` is strictly larger, so ties keep the
earlier shift. When a group ends, the row copies its
result to a finished set that the judge reads within the next twelve cycles.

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
     - ``D1 + (T >> a) >= T``, ``a`` the single share field
   * - pair share
     - ``D1 + D2 + (T >> b) >= T`` and ``D2 >= 2 (T - D1 - D2)``, ``b`` the pair share
       field
   * - noise
     - ``D >= N``, the noise threshold of the PRB

The strongest shift is admitted when it passes the single or the pair test and the noise
test. The second shift is admitted when the pair test passes and it passes the noise test
itself. The group's score is the sum of its admitted energies. Of the groups of one PRB,
only the first one with the largest nonzero score yields detections, and only for a PRB
inside the PUCCH region (first PRB to last PRB, both included). Every other PRB gives no
detection.

Two equal users in one group each hold half of the total, so no single-share threshold
above the wrong-group shares could admit both. The pair test admits them together, and
its condition on ``D2`` keeps it from admitting a noise shift beside a lone user. At most
two hypotheses of a PRB are reported.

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

After the last group of a PRB has been judged, its detections leave in order of strength,
then ``EVENT_SYMBOL_END`` with the PRB's tag when the PRB closes its symbol. An event
carries the scaled components shifted back, not the correlator's exact accumulators.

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
     - ``v << 2k`` for each component, sign-extended to 24 bits
     - not defined
   * - ``energy``
     - ``E = (ant0_i^2 + ant0_q^2 + ant1_i^2 + ant1_q^2) >> 12`` of the event's own
       fields, which equals ``(D << 4k) >> 12`` and stays below 2^30
     - not defined

The events of a PRB leave within 32 cycles of its last result, and a PRB takes at least
72 cycles, so the single PRB of queued events is free again in time. A PRB that finds it
still busy is dropped whole (its detections and its symbol end), counted and flagged. With
the correlator's pass rate this cannot happen. ``event_valid`` is low while detection is
off.

Noise floor
~~~~~~~~~~~

The floor ``F`` estimates the total of a noise-only group in energy units. Every PUCCH-region
PRB gives a noise sample once judged: the best group's residual ``T - score`` when a group
was admitted, else the total of group 0, converted with ``(sample << 4k) >> 12`` and
saturated to 32 bits. The first sample after reset or after detection is turned on loads
the floor. Every later one
moves it by ``(x - F) >> 2`` when below the floor and ``(x - F) >> 6`` when above
(arithmetic shifts), so the floor settles on the quiet PRBs of the region.

A sample takes effect when the next region PRB has taken its threshold. The noise
threshold of a PRB and its format 2 tests therefore use the floor after the samples of
all region PRBs but the one just before it.

.. list-table::
   :header-rows: 1

   * - value
     - rule
   * - effective floor ``F_e``
     - ``max(F, floor minimum)``
   * - noise threshold ``N``
     - ``max(1, min(((n F_e) << 6) >> 4k, 2^17 - 1))`` decision units, ``n`` the noise
       factor, ``k`` the PRB's exponent code
   * - DMRS threshold
     - ``4 f F_e`` squared sample units, ``f`` the DMRS factor

A noise hypothesis averages a twelfth of the floor, so the default noise factor (64, a
full floor) asks a hypothesis for twelve times the mean noise energy.

NR format 2 DMRS search
~~~~~~~~~~~~~~~~~~~~~~~

The search runs on NR carriers with a nonzero resource size, in the configured start
symbol, on the pass-0 beats of PUCCH-region PRBs. It captures REs 1, 4, 7 and 10 of the
PRB and correlates them with the DMRS of 3GPP TS 38.211, section 6.4.1.3.2: the value of
RE ``3k' + 1`` is ``(1 - 2 c(2m)) + j (1 - 2 c(2m + 1))`` with ``m = 4 PRB + k'``, ``c``
the sequence of section 5.2.1 and
``c_init = (2^17 (14 n_slot + l + 1) (2 N_ID^0 + 1) + 2 N_ID^0) mod 2^31``. Slot and
symbol come from the tag, so all 128 slot numbers are served. The sequence starts with the
first pass-0 beat of the symbol and steps eight bits per PRB.

The samples are scaled like the accumulators, with the sample exponent
``s = max(0, bitlength(p + 1) - 7)`` of the same peak ``p``, shifted right by ``s``,
taken as 8 bits and -128 read as -127. For each antenna the sum ``C`` of ``y conj(d)``
over the four REs is formed, and

* ``K`` is the sum of the squared real and imaginary parts of both antennas' ``C``,
* ``Q`` is the sum of the sixteen squared scaled samples.

A clean DMRS gives ``K = 8 Q``. The PRB holds DMRS when ``K + ((8 Q) >> c) >= 8 Q``
(coherence at least ``1 - 2^-c``) and ``Q << 2s`` exceeds the DMRS threshold. With the
default factor the threshold is about twice the DMRS energy of a noise-only PRB.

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

Jobs wait in a two-entry queue. ``job.id`` is taken from a counter that steps 0 to 7 with
every accepted job. A job that the RE delay has not taken within 24 pass-0 PRBs of being
queued is dropped, because its PRBs have then left the buffer. A job that finds the queue
full is lost. Every loss is counted and flagged.

Configuration
~~~~~~~~~~~~~

The detector's words are 3 to 6, and it also reads ``CFG_CTRL``, ``CFG_CARRIER`` and
``CFG_REGION``. The fields are in the interface specification (Configuration words).

Status and errors
~~~~~~~~~~~~~~~~~

The detector's status words are 0x11 to 0x13 and its error bits are 1 to 4 of the error
word (interface specification, Status words and Error word).

Detection on and off
~~~~~~~~~~~~~~~~~~~~

While ``CFG_CTRL`` bit 0 is clear, the detector's clock gate is closed and ``event_valid``,
``job_valid`` and ``errors`` are low. The cycle in which detection turns on clears the
detector as a reset does (floor, runs, jobs and counters included), because the state
frozen when it was turned off belongs to an unfinished symbol. The gate is open during
reset.

Measured behaviour
~~~~~~~~~~~~~~~~~~

We measured the rules with the reference model on correlator results computed bit-exactly
from synthetic PRBs of amplitude 3,000, with an independent Rayleigh gain per antenna and
complex noise. These are figures of the model, not of silicon.

.. list-table::
   :header-rows: 1

   * - case (default thresholds)
     - NR
     - LTE
   * - random QPSK data PRBs at 20 dB SNR (20,000 each), PRBs with a detection
     - 0.24%
     - 0.29%
   * - one user, PRBs where it is detected at 6, 10 and 20 dB SNR (1,000 each)
     - 60%, 89%, 99.8%
     - 60%, 90%, 99.9%
   * - two users of one group at 10 and 20 dB, PRBs where both are detected
     - 62%, 98%
     - 62%, 99%
   * - wrong-group or extra detections in the user cases above
     - none
     - none
   * - random QPSK data PRBs passing the DMRS coherence test (10,000)
     - 1.7%
     -
   * - format 2 PRBs passing the coherence test at 6 and 10 dB (1,000 each)
     - 73%, 93%
     -

The single-share test limits one user to about 4 dB of SNR per RE in one symbol, and
three or more users in one group are not reported together. Data PRBs still produce
about one false detection in 400. A per-symbol choice of the group over all PRBs would
remove most of them but needs a symbol of storage, which the unit does not have.

Units
~~~~~

.. list-table::
   :header-rows: 1

   * - module
     - job
   * - ``detector``
     - configuration fields, clock gate, restart, outputs and status
   * - ``det_exponent``
     - peak magnitude of the pass-0 samples, block and sample exponents
   * - ``det_energy``
     - one per row: scaled components, decision energies, group total, strongest two
       shifts, finished set
   * - ``det_select``
     - judge, best group of the PRB, noise sample, event queue and event register
   * - ``det_noise_floor``
     - floor, noise threshold, DMRS threshold
   * - ``det_f2_search``
     - DMRS capture and correlation, runs, second-symbol list, job queue
   * - ``det_gold``
     - pseudo-random sequence from ``c_init``, eight bits per PRB
