"""Candidates and reports: bit-exact model of ``uci_reports``.

The unit takes the detector's events in order and the decoders' results, and produces the
reports of ``m_rpt`` (header and payload words) and the LTE format 2 capture beats. The
model is untimed. It follows the RTL action by action, so its reports and capture beats
equal the RTL's as long as no queue overflows, the candidate table never fills, the identity
search never finds its four items taken, and detection is not turned off and on again while
a symbol waits for its hop (the RTL then drops the waiting detections, the model refers them
at the next slot; see the specification section on candidates and reports).

Typical use::

    unit = ReportUnit(cfg_words)
    for event in detector_events:
        unit.event(event)
    unit.decode_result(result)
    unit.flush()                    # detection turned off: the open slot is closed
    unit.reports                    # list of (header, payload) ints, the order is free
    unit.captures                   # list of CaptureBeat, in the order the RTL sends them
"""

from dataclasses import dataclass, field
import math

from .common import saturate, shift_right, round_nearest
from .identity import HopIdentity, tie_mask

# PACKAGE CONSTANTS
EVENT_DETECTION = 0
EVENT_SYMBOL_END = 1

KIND_NR_F0 = 0
KIND_NR_F1 = 1
KIND_NR_F2 = 2
KIND_NR_F34 = 3
KIND_LTE_F1 = 4
KIND_LTE_F2 = 5

CFG_CTRL = 0
CFG_CARRIER = 1
CFG_CAND0 = 7

SYMBOLS = 14
LAST_SYMBOL = 13
TABLE_ENTRIES = 256
USER_SLOTS = 8
F0_PAYLOAD_BITS = 38
COUNTER_LIMIT = 0xFFFF                           # drop and miss counters stop here
WEIGHT_FRACTION = 4                              # profile weight steps of 1/16 octave
BIN_LIMIT = 4095                                 # profile bins saturate here
REFERENCE_ENTRIES = 16                           # reference detections kept for the vote
VOTE_LIMIT = 0x3FFF                              # vote scores saturate here

# DETECTION CLASSES
CLASS_F0 = 0
CLASS_F1 = 1
CLASS_F2 = 2

# Default values of the three configuration words of the unit.
CFG_DEFAULTS = (0x0000_7C80, 0x0000_046A, 0x0000_0002)


# CONFIGURATION

@dataclass
class Config:
    """Fields of CFG_CTRL, CFG_CARRIER and the unit's words 7 to 9."""
    detect: bool
    lte: bool
    prbs: int
    f1_start: int
    f1_length: int
    f0_start: int
    f0_length: int
    f0_on: bool
    f1_on: bool
    two_bits: bool
    corr_shift: int
    capture_shift: int
    share: int
    f2_width: int

    @classmethod
    def from_words(cls, words):
        ctrl = words[CFG_CTRL]
        word7 = words[CFG_CAND0]
        word8 = words[CFG_CAND0 + 1]
        word9 = words[CFG_CAND0 + 2]
        code = (word7 >> 4) & 0xF
        return cls(
            detect=bool(ctrl & 1),
            lte=bool(ctrl & 2),
            prbs=words[CFG_CARRIER] & 0x1FF,
            f1_start=word7 & 0xF,
            f1_length=4 + min(code, 10),
            f0_start=(word7 >> 8) & 0xF,
            f0_length=2 if (word7 >> 12) & 1 else 1,
            f0_on=bool((word7 >> 13) & 1),
            f1_on=bool((word7 >> 14) & 1),
            two_bits=bool((word7 >> 15) & 1),
            corr_shift=word8 & 0xF,
            capture_shift=(word8 >> 4) & 0xF,
            share=(word8 >> 8) & 0xF,
            f2_width=word9 & 0x3F,
        )

    def in_f1_window(self, symbol):
        return self.f1_on and self.f1_start <= symbol < self.f1_start + self.f1_length

    def in_f0_window(self, symbol):
        return (self.f0_on and not self.in_f1_window(symbol)
                and self.f0_start <= symbol < self.f0_start + self.f0_length)

    def is_f2_prb(self, prb):
        return prb < self.f2_width or prb >= self.prbs - self.f2_width

    def estimate_mode(self, symbol):
        """(domain, reflect) of the hop estimate that a symbol needs, or None."""
        if self.lte:
            if 1 <= symbol <= 6:
                return (0, False)
            if 7 <= symbol <= LAST_SYMBOL:
                return (1, True)
            return None
        if self.in_f1_window(symbol) and symbol != self.f1_start:
            return (0, False)
        if self.in_f0_window(symbol) and symbol != self.f0_start:
            return (1, False)
        return None

    def reference_domains(self, symbol):
        """Domains whose reference profile a symbol fills."""
        if self.lte:
            return (0, 1) if symbol == 0 else ()
        if self.in_f1_window(symbol) and symbol == self.f1_start:
            return (0,)
        if self.in_f0_window(symbol) and symbol == self.f0_start:
            return (1,)
        return ()


# ARITHMETIC HELPERS

def energy16(energy):
    """16-bit floating form of a 32-bit energy: [15:11] exponent, [10:0] mantissa, truncated."""
    energy &= 0xFFFF_FFFF
    if energy < 2048:
        return energy
    exponent = energy.bit_length() - 11
    return (exponent << 11) | (energy >> exponent)


def profile_weight(e16):
    """Profile weight of a detection: log2 of its energy in sixteenths of an octave above 1024, plus 1.

    The weight is the exponent of e16 followed by the four mantissa bits below its leading
    one, plus 1, so it is 1 for energies below 1088 and at most 352.
    """
    if e16 < 1024:
        return 1
    fraction = (e16 >> (10 - WEIGHT_FRACTION)) & ((1 << WEIGHT_FRACTION) - 1)
    return ((e16 >> 11) << WEIGHT_FRACTION | fraction) + 1


def scale(value, shift, bits):
    """Arithmetic shift right, then saturate."""
    return saturate(shift_right(value, shift), bits)


def cover_angle(lte, dmrs, length, index, position):
    """Phase of the cover weight w_i(m) in units of 2 pi / N, and N."""
    if lte:
        if dmrs:
            return (index * position) % 3, 3
        walsh = (0, 1, 3)[index]
        return WALSH4[walsh][position], 4
    size = (length + 1) // 2 if dmrs else length // 2
    if size == 4:
        return WALSH4[index][position], 4
    return (index * position) % size, size


WALSH4 = ((0, 0, 0, 0), (0, 2, 0, 2), (0, 0, 2, 2), (0, 2, 2, 0))


def cover_weight(angle, size):
    """(C, S) = 64 (cos, sin) of 2 pi angle / size, rounded to nearest."""
    theta = 2.0 * math.pi * angle / size
    return int(round_nearest(64.0 * math.cos(theta))), int(round_nearest(64.0 * math.sin(theta)))


def despread(x_i, x_q, weight):
    """x times conj(w): ((xI C + xQ S) >> 6, (xQ C - xI S) >> 6)."""
    c, s = weight
    return shift_right(x_i * c + x_q * s, 6), shift_right(x_q * c - x_i * s, 6)


def table_index(kind, prb, group, shift, cover):
    """Hash of the candidate key: PRB, reversed {kind, shift, cover} and group, XOR-folded."""
    code = (kind << 7) | (shift << 3) | cover
    reversed_code = int(format(code, "08b")[::-1], 2)
    return (prb & 0xFF) ^ reversed_code ^ (group << 2) ^ (prb >> 8)


# HOP ESTIMATOR

def estimate_scores(reference, current, reflect):
    """Circular correlation of two 12-bin profiles by sums of bin minima.

    Rotation: score(k) = sum_c min(reference[c], current[(c + k) mod 12]).
    Reflection: score(k) = sum_c min(reference[c], current[(k - c) mod 12]).
    """
    scores = []
    for k in range(12):
        score = 0
        for c in range(12):
            other = (k - c) % 12 if reflect else (c + k) % 12
            score += min(reference[c], current[other])
        scores.append(score)
    return scores


def estimate(reference, current, reflect):
    """The first k with the largest score."""
    scores = estimate_scores(reference, current, reflect)
    return scores.index(max(scores))


def amplitude_level(i, q):
    """log2 of one antenna's amplitude in 1/32 octave, 0 to 255, from its 8-bit parts.

    The amplitude is max(M, M - M/8 + m/2) of the larger and smaller part magnitudes M and m,
    within -3% and +0.6% of the true one, and the level takes the five bits below its leading
    one as the fraction.
    """
    a, b = abs(i), abs(q)
    major, minor = max(a, b), min(a, b)
    amplitude = max(major, major - (major >> 3) + (minor >> 1))
    if amplitude == 0:
        return 0
    top = amplitude.bit_length() - 1
    return (top << 5) | (((amplitude << 5) >> top) & 31)


PHASE_STEPS = 32                                 # inter-antenna phase in 1/32 turn
PHASE_WEIGHT = 4                                 # vote per step of phase agreement
TAN_STEPS = (25, 53, 86)                         # 128 tan(11.25, 22.5, 33.75 degrees)


def phase_step(i, q):
    """Phase of i + jq in 1/32 turn, 0 to 31, from the signs and exact comparisons."""
    if i > 0 and q >= 0:
        quadrant = 0
    elif i <= 0 and q > 0:
        quadrant = 1
    elif i < 0 and q <= 0:
        quadrant = 2
    elif i >= 0 and q < 0:
        quadrant = 3
    else:
        quadrant = 0
    u, v = (abs(i), abs(q)) if quadrant in (0, 2) else (abs(q), abs(i))
    upper = v > u
    if upper:
        u, v = v, u
    step = sum(1 for t in TAN_STEPS if (v << 7) >= u * t)
    return 8 * quadrant + (7 - step if upper else step)


def signature(parts):
    """(ant0 level, ant1 level, inter-antenna phase) of a detection's four 8-bit parts."""
    a0i, a0q, a1i, a1q = parts
    theta = (phase_step(a0i, a0q) - phase_step(a1i, a1q)) % PHASE_STEPS
    return amplitude_level(a0i, a0q), amplitude_level(a1i, a1q), theta


def vote_weight(reference, detection):
    """Vote of a detection for the hop that refers it to a reference detection."""
    distance = (reference[2] - detection[2]) % PHASE_STEPS
    distance = min(distance, PHASE_STEPS - distance)
    return (min(reference[0], detection[0]) + min(reference[1], detection[1])
            + PHASE_WEIGHT * (PHASE_STEPS // 2 - distance))


# RECORDS

@dataclass
class Event:
    """One detector event (det_event_t)."""
    kind: int
    slot: int
    symbol: int
    prb: int = 0
    group: int = 0
    shift: int = 0
    energy: int = 0
    ant0_i: int = 0
    ant0_q: int = 0
    ant1_i: int = 0
    ant1_q: int = 0


@dataclass
class Entry:
    """A queued event after intake."""
    kind: int
    slot: int
    symbol: int
    cls: int = 0
    prb: int = 0
    group: int = 0
    shift: int = 0
    x: tuple = (0, 0, 0, 0)                      # sat8(c >>> corr_shift)
    e16: int = 0
    c16: tuple = (0, 0, 0, 0)                    # sat12(c >>> capture_shift), 3 low bits cleared
    signature: tuple = (0, 0, 0)                 # ant0 level, ant1 level, inter-antenna phase


@dataclass
class Candidate:
    """One table entry (the 128-bit record of the RTL, field by field)."""
    kind: int                                    # 0 format 0, 1 format 1
    prb: int
    group: int
    shift: int
    cover: int
    r: int = 0
    dmrs: list = field(default_factory=lambda: [0, 0, 0, 0])
    data: list = field(default_factory=lambda: [0, 0, 0, 0])
    count: int = 0
    e16: list = field(default_factory=lambda: [0, 0])
    second_shift: int = 0
    present: int = 0


@dataclass
class User:
    """An LTE format 2 user slot: first-slot PRB, symbol 0 shift and the first symbol not yet sent."""
    prb: int
    shift: int
    next: int = 0


@dataclass
class CaptureBeat:
    """One lte_f2_capture_t beat."""
    complete: int = 0
    key: int = 0
    user: int = 0
    symbol: int = 0
    slot_half: int = 0
    dmrs: int = 0
    ant0_i: int = 0
    ant0_q: int = 0
    ant1_i: int = 0
    ant1_q: int = 0

    def word(self):
        """Packed value, field order of lte_f2_capture_t (ant0_i in the low bits)."""
        value = self.complete
        value = (value << 32) | self.key
        value = (value << 3) | self.user
        value = (value << 4) | self.symbol
        value = (value << 1) | self.slot_half
        value = (value << 1) | self.dmrs
        for part in (self.ant1_q, self.ant1_i, self.ant0_q, self.ant0_i):
            value = (value << 16) | (part & 0xFFFF)
        return value


def zero_beat(user, symbol):
    """Capture beat of a symbol in which the user was not detected."""
    return CaptureBeat(user=user, symbol=symbol, slot_half=int(symbol >= 7), dmrs=int(symbol in (1, 5, 8, 12)))


# PACKING

def report_key(kind, slot, symbol, prb, prbs, symbols_minus_one):
    """report_key_t as a 32-bit value."""
    value = kind & 0xF
    value = (value << 7) | (slot & 0x7F)
    value = (value << 4) | (symbol & 0xF)
    value = (value << 9) | (prb & 0x1FF)
    value = (value << 5) | (prbs & 0x1F)
    value = (value << 3) | (symbols_minus_one & 0x7)
    return value


def unpack_key(value):
    return dict(kind=(value >> 28) & 0xF, slot=(value >> 21) & 0x7F, symbol=(value >> 17) & 0xF,
                prb=(value >> 8) & 0x1FF, prbs=(value >> 3) & 0x1F, symbols=value & 0x7)


def header(kind, slot, symbol, prb, group, shift, cover, symbols, prbs, a, valid, metric):
    """Report header word."""
    return ((kind & 0xF) | (slot & 0x7F) << 4 | (symbol & 0xF) << 11 | (prb & 0x1FF) << 15
            | (group & 0x1F) << 24 | (shift & 0xF) << 29 | (cover & 0x7) << 33
            | (symbols & 0xF) << 36 | (prbs & 0x1F) << 40 | (a & 0x7F) << 45
            | (valid & 1) << 52 | (metric & 0x7FF) << 53)


def unpack_header(word):
    """Header fields as a dict."""
    return dict(kind=word & 0xF, slot=(word >> 4) & 0x7F, symbol=(word >> 11) & 0xF,
                prb=(word >> 15) & 0x1FF, group=(word >> 24) & 0x1F, shift=(word >> 29) & 0xF,
                cover=(word >> 33) & 0x7, symbols=(word >> 36) & 0xF, prbs=(word >> 40) & 0x1F,
                a=(word >> 45) & 0x7F, valid=(word >> 52) & 1, metric=(word >> 53) & 0x7FF)


def payload_mask(a):
    return (1 << 64) - 1 if a >= 64 else (1 << a) - 1


@dataclass
class DecodeResult:
    """decode_result_t from the RM or polar decoder."""
    key: int
    a: int
    crc_ok: int
    metric: int
    payload: int


def decoder_report(result):
    """(header, payload) of a decoder result."""
    key = unpack_key(result.key)
    metric = min(result.metric, 2047)
    word = header(key["kind"], key["slot"], key["symbol"], key["prb"], 0, 0, 0, key["symbols"] + 1,
                  key["prbs"], result.a, result.crc_ok, metric)
    return word, result.payload & payload_mask(result.a)


# THE UNIT

class ReportUnit:
    """Candidate table, hop estimate, decisions, LTE format 2 capture and report assembly.

    ``event(e)`` takes one det_event_t (an Event, or a dict of its fields). ``decode_result(r)``
    takes one decode_result_t. ``flush()`` closes an open slot as the RTL does when detection
    is off and its queue is empty. Results accumulate in ``reports`` (header, payload),
    ``captures`` (CaptureBeat) and ``status`` (the four status words: reports sent, 32 bits
    wrapping; table drops, queue drops and missed captures, stopping at COUNTER_LIMIT). The
    model has no queue, so its queue drop count stays 0.
    """

    def __init__(self, cfg_words):
        words = list(cfg_words)
        self.cfg = Config.from_words(words)
        self.reports = []
        self.captures = []
        self.status = [0, 0, 0, 0]

        # tail side
        self.tail_slot = None
        self.current = [0] * 12
        self.reference = [[0] * 12, [0] * 12]
        self.listed = []                         # (domains, prb, group, shift, signature)
        self.votes = [0] * 12
        self.voted = False
        self.hop = [0] * SYMBOLS
        self.hop_valid = [False] * SYMBOLS
        self.queue = []
        self.identity = HopIdentity(self.cfg.lte, self.cfg.f1_start, self.cfg.f0_start)

        # head side
        self.slot_open = False
        self.fill_slot = 0
        self.tables = [[None] * TABLE_ENTRIES, [None] * TABLE_ENTRIES]
        self.users = [None] * USER_SLOTS

    # INTAKE

    def event(self, event):
        if isinstance(event, dict):
            event = Event(**event)
        cfg = self.cfg
        if self.tail_slot is None or event.slot != self.tail_slot:
            # The old slot's waiting symbols take their first best hops and leave before any
            # estimate of the new slot is stored.
            self._decide(self.identity.new_slot(event.slot))
            self._drain()
            self.current = [0] * 12
            self.reference = [[0] * 12, [0] * 12]
            self.listed = []
            self.votes = [0] * 12
            self.voted = False
        self.tail_slot = event.slot

        if event.kind == EVENT_SYMBOL_END:
            self._symbol_end(event.symbol)
            if event.symbol == LAST_SYMBOL:
                self._decide(self.identity.finalize())
            self.queue.append(Entry(EVENT_SYMBOL_END, event.slot, event.symbol))
        elif event.kind == EVENT_DETECTION:
            entry = self._classify(event)
            if entry is not None:
                self._profile(entry)
                self.queue.append(entry)
        self._drain()

    def _classify(self, event):
        cfg = self.cfg
        symbol = event.symbol
        if symbol > LAST_SYMBOL:
            return None
        if cfg.lte:
            if cfg.is_f2_prb(event.prb):
                cls = CLASS_F2
            elif symbol <= 6 and cfg.f1_on:
                cls = CLASS_F1
            else:
                return None
        elif cfg.in_f1_window(symbol):
            cls = CLASS_F1
        elif cfg.in_f0_window(symbol):
            cls = CLASS_F0
        else:
            return None
        corr = (event.ant0_i, event.ant0_q, event.ant1_i, event.ant1_q)
        x = tuple(scale(c, cfg.corr_shift, 8) for c in corr)
        c16 = tuple(scale(c, cfg.capture_shift, 12) & ~7 for c in corr)
        # the signature takes the values that the class keeps, 8 bits of a capture value
        parts = tuple(c >> 4 for c in c16) if cls == CLASS_F2 else x
        return Entry(
            kind=EVENT_DETECTION, slot=event.slot, symbol=symbol, cls=cls, prb=event.prb,
            group=event.group, shift=event.shift, x=x, e16=energy16(event.energy), c16=c16,
            signature=signature(parts),
        )

    def _profile(self, entry):
        """Add a detection's weight to the profiles, bins saturating at BIN_LIMIT."""
        cfg = self.cfg
        weight = profile_weight(entry.e16)
        domains = []
        if cfg.lte:
            if entry.symbol <= 6:
                domains.append(0)
            if entry.cls == CLASS_F2 and (entry.symbol == 0 or entry.symbol >= 7):
                domains.append(1)
        else:
            domains.append(0 if entry.cls == CLASS_F1 else 1)
        references = cfg.reference_domains(entry.symbol)
        for domain in domains:
            bins = self.reference[domain] if domain in references else self.current
            bins[entry.shift] = min(BIN_LIMIT, bins[entry.shift] + weight)
        self._vote(entry, [d for d in domains if d in references], [d for d in domains if d not in references])

    def _vote(self, entry, listed, voting):
        """List a reference detection, or let another detection vote for the hops that refer it to
        the listed detections of its PRB and group (LTE second slot: of its mirrored PRB)."""
        cfg = self.cfg
        if listed:
            # With both domains on, each keeps half of the list, so that a reference symbol
            # of one domain that comes first cannot fill it.
            shared = cfg.f2_width != 0 if cfg.lte else (cfg.f0_on and cfg.f1_on)
            limit = REFERENCE_ENTRIES // 2 if shared else REFERENCE_ENTRIES
            kept = [d for d in listed if sum(d in domains for domains, *_ in self.listed) < limit]
            if kept:
                self.listed.append((tuple(kept), entry.prb, entry.group, entry.shift, entry.signature))
            return
        if not voting:
            return
        domain = voting[0]
        mirrored = cfg.lte and domain == 1
        matched = []
        for domains, prb, group, shift, sig in self.listed:
            if domain not in domains:
                continue
            if mirrored:
                if prb != (cfg.prbs - 1 - entry.prb) & 0x1FF:
                    continue
                k = (entry.shift + shift) % 12
            else:
                if prb != entry.prb or group != entry.group:
                    continue
                k = (entry.shift - shift) % 12
            matched.append((k, vote_weight(sig, entry.signature)))
        # The detector reports at most two detections of a PRB, so the first and the last
        # matching listed detections are all that can match. Were both hops the same, the
        # first vote would count alone.
        votes = matched[:1] + [vote for vote in matched[1:][-1:] if vote[0] != matched[0][0]]
        for k, weight in votes:
            self.votes[k] = min(VOTE_LIMIT, self.votes[k] + weight)
        if matched:
            self.voted = True

    def _symbol_end(self, symbol):
        if symbol > LAST_SYMBOL:
            return
        mode = self.cfg.estimate_mode(symbol)
        if mode is None:
            return
        domain, reflect = mode
        if self.voted:
            scores = list(self.votes)
        else:
            scores = estimate_scores(self.reference[domain], self.current, reflect)
        # A symbol whose best hops tie within 1/16 waits for the hopping identity.
        mask, first = tie_mask(scores)
        self.hop[symbol] = first
        self.hop_valid[symbol] = mask == 1 << first
        self._decide(self.identity.add(symbol, domain, reflect, mask, first, self.voted))
        self.current = [0] * 12
        self.votes = [0] * 12
        self.voted = False

    def _decide(self, decided):
        for symbol, hop in decided:
            self.hop[symbol] = hop
            self.hop_valid[symbol] = True

    # HEAD

    def _drain(self):
        while self.queue:
            entry = self.queue[0]
            if entry.kind == EVENT_DETECTION:
                mode = self.cfg.estimate_mode(entry.symbol)
                if mode is not None and not self.hop_valid[entry.symbol]:
                    return
            self.queue.pop(0)
            self._head(entry)

    def _head(self, entry):
        if self.slot_open and entry.slot != self.fill_slot:
            self._close()
        if not self.slot_open:
            self.slot_open = True
            self.fill_slot = entry.slot
        if entry.kind == EVENT_SYMBOL_END:
            if entry.symbol <= LAST_SYMBOL:
                self.hop_valid[entry.symbol] = False
            if entry.symbol == LAST_SYMBOL:
                self._close()
            return
        mode = self.cfg.estimate_mode(entry.symbol)
        hop = self.hop[entry.symbol] if mode is not None else 0
        if entry.cls == CLASS_F2:
            self._capture(entry, hop)
        elif entry.cls == CLASS_F1:
            self._format1(entry, (entry.shift - hop) % 12)
        else:
            self._format0(entry, (entry.shift - hop) % 12)

    def flush(self):
        """Detection is off and the queue is empty: close the open slot."""
        self._drain()
        if self.slot_open:
            self._close()

    # TABLE

    def _find(self, kind, prb, group, shift, cover):
        """Index of the key, inserting it if absent; None when the table is full."""
        table = self.tables[self.fill_slot & 1]
        lte = self.cfg.lte
        hash_group = 0 if lte else group
        index = table_index(kind, prb, hash_group, shift, cover)
        for _ in range(TABLE_ENTRIES):
            candidate = table[index]
            if candidate is None:
                table[index] = Candidate(kind, prb, group, shift, cover)
                return index
            if (candidate.kind == kind and candidate.prb == prb and candidate.shift == shift
                    and candidate.cover == cover and (lte or candidate.group == group)):
                return index
            index = (index + 1) % TABLE_ENTRIES
        self.status[1] = min(self.status[1] + 1, COUNTER_LIMIT)
        return None

    def _format1(self, entry, shift):
        cfg = self.cfg
        lte = cfg.lte
        if lte:
            dmrs = 2 <= entry.symbol <= 4
            position = entry.symbol - 2 if dmrs else (entry.symbol if entry.symbol < 2 else entry.symbol - 3)
            covers = 3
        else:
            offset = entry.symbol - cfg.f1_start
            dmrs = offset % 2 == 0
            position = offset // 2
            covers = cfg.f1_length // 2
        x = entry.x
        increment = sum(abs(v) for v in x)
        table = self.tables[self.fill_slot & 1]
        for cover in range(covers):
            angle, size = cover_angle(lte, dmrs, cfg.f1_length, cover, position)
            weight = cover_weight(angle, size)
            v = despread(x[0], x[1], weight) + despread(x[2], x[3], weight)
            index = self._find(1, entry.prb, entry.group, shift, cover)
            if index is None:
                continue
            candidate = table[index]
            sums = candidate.dmrs if dmrs else candidate.data
            for k in range(4):
                sums[k] = saturate(sums[k] + v[k], 11)
            candidate.r = min(candidate.r + increment, 8191)
            candidate.count = min(candidate.count + 1, 15)

    def _format0(self, entry, shift):
        index = self._find(0, entry.prb, entry.group, shift, 0)
        if index is None:
            return
        candidate = self.tables[self.fill_slot & 1][index]
        position = entry.symbol - self.cfg.f0_start
        candidate.present |= 1 << position
        candidate.e16[position] = entry.e16
        if position == 1:
            candidate.second_shift = entry.shift
        candidate.count = min(candidate.count + 1, 15)

    # LTE FORMAT 2 CAPTURE

    def _capture(self, entry, hop):
        """Send a detection's beat, after zero beats for the symbols its user skipped."""
        cfg = self.cfg
        if entry.symbol <= 6:
            prb = entry.prb
            shift = (entry.shift - hop) % 12
        else:
            prb = (cfg.prbs - 1 - entry.prb) & 0x1FF
            shift = (hop - entry.shift) % 12
        user = None
        for index, candidate in enumerate(self.users):
            if candidate is not None and candidate.prb == prb and candidate.shift == shift:
                user = index
                break
        if user is None and entry.symbol <= 6:
            for index, candidate in enumerate(self.users):
                if candidate is None:
                    self.users[index] = User(prb, shift)
                    user = index
                    break
        if user is None or self.users[user].next > entry.symbol:
            self.status[3] = min(self.status[3] + 1, COUNTER_LIMIT)
            return
        for symbol in range(self.users[user].next, entry.symbol):
            self.captures.append(zero_beat(user, symbol))
        self.users[user].next = entry.symbol + 1
        c = entry.c16
        self.captures.append(CaptureBeat(
            user=user, symbol=entry.symbol, slot_half=int(entry.symbol >= 7),
            dmrs=int(entry.symbol in (1, 5, 8, 12)),
            ant0_i=c[0], ant0_q=c[1], ant1_i=c[2], ant1_q=c[3]))

    # SLOT CLOSE AND SCAN

    def _close(self):
        slot = self.fill_slot
        for index, user in enumerate(self.users):
            if user is None:
                continue
            for symbol in range(user.next, SYMBOLS):
                self.captures.append(zero_beat(index, symbol))
            key = report_key(KIND_LTE_F2, slot, 0, user.prb, 1, 7)
            self.captures.append(CaptureBeat(complete=1, key=key, user=index))
            self.users[index] = None
        table = self.tables[slot & 1]
        for index in range(TABLE_ENTRIES):
            candidate = table[index]
            if candidate is not None:
                report = self._report(candidate, slot)
                if report is not None:
                    self.reports.append(report)
                    self.status[0] = (self.status[0] + 1) & 0xFFFF_FFFF
            table[index] = None
        self.slot_open = False

    def _report(self, candidate, slot):
        cfg = self.cfg
        if candidate.kind == 0:
            present = candidate.present
            full = 3 if cfg.f0_length == 2 else 1
            metric = max(candidate.e16) >> 5
            payload = (candidate.e16[0] | candidate.e16[1] << 16 | candidate.second_shift << 32
                       | present << 36)
            word = header(KIND_NR_F0, slot, cfg.f0_start, candidate.prb, candidate.group,
                          candidate.shift, 0, bin(present).count("1"), 1, F0_PAYLOAD_BITS,
                          int(present == full), metric)
            return word, payload
        sums = candidate.dmrs + candidate.data
        total = sum(abs(v) for v in sums)
        length = 7 if cfg.lte else cfg.f1_length
        if 16 * total < cfg.share * candidate.r or 2 * candidate.count < length:
            return None
        re = 0
        im = 0
        for antenna in range(2):
            d_i, d_q = candidate.dmrs[2 * antenna], candidate.dmrs[2 * antenna + 1]
            s_i, s_q = candidate.data[2 * antenna], candidate.data[2 * antenna + 1]
            re += s_i * d_i + s_q * d_q
            im += s_q * d_i - s_i * d_q
        bits = self.decide(re, im)
        a = 2 if cfg.two_bits else 1
        kind = KIND_LTE_F1 if cfg.lte else KIND_NR_F1
        start = 0 if cfg.lte else cfg.f1_start
        metric = min(total >> 2, 2047)
        word = header(kind, slot, start, candidate.prb, candidate.group, candidate.shift,
                      candidate.cover, candidate.count, 1, a, 1, metric)
        return word, bits & payload_mask(a)

    def decide(self, re, im):
        """HARQ-ACK bits from z = sum over antennas of data times conj(DMRS)."""
        cfg = self.cfg
        if cfg.lte:
            if not cfg.two_bits:
                if abs(re) >= abs(im):
                    return int(re < 0)
                return int(im < 0)
            return int(re - im < 0) | int(re + im < 0) << 1
        if not cfg.two_bits:
            return int(re + im < 0)
        return int(re < 0) | int(im < 0) << 1

    # DECODER RESULTS

    def decode_result(self, result):
        if isinstance(result, dict):
            result = DecodeResult(**result)
        self.reports.append(decoder_report(result))
        self.status[0] = (self.status[0] + 1) & 0xFFFF_FFFF
