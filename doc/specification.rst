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
