"""Bit-exact model of the detector: energies, noise floor, hypothesis selection and the
NR format 2 DMRS search.

The model is fed one PRB at a time, in the order in which the correlator delivers them,
and returns what the RTL sends for that PRB: detection events and the symbol end on the
event bus, and format 2 jobs on the job bus. Numbers are Python ints.

Usage
    detector = Detector(cfg, rows=4)
    events, jobs = detector.prb(tag, results, raw, symbol_last)

    cfg      16 configuration words (a list, or a dict of word index to value; missing
             words are zero).
    tag      correlator.Tag of the PRB (slot, symbol, PRB).
    results  results[group][shift] = (ant0_i, ant0_q, ant1_i, ant1_q), the 360 correlator
             accumulators of the PRB as signed ints (see correlate_all).
    raw      the 12 pass-0 RE pairs of the PRB, (i0, q0, i1, q1) each, RE 0 first.
    symbol_last  true when the PRB closes its symbol.

    events   list of Event, in the order in which the event bus carries them.
    jobs     list of correlator.Job issued while this PRB was processed, in issue order.
             The model takes every job as accepted at once and never ages one out; the
             RTL numbers the jobs that the RE delay accepts, so the ids match when none
             is lost.

detector.status() gives status words 0 to 2. Turning detection on clears the RTL as a
reset does, so a new Detector stands for it. It ignores PRBs until a PRB 0, whose symbol is
the start symbol: that symbol gives no detection and no job, and the floor takes the
smallest of its region samples. The rows parameter does not change any
result: the judge visits the groups in group order for every row count.
"""

from dataclasses import dataclass

from . import prbs
from .correlator import Job, Tag, correlate_prb

GROUPS = 30
SHIFTS = 12

CFG_CTRL = 0
CFG_CARRIER = 1
CFG_REGION = 2
CFG_DETECT0 = 3

EVENT_DETECTION = 0
EVENT_SYMBOL_END = 1

ENERGY_DROP = 12                                # low bits of the four squares that the energy drops
ACCUMULATOR_BOUND = 1 << 20                     # every correlator component lies within +-786,432
THRESHOLD_MAX = (1 << 30) - 1
FLOOR_EMPTY = (1 << 32) - 1                     # floor before the start symbol has loaded it
FLOOR_RISE = 6
FLOOR_FALL = 2
FLOOR_LIMIT = 10                                # a sample above twice the floor lifts it by F / 1024
K_DROP = 6
P_DROP = 3
RUN_LIST = 8                                    # first-symbol runs kept for the second symbol

DEFAULT_SINGLE_SHARE = 2                        # share 1 - 2^-2 = 0.75
DEFAULT_PAIR_SHARE = 3                          # share 1 - 2^-3 = 0.875
DEFAULT_NOISE_FACTOR = 64                       # 64/64 of the floor: 12 mean noise hypotheses
DEFAULT_COHERENCE = 2                           # coherence 1 - 2^-2 = 0.75
DEFAULT_DMRS_FACTOR = 28                        # threshold 4 f floor: about 2 noise DMRS energies


@dataclass
class Event:
    """det_event_t."""
    kind: int
    tag: Tag
    group: int = 0
    shift: int = 0
    energy: int = 0
    ant0_i: int = 0
    ant0_q: int = 0
    ant1_i: int = 0
    ant1_q: int = 0


@dataclass
class Settings:
    """Detector fields of the configuration, with zero fields replaced by defaults."""
    detect: bool
    lte: bool
    carrier_prbs: int
    region_first: int
    region_last: int
    single_share: int
    pair_share: int
    noise_factor: int
    floor_minimum: int
    f2_start: int
    f2_two: bool
    f2_prbs: int
    f2_scrambling: int
    coherence: int
    dmrs_factor: int

    @classmethod
    def from_words(cls, cfg):
        if isinstance(cfg, dict):
            words = [cfg.get(i, 0) for i in range(16)]
        else:
            words = list(cfg) + [0] * (16 - len(cfg))

        def field(word, low, width, default=None):
            value = (words[word] >> low) & ((1 << width) - 1)
            return default if (default is not None and value == 0) else value

        d = CFG_DETECT0
        return cls(
            detect=bool(words[CFG_CTRL] & 1),
            lte=bool((words[CFG_CTRL] >> 1) & 1),
            carrier_prbs=field(CFG_CARRIER, 0, 9),
            region_first=field(CFG_CARRIER, 16, 9),
            region_last=field(CFG_REGION, 0, 9),
            single_share=field(d, 0, 3, DEFAULT_SINGLE_SHARE),
            pair_share=field(d, 8, 3, DEFAULT_PAIR_SHARE),
            noise_factor=field(d, 16, 8, DEFAULT_NOISE_FACTOR),
            floor_minimum=field(d + 1, 0, 32),
            f2_start=field(d + 2, 0, 4),
            f2_two=bool(field(d + 2, 4, 1)),
            f2_prbs=min(field(d + 2, 8, 5), 16),
            f2_scrambling=field(d + 2, 16, 16),
            coherence=field(d + 3, 0, 3, DEFAULT_COHERENCE),
            dmrs_factor=field(d + 3, 8, 8, DEFAULT_DMRS_FACTOR),
        )


# ARITHMETIC

def energy(acc):
    """Energy of one hypothesis: the four accumulators squared at full width, summed, 12 bits dropped.

    The correlator keeps every component within +-786,432, so bits 23 to 21 copy bit 20, the
    sum stays below 2^41 and the energy below 2^29.
    """
    for value in acc:
        if not -ACCUMULATOR_BOUND <= value < ACCUMULATOR_BOUND:
            raise ValueError("accumulator %d outside the correlator's bound" % value)
    return sum(v * v for v in acc) >> ENERGY_DROP


def dmrs_cinit(slot, symbol, scrambling):
    """c_init of the format 2 DMRS (TS 38.211 section 6.4.1.3.2)."""
    return ((1 << 17) * (14 * slot + symbol + 1) * (2 * scrambling + 1) + 2 * scrambling) % (1 << 31)


def dmrs_correlation(raw, tag, scrambling):
    """Coherent energy K and DMRS energy P of a PRB on REs 1, 4, 7, 10, from the full samples.

    The DMRS value of RE 3k + 1 is (1 - 2 c(8 prb + 2k)) + j (1 - 2 c(8 prb + 2k + 1)),
    unnormalized. Each antenna's sum of y conj(d) is squared and the four squares are added,
    then 6 bits are dropped (K). The sixteen squared samples are added and 3 bits dropped (P).
    A clean DMRS gives K = P.
    """
    bits = prbs.sequence(dmrs_cinit(tag.slot, tag.symbol, scrambling), 8, 8 * tag.prb)
    sums = [0, 0, 0, 0]
    power = 0
    for k in range(4):
        a = 1 - 2 * int(bits[2 * k])
        b = 1 - 2 * int(bits[2 * k + 1])
        beat = raw[3 * k + 1]
        power += sum(v * v for v in beat)
        for antenna in range(2):
            i = beat[2 * antenna]
            q = beat[2 * antenna + 1]
            sums[2 * antenna] += a * i + b * q
            sums[2 * antenna + 1] += a * q - b * i
    coherent = sum(v * v for v in sums) >> K_DROP
    return coherent, power >> P_DROP


def correlate_all(raw, lte=False):
    """The 360 results of a PRB as the correlator computes them: results[group][shift]."""
    return [[correlate_prb(raw, group, shift, lte) for shift in range(SHIFTS)] for group in range(GROUPS)]


# GROUP JUDGEMENT

def top_two(energies):
    """(E1, c1, E2, c2) in arrival order: a later shift replaces only a strictly smaller one."""
    d1, c1 = energies[0], 0
    d2, c2 = energies[1], 1
    if d2 > d1:
        d1, c1, d2, c2 = d2, 1, d1, 0
    for shift in range(2, SHIFTS):
        d = energies[shift]
        if d > d1:
            d1, c1, d2, c2 = d, shift, d1, c1
        elif d > d2:
            d2, c2 = d, shift
    return d1, c1, d2, c2


def judge(energies, single_share, pair_share, noise_threshold):
    """Admitted (shift, E) pairs of one group and its score.

    The group total T is the sum of the twelve energies, E1 and E2 the two largest. A share
    field a stands for the share 1 - 2^-a of T. The strongest shift is admitted alone when
    E1 + (T >> a) >= T (a = single_share). Both are admitted as a pair when
    E1 + E2 + (T >> b) >= T (b = pair_share) and E2 holds at least twice what is left
    (E2 >= 2 (T - E1 - E2)). Every admitted shift also needs E >= the noise
    threshold; a threshold of None (start symbol) waives that test. The score is the sum of
    the admitted energies.
    """
    total = sum(energies)
    d1, c1, d2, c2 = top_two(energies)
    single = d1 + (total >> single_share) >= total
    pair = d1 + d2 + (total >> pair_share) >= total and d2 >= 2 * (total - d1 - d2)
    admitted = []
    waived = noise_threshold is None
    if (single or pair) and (waived or d1 >= noise_threshold):
        admitted.append((c1, d1))
        if pair and (waived or d2 >= noise_threshold):
            admitted.append((c2, d2))
    return admitted, sum(d for _, d in admitted)


# DETECTOR

class Detector:
    """Detector unit model; see the module text for the calling convention."""

    def __init__(self, cfg, rows=4):
        self.settings = Settings.from_words(cfg)
        self.rows = rows
        self.floor = FLOOR_EMPTY
        self.floor_loaded = False
        self.synced = False                     # a PRB 0 has arrived since detection was turned on
        self.symbol_key = None
        self.detections = 0
        self.f2_jobs = 0
        self.f2_lost = 0
        self.dropped = 0
        self.next_id = 0
        self.run = None                         # open run: [tag, prbs]
        self.run_list = []                      # closed first-symbol runs: (first PRB, prbs)
        self.run_slot = None
        self.run_pointer = 0
        self.previous_key = None
        self.pending = None                     # noise sample of the last PUCCH-region PRB
        self.format2_prb = False                # the search found this PRB to hold format 2

    # STATUS

    def status(self):
        """Status words 0 to 2 of the detector."""
        floor = self.floor
        f2 = (self.f2_jobs & 0xFFFF) | (min(self.f2_lost, 255) << 16) | (min(self.dropped, 255) << 24)
        return [floor, self.detections & 0xFFFFFFFF, f2]

    # HELPERS

    def in_region(self, prb):
        s = self.settings
        return s.region_first <= prb <= s.region_last

    def floor_effective(self):
        return max(self.floor, self.settings.floor_minimum)

    def noise_threshold(self):
        """Noise test threshold of a PRB in energy units, or None (waived) in a start symbol.

        The floor is a group total; a noise hypothesis averages a twelfth of it. The factor is
        in 64ths of the floor.
        """
        if not self.floor_loaded:
            return None
        value = (self.settings.noise_factor * self.floor_effective()) >> 6
        return max(1, min(value, THRESHOLD_MAX))

    def dmrs_present(self, coherent, power):
        """DMRS tests of a PRB: coherence and power against the floor, never before it is loaded."""
        s = self.settings
        return (self.floor_loaded
                and coherent + (power >> s.coherence) >= power
                and 2 * power > s.dmrs_factor * self.floor_effective())

    def update_floor(self, sample):
        """A noise sample in energy units: the minimum in a start symbol, else a tracking step.

        A rising step is rounded up, so a sample above the floor always lifts it. A sample
        above twice the floor is not noise (a noise-only group total passes it in under 1% of
        PRBs), and its step is limited to F / 1024, rounded up.
        """
        if not self.floor_loaded:
            self.floor = min(self.floor, sample)
        elif sample < self.floor:
            self.floor += (sample - self.floor) >> FLOOR_FALL
        elif sample > 2 * self.floor:
            self.floor += (self.floor + (1 << FLOOR_LIMIT) - 1) >> FLOOR_LIMIT
        else:
            self.floor += (sample - self.floor + (1 << FLOOR_RISE) - 1) >> FLOOR_RISE

    def issue(self, tag, prbs_count, second):
        job = Job(Tag(tag.slot, tag.symbol, tag.prb), prbs_count, self.next_id, int(second))
        self.next_id = (self.next_id + 1) % 8
        self.f2_jobs += 1
        return job

    def close_run(self, jobs):
        if self.run is None:
            return
        tag, count = self.run
        jobs.append(self.issue(tag, count, False))
        if len(self.run_list) < RUN_LIST:
            self.run_list.append((tag.prb, count))
        else:
            self.f2_lost += 1
        self.run = None

    # FORMAT 2 SEARCH

    def f2_search(self, tag, raw):
        s = self.settings
        jobs = []
        if s.lte or s.f2_prbs == 0:
            return jobs

        # A new symbol closes the open run; the first format 2 symbol starts a new run list.
        key = (tag.slot, tag.symbol)
        new_symbol = key != self.previous_key
        self.previous_key = key
        if new_symbol:
            self.close_run(jobs)
            if tag.symbol == s.f2_start:
                self.run_list = []
                self.run_pointer = 0
                self.run_slot = tag.slot

        # Second symbol: the first symbol's runs again, each once its last PRB is in. A PRB
        # inside the next kept run is a format 2 PRB.
        second = s.f2_two and s.f2_start <= 12 and tag.symbol == s.f2_start + 1
        if second and tag.slot == self.run_slot and self.run_pointer < len(self.run_list):
            first, count = self.run_list[self.run_pointer]
            if first <= tag.prb <= first + count - 1:
                self.format2_prb = True
            if tag.prb >= first + count - 1:
                jobs.append(self.issue(Tag(tag.slot, tag.symbol, first), count, True))
                self.run_pointer += 1

        if tag.symbol != s.f2_start or not self.in_region(tag.prb):
            return jobs

        coherent, power = dmrs_correlation(raw, tag, s.f2_scrambling)
        present = self.dmrs_present(coherent, power)
        self.format2_prb = present

        if present:
            if self.run is not None and self.run[0].prb + self.run[1] == tag.prb:
                self.run[1] += 1
            else:
                self.close_run(jobs)
                self.run = [Tag(tag.slot, tag.symbol, tag.prb), 1]
            if self.run[1] == s.f2_prbs:
                self.close_run(jobs)
        else:
            self.close_run(jobs)

        last = s.region_last if s.carrier_prbs == 0 else min(s.region_last, s.carrier_prbs - 1)
        if tag.prb == last:
            self.close_run(jobs)
        return jobs

    # ONE PRB

    def prb(self, tag, results, raw, symbol_last=False):
        """Process one PRB; returns (events, jobs). See the module text."""
        s = self.settings
        events = []
        if not s.detect:
            return events, []

        # Results before the first PRB 0 after detection was turned on belong to an earlier
        # symbol and are ignored.
        if not self.synced:
            if tag.prb != 0:
                return events, []
            self.synced = True

        # The first PRB of each symbol loads the floor after a start symbol, or starts another.
        key = (tag.slot, tag.symbol)
        if key != self.symbol_key:
            self.symbol_key = key
            if not self.floor_loaded:
                if 0 < self.floor < FLOOR_EMPTY:
                    self.floor_loaded = True
                else:
                    self.floor = FLOOR_EMPTY

        self.format2_prb = False
        jobs = self.f2_search(tag, raw)

        if self.in_region(tag.prb):
            threshold = self.noise_threshold()
            loaded = self.floor_loaded
            if self.pending is not None:
                self.update_floor(self.pending)
                self.pending = None
            best_score = 0
            best = []
            best_group = 0
            best_total = 0
            group0_total = 0
            for group in range(GROUPS):
                energies = [energy(results[group][c]) for c in range(SHIFTS)]
                if group == 0:
                    group0_total = sum(energies)
                admitted, score = judge(energies, s.single_share, s.pair_share, threshold)
                if score > best_score:
                    best_score = score
                    best = admitted
                    best_group = group
                    best_total = sum(energies)
            if loaded:
                for c, e in best:
                    events.append(Event(EVENT_DETECTION, Tag(tag.slot, tag.symbol, tag.prb), best_group, c, e,
                                        *results[best_group][c]))
                self.detections += len(best)
            # A format 2 user fills its PRB without an admitted group, so a PRB that the
            # search found to hold format 2 gives no sample.
            if self.format2_prb:
                self.pending = None
            else:
                self.pending = best_total - best_score if best else group0_total

        if symbol_last:
            events.append(Event(EVENT_SYMBOL_END, Tag(tag.slot, tag.symbol, tag.prb)))
        return events, jobs
