from dataclasses import dataclass, field

from . import correlator, detector, polar, reports, ring, soft
from .channel import number_cycles

INGRESS_LATENCY = 2                              # s_re handshake to the re_* bus
FORWARD_LATENCY = 3
CFG_WORDS = 16

# Cycles from a PRB's last correlator result to the job leaving the detector. The value
# only moves replays in time, which changes nothing that is reported unless the RE delay
# is close to overflow, so no case with format 2 users runs near that limit.
JOB_LATENCY = 6
QUIET_CYCLES = 64

STAT_OVERFLOW = 0
STAT_NOISE = 1
STAT_DET0 = 2
STAT_CAND0 = 4
STAT_SOFT0 = 8
STAT_BUSY = 14
STAT_PAIRS = 15

# The error word follows the status words (0x10 + 16 = 0x20), so a case can list it as
# index 16. Bit 11 is the soft path's error bit 2 (LLR input).
STAT_ERRORS = 16
ERROR_LLR_INPUT = 11
ERROR_F2_LOST = 2                                # detector: a format 2 job lost, or a ninth run
ERROR_F2_NO_SLOT = 9                             # soft path: an NR job found no slot
ERROR_F2_OTHER = 10                              # soft path: other NR format 2 losses


@dataclass
class Case:
    name: str
    lanes: int
    config: list                                 # the 16 configuration words
    re_beats: list = field(default_factory=list)
    llr_beats: list = field(default_factory=list)
    ready_high: int = 0                          # m_rpt_tready pattern, 0 for always ready
    ready_low: int = 0
    workload: bool = False
    reset_run: bool = False
    measured_first: int = 0                      # first RE beat of the measured symbol
    drain: int = 4000
    timeout: int = 200000
    # Slots that LLR input codewords hold while the format 2 jobs of an NR slot arrive, by
    # NR slot number. The model decodes LLR codewords after the RE stream and does not time
    # them, so a case that sets this guarantees it by construction, with a codeword that
    # starts after the earlier format 2 codewords are decoded and pauses part way through
    # its beats until well after the slot's last first-symbol job.
    llr_held_slots: dict = field(default_factory=dict)
    soft_counts: bool = False                    # also expect the format 2 losses (STAT_SOFT0)
    llr_counts: bool = False                     # also expect the LLR input counts and error bit
    format2_errors: bool = False                 # also expect the format 2 loss bits of the error word
    flush: bool = False                          # detection turned off after the RE stream closes the open slot


@dataclass
class Expected:
    forward: list
    reports: list                                # (header, payload)
    status: dict                                 # status word index -> value
    first_dropped: int                           # RE beat index, or None
    dropped: int
    idle_cycle: int                              # RE path idle again
    events: list = field(default_factory=list)
    codewords: list = field(default_factory=list)
    notes: list = field(default_factory=list)


def config_writes(words):
    """Ring writes (word address, data) of a case: every word, CFG_CTRL (detection on) last."""
    order = list(range(1, CFG_WORDS)) + [0]
    return [(ring.CFG_BASE + index, words[index]) for index in order]


# RE PATH, DETECTOR AND CANDIDATES, CYCLE BY CYCLE

class _Chain:
    def __init__(self, case):
        self.case = case
        words = list(case.config)
        self.rows = case.lanes // 12
        self.lte = int((words[0] >> 1) & 1)
        self.detect = int(words[0] & 1)
        self.delay = correlator.ReDelay(self.rows)
        self.array = correlator.CorrelatorArray(self.rows)
        self.detector = detector.Detector(words, self.rows)
        self.reports = reports.ReportUnit(words)
        config = soft.Config.from_words(words)
        slots = (7 if config.lte else 8) - config.llr_reserved_slots
        self.soft = soft.SoftPath(config, slots=slots, held=dict(case.llr_held_slots))
        self.results = {}
        self.raw = {}
        self.replays = {}
        self.jobs = []
        self.events = []
        self.last_pass_symbol = None

    def _tag_key(self, tag):
        return (tag.slot, tag.symbol, tag.prb)

    def _results(self, cycle, results):
        closing = []
        for row in sorted(results):
            result = results[row]
            key = self._tag_key(result.tag)
            table = self.results.setdefault(key, [[None] * 12 for _ in range(30)])
            table[result.group][result.shift] = (result.ant0_i, result.ant0_q, result.ant1_i, result.ant1_q)
            if result.prb_last:
                closing.append((key, result))
        for key, result in closing:
            table = self.results.pop(key)
            raw = self.raw.pop(key)
            events, jobs = self.detector.prb(result.tag, table, raw, bool(result.symbol_last))
            for event in events:
                self.events.append(event)
                self.reports.event(reports.Event(
                    kind=event.kind, slot=event.tag.slot, symbol=event.tag.symbol, prb=event.tag.prb,
                    group=event.group, shift=event.shift, energy=event.energy, ant0_i=event.ant0_i,
                    ant0_q=event.ant0_q, ant1_i=event.ant1_i, ant1_q=event.ant1_q))
            for job in jobs:
                self.jobs.append((cycle + JOB_LATENCY, job))

    def _raw(self, data, ctl):
        samples = correlator.unpack_re(data)
        if ctl.replay:
            self.replays.setdefault(ctl.replay_id, []).append(samples)
            if ctl.replay_end:
                flat = self.replays.pop(ctl.replay_id)
                prb_samples = [flat[start:start + 12] for start in range(0, len(flat), 12)]
                self.soft.replay(ctl.replay_id, prb_samples)
            return
        symbol = (ctl.tag.slot, ctl.tag.symbol)
        if symbol != self.last_pass_symbol:
            self.last_pass_symbol = symbol
            self.soft.symbol_seen(*symbol)
        if ctl.pass_ == 0:
            self.raw.setdefault(self._tag_key(ctl.tag), []).append(samples)

    def run(self, beats):
        arrivals = {}
        for index, beat in enumerate(beats):
            tag = correlator.Tag(beat.slot, beat.symbol, beat.prb)
            arrivals[beat.cycle + INGRESS_LATENCY] = (beat.data, tag, int(beat.last), index)
        last_arrival = max(arrivals) if arrivals else 0
        dropped = []
        cycle = 0
        quiet = 0
        while True:
            arrival = arrivals.get(cycle)
            job_valid = 0
            job = None
            if self.jobs and self.jobs[0][0] <= cycle:
                job_valid = 1
                job = self.jobs[0][1]
            before = len(self.delay.dropped)
            if arrival is None:
                out = self.delay.step(0, 0, correlator.Tag(), 0, self.detect, job_valid, job)
            else:
                out = self.delay.step(1, arrival[0], arrival[1], arrival[2], self.detect, job_valid, job)
                if len(self.delay.dropped) > before:
                    dropped.append(arrival[3])
            if job_valid and out.job_ready:
                self.jobs.pop(0)
                self.soft.demap_job(job.id, job.tag.slot, job.tag.symbol, job.tag.prb, job.prbs,
                                    job.second_symbol)
            results, raw = self.array.step(out.seq_valid, out.seq_data, out.seq_ctl, self.lte)
            if raw is not None:
                self._raw(*raw)
            if results:
                self._results(cycle, results)
            cycle += 1

            # The path has drained once nothing has moved for longer than any gap between passes.
            busy = out.seq_valid or results or raw is not None or self.jobs
            quiet = 0 if (busy or cycle <= last_arrival) else quiet + 1
            if quiet > QUIET_CYCLES:
                break
        return dropped, cycle - QUIET_CYCLES - 1


# DECODERS

def _decode(codeword):
    key = codeword.key.word()
    if codeword.code == soft.CODE_POLAR:
        payload, crc_ok, metric = polar.result(codeword.mother, codeword.code, codeword.log2n, codeword.a, codeword.e)
        return reports.DecodeResult(key, codeword.a, int(crc_ok), metric, payload)
    word = sum(int(bit) << i for i, bit in enumerate(codeword.payload))
    return reports.DecodeResult(key, codeword.a, 1, codeword.metric, word)


def run(case):
    """Expected outputs of a case: forwarded beats, reports, status words and overflow."""
    notes = []
    beats = number_cycles(case.re_beats)
    forward = [(beat.cycle + FORWARD_LATENCY, beat.data, beat.user, beat.last) for beat in beats]

    chain = _Chain(case)
    dropped, idle_cycle = chain.run(beats)
    if case.flush:
        chain.reports.flush()

    for capture in chain.reports.captures:
        if capture.complete:
            chain.soft.capture_complete(capture.user, soft.Key.from_word(capture.key))
        else:
            chain.soft.capture(capture.user, capture.symbol,
                               (capture.ant0_i, capture.ant0_q, capture.ant1_i, capture.ant1_q))
    chain.soft.llr_stream([(beat.idle, beat.data, beat.last) for beat in case.llr_beats])
    for codeword in chain.soft.codewords:
        chain.reports.decode_result(_decode(codeword))

    delay = chain.delay
    status = {
        STAT_OVERFLOW: delay.overflow_count,
        STAT_BUSY: delay.busy_count,
        STAT_PAIRS: delay.pair_count,
    }
    detector_status = chain.detector.status()
    status[STAT_NOISE] = detector_status[0]
    status[STAT_DET0] = detector_status[1]
    status[STAT_DET0 + 1] = detector_status[2]
    for index, value in enumerate(chain.reports.status):
        status[STAT_CAND0 + index] = value
    if case.soft_counts:
        counts = chain.soft.counts
        status[STAT_SOFT0] = counts.get("f2_no_slot", 0) | (counts.get("f2_dropped", 0) << 16)
    if case.llr_counts:
        # Values with a mask: the peak of slots in use is not modelled, and no slot is in use
        # at the end. Only the LLR input's bit of the error word is judged.
        counts = chain.soft.counts
        errors = counts.get("header_errors", 0) + counts.get("length_errors", 0) + counts.get("timeouts", 0)
        status[STAT_SOFT0 + 1] = counts.get("header_errors", 0) | (counts.get("length_errors", 0) << 16)
        status[STAT_SOFT0 + 3] = ((min(counts.get("timeouts", 0), 255) << 24) | counts.get("lte_dropped", 0),
                                  0xFF0F_FFFF)
        status[STAT_ERRORS] = (int(errors > 0) << ERROR_LLR_INPUT, 1 << ERROR_LLR_INPUT)
    if case.format2_errors:
        # Only the three format 2 loss bits are judged, each set exactly when its count is
        # nonzero, because the model does not follow the other units' bits.
        counts = chain.soft.counts
        lost = (detector_status[2] >> 16) & 0xFF
        value = ((int(lost > 0) << ERROR_F2_LOST) | (int(counts.get("f2_no_slot", 0) > 0) << ERROR_F2_NO_SLOT)
                 | (int(counts.get("f2_dropped", 0) > 0) << ERROR_F2_OTHER))
        mask = (1 << ERROR_F2_LOST) | (1 << ERROR_F2_NO_SLOT) | (1 << ERROR_F2_OTHER)
        if case.llr_counts:
            raise ValueError("a case judges either the LLR input's or the format 2 bits of the error word")
        status[STAT_ERRORS] = (value, mask)
    if chain.reports.slot_open:
        notes.append("slot %d still open at the end: its candidates are not reported" % chain.reports.fill_slot)
    if chain.soft.counts:
        notes.append("soft path counts: %s" % chain.soft.counts)

    return Expected(
        forward=forward,
        reports=list(chain.reports.reports),
        status=status,
        first_dropped=dropped[0] if dropped else None,
        dropped=len(dropped),
        idle_cycle=idle_cycle,
        events=chain.events,
        codewords=list(chain.soft.codewords),
        notes=notes,
    )
