Eridanus-UCI specification
==========================

Eridanus-UCI finds and decodes PUCCH uplink control information on one monitored NR or
LTE carrier. It watches the resource-element (RE) stream from the FFT front end and
forwards it unchanged to the shared-channel demodulator. It tests every PRB of every
symbol against all 360 sequence hypotheses (30 groups by 12 cyclic shifts), searches for
format 2 users, demaps and decodes what it finds, decodes the format 3 and 4 LLRs that come
back from the demodulator, and emits one report per user. The chip has four instances.

The block is one flat ASAP7 level, ``eridanus``, closed at 1474.56 MHz (678.2 ps). Ports,
registers and the outcome of every conflict seen at them are in the interface
specification (:doc:`interface`). This document describes the units, their arithmetic and
their timing, then the floorplan and the clocking.

.. contents::
   :local:
   :depth: 1

Conventions
-----------

* Every number is two's complement unless it is called unsigned.
* "Truncate to n bits" keeps the n least significant bits. "Shift right" is arithmetic
  and rounds towards minus infinity.
* "Saturate to n bits" clips to the range -2^(n-1) to 2^(n-1)-1.
* "Round to nearest" rounds halves away from zero.
* The core clock is ``clk``. All unit-to-unit buses are in this domain, registered at the
  sender, and carry a valid bit. A bus with a ready bit transfers in a cycle in which valid
  and ready are both high. A bus without a ready bit cannot be stalled.
* ``core_rst_n`` is the synchronized core reset. It is active low and synchronous.
* The sizing parameter is ``LANES`` (a multiple of 12 from 24 to 60). ``ROWS = LANES/12``
  and ``PASSES = ceil(30/ROWS)``.

The bit-exact reference model (``model/``) is the executable form of this document. Where
the two differ, this document is corrected and the difference is recorded in the run
records.

RE stream
---------

The RE stream's beat layout, order and tags are in the interface specification (RE input and
forward path).

Units
-----

.. list-table::
   :header-rows: 1

   * - unit
     - modules
     - job
   * - RE ingress
     - ``re_ingress``
     - input register, 3-stage forward pipeline, write side of the RE delay
   * - RE delay
     - ``re_delay``
     - 768-RE circular buffer in three 256x64 macros, pass sequencer, format 2 replays
   * - correlator
     - ``correlator_array`` and below
     - rotator bank, phase generator, broadcast, ``ROWS`` rows of 12 lanes, drain
   * - detector
     - ``detector`` and below
     - energies, noise floor, hypothesis selection, NR format 2 DMRS search
   * - candidates and reports
     - ``uci_reports`` and below
     - candidate table, cover-code combining, format 0 and 1 decisions, LTE format 2
       capture, report assembler
   * - soft path
     - ``soft_path`` and below
     - NR format 2 demapper, LTE format 2 LLRs, LLR ingress, rate recovery, soft bits, RM
       decoder
   * - polar decoder
     - ``polar_decoder`` and below
     - CRC-aided successive-cancellation list decoder, list 8, N up to 1024
   * - register ring
     - ``register_ring`` and below
     - ring node, crossings, configuration and status registers

Cell budgets
~~~~~~~~~~~~

The plan's first estimate was about 86,000 placed cells at 48 lanes. We build the block at
``LANES = 24``, the smallest lane count in range, which tests an RE pair in 15 cycles
against the carrier's 16. From now on each unit's budget is its synthesized size at 24
lanes with the RTL of commit 134ab5f (exact detector energies, LLR time-out, unread
registers removed), counted by instance with ``scripts/unit_cells.py``. The plan's rows map
onto our units as follows:

* RE ingress and forward, which included the RE delay, onto RE ingress and RE delay
* rotator bank, phase generator and correlator rows onto the correlator
* detector and NR format 2 search onto the detector, report assembler onto candidates and
  reports, and ring node and configuration onto the register ring
* soft demapper, LLR ingress and RM decoder onto the soft path

==============================  ============================  ==============  ========
unit                            modules                       first estimate  budget
==============================  ============================  ==============  ========
RE ingress and RE delay         ``re_ingress``, ``re_delay``  2,200           5,093
correlator                      ``correlator_array``          41,900          27,567
detector                        ``detector``                  11,000          26,636
candidates and reports          ``uci_reports``               2,400           11,598
soft path                       ``soft_path``                 10,500          17,211
polar decoder                   ``polar_decoder``             16,000          22,964
register ring                   ``register_ring``             2,000           3,108
top, reset synchronizers        ``eridanus``, ``reset_sync``                  40
total                                                         86,000          114,217
==============================  ============================  ==============  ========

The plan's correlator estimate is at 48 lanes. At 24 lanes it scales to 22,700 (3,500 for
the rotator bank and 24 lanes of 800), and the first total to 66,800. The plan's detector
row also held the candidate table, cover-code combining and the format 0 and 1 decisions,
which sit in candidates and reports, so those two units compare best together (13,400
planned, 44,860 in the synthesis of commit 3c82958). The largest differences have these
causes:

* The detector squares the full 24-bit accumulators in four pipelined squarers per row and
  keeps the two strongest shifts with their accumulators, because the arithmetic
  requirement asks for exact truncated 32-bit energies. With scaled energies it had 12,721
  cells in the netlist of run ``signoff-clean-4`` (96,626 cells in all).
* Candidates and reports hold the hop vote (Candidates and reports, Cyclic-shift hop
  estimate): the list of 16 reference detections, the two partners' votes and 12 scores with
  their frozen copies. The unit has 18,535 cells in the synthesis of commit 3c82958, against
  12,873 without the vote.
* The polar decoder's eight list paths take 12,830 cells, mostly the 8:1 crossbar of 64-bit
  words that lazy path copying needs in each path. Its two reliability tables are logic,
  because no SRAM word is free at N = 1024 (run record "Area of the polar decoder and the
  correlator lanes").
* A correlator lane has about 1,040 cells against 800, in four accumulators, output drain
  and input registers (same record). The correlator has grown from 24,896 cells in run
  ``signoff-clean-4``, because the detector now reads the top two accumulator bits.
* Candidates and reports hold the hashed candidate table, the hop estimate, the detection
  queue and the pipelined table update. We measured no breakdown of it or of the soft path.

No logic was added to reach a size, and ``LANES`` is the only sizing parameter. Earlier the
soft path, the candidates and reports and the detector were reworked for area with their
function and models kept (run record "Lane count from the first synthesis"). The detector's
scaled energies, which fell short of the arithmetic requirement, are now exact. The total is
above the about 110,000 synthesized cells that the sign-off machine fits in one level, and
no lane count in range is smaller.

Layout adds clock tree, hold and repair buffers and tap cells. Run ``signoff-clean-4``
placed 109,556 cells for 96,626 synthesized, a factor of 1.134. Placed cells of the current
RTL (placed: see README targets).

Unit boundaries
~~~~~~~~~~~~~~~

The types are in ``rtl/eridanus_pkg.sv``.

.. list-table::
   :header-rows: 1

   * - bus
     - from, to
     - type, handshake
     - rule
   * - ``re_*``
     - ingress, RE delay
     - data, slot and symbol, last; valid only
     - one beat for each accepted ``s_re`` beat, one cycle after the input register
   * - ``seq_*``
     - RE delay, correlator
     - data, ``re_ctl_t``; valid only
     - a pass is 12 consecutive beats (RE 0 to 11 of one PRB); a replay PRB likewise
   * - ``result[r]``
     - correlator, detector
     - ``corr_result_t``; valid only
     - the 12 shifts of one group in 12 consecutive cycles, shift 0 first
   * - ``raw_*``
     - correlator, detector and soft path
     - data, ``re_ctl_t``; valid only
     - every ``seq`` beat, unrotated, at the correlator's east edge
   * - ``event_*``
     - detector, candidates
     - ``det_event_t``; valid only
     - detections of a symbol, then one ``EVENT_SYMBOL_END``
   * - ``job_*``
     - detector, RE delay and soft path
     - ``f2_job_t``; valid and ready
     - the soft path takes each job in the cycle in which the RE delay accepts it
   * - ``capture_*``
     - candidates, soft path
     - ``lte_f2_capture_t``; valid and ready
     - symbol correlations of an LTE format 2 user, then one beat with ``complete``
   * - ``polar_job_*``
     - soft path, polar decoder
     - ``decode_job_t``; valid and ready
     - the slot's LLRs are complete when the job is offered
   * - ``soft_rd_*``
     - polar decoder, soft path
     - slot and word; valid and ready, data valid
     - data return in request order
   * - ``polar_done``
     - polar decoder, soft path
     - slot; one-cycle pulse
     - the slot is free again
   * - ``rm_result_*``, ``polar_result_*``
     - decoders, reports
     - ``decode_result_t``; valid and ready
     - one per decoded codeword
   * - ``cfg``, ``status``
     - register ring, every unit
     - 16 words each
     - configuration is static while detection is on

.. include:: spec/units.rst
