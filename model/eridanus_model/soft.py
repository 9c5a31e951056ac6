"""Soft path: format 2 demapper, LTE format 2 LLRs, rate recovery and the decode jobs.

The functions give the exact integers of the hardware. `SoftPath` chains them the way the
unit does: it takes demap jobs with their replayed REs, LTE format 2 captures and LLR
codewords, and returns one `Codeword` per codeword that reaches a decoder, with the
mother-code LLRs of its soft-bit slot, its decode job and, for the RM codes, the result of
the RM decoder. Slot numbers and the order of jobs depend on timing and are not modelled.

API
---
* ``Config.from_words(words)``: the fields the unit reads from the 16 configuration words.
* ``Header``: the LLR input header; ``word()``, ``from_word()``, ``valid()``, ``key()``.
* ``polar_code(a, e)``: K, log2 N, bit selection mode and T; ``code_of``, ``code_valid``.
* ``polar_positions(e, code)``, ``initial_slot(e, code)``, ``recover(llrs, a, e, lte)``:
  rate recovery; ``slot_words(mother)`` packs the result as the slot holds it.
* ``nr_demap(config, slot, symbol, first_prb, prb_samples, first_llr)`` and
  ``lte_llrs(config, subframe, captured)``: the LLRs of a replayed symbol or an LTE user.
* ``finish(key, a, e, llrs, lte)``: a ``Codeword`` with its slot contents, job fields and,
  for RM, the decoded payload and metric (``rm.decode``).
* ``SoftPath``: events in hardware order (``demap_job``, ``replay``, ``symbol_seen``,
  ``capture``, ``capture_complete``, ``llr_stream``); results in ``codewords`` and drop
  counts in ``counts``.
* ``llr_timeout(units)``: the LLR input time-out in clk cycles.

Conventions
-----------
* Samples are (ant0_i, ant0_q, ant1_i, ant1_q), signed 16-bit, as on the RE stream. The DMRS
  estimate uses whole samples; a data sample enters the combining as its 12 upper bits, and
  the LLR shift is applied less 4.
* Demapped LLRs are limited to -127 .. 127, so descrambling commutes with rounding; the
  sum of LLRs at a mother-code position saturates to -128 .. 127.
* LLRs are signed 8-bit, positive for bit 0.
* A soft-bit word holds 8 LLRs, LLR 8w + j in bits [8j + 7 : 8j] of word w.
"""

from dataclasses import dataclass, field

from . import prbs, rm
from .common import round_shift, saturate, to_unsigned

LLR_MAX = 127
ESTIMATE_MAX = 127
DATA_DROPPED = 4                                 # low bits of a data sample left out of combining
RM_POSITIONS = 32
MAX_PAYLOAD = 64
SYMBOLS_PER_SLOT = 14
DMRS_RES = (1, 4, 7, 10)
DATA_RES = (0, 2, 3, 5, 6, 8, 9, 11)
LTE_DMRS = (1, 5, 8, 12)
LTE_DATA = (0, 2, 3, 4, 6, 7, 9, 10, 11, 13)
LTE_E = 20

CODE_RM = 0
CODE_RM_LTE = 1
CODE_POLAR = 2

REPETITION = 0
PUNCTURING = 1
SHORTENING = 2

# The LLR input time-out counts in units of 8,192 cycles, and a field of 0 gives 256 units.
TIMEOUT_UNIT = 8192
TIMEOUT_UNITS_DEFAULT = 256

KIND_NR_F2 = 2
KIND_NR_F34 = 3
KIND_LTE_F2 = 5

# TS 38.212 table 5.4.1.1-1
SUBBLOCK = (0, 1, 2, 4, 3, 5, 6, 7, 8, 16, 9, 17, 10, 18, 11, 19,
            12, 20, 13, 21, 14, 22, 15, 23, 24, 25, 26, 28, 27, 29, 30, 31)
SUBBLOCK_INVERSE = tuple(SUBBLOCK.index(block) for block in range(32))


# CONFIGURATION

@dataclass
class Config:
    """The configuration fields that the soft path reads, with their reset defaults."""
    lte: bool = False                            # CFG_CTRL[1]
    start_symbol: int = 0                        # word 5 [3:0]
    two_symbols: bool = False                    # word 5 [4]
    resource_prbs: int = 0                       # word 5 [12:8]
    dmrs_id: int = 0                             # word 5 [31:16]
    data_id: int = 0                             # word 10 [15:0]
    rnti: int = 0                                # word 10 [31:16]
    payload_bits: int = 11                       # word 11 [6:0]
    estimate_shift: int = 8                      # word 11 [11:8]
    llr_shift: int = 14                          # word 11 [15:12]
    llr_reserved_slots: int = 0                  # word 13 [1:0]
    llr_timeout: int = 0                         # word 13 [15:8]

    @classmethod
    def from_words(cls, words):
        """Read the fields from the 16 configuration words."""
        return cls(
            lte=bool((words[0] >> 1) & 1),
            start_symbol=words[5] & 0xF,
            two_symbols=bool((words[5] >> 4) & 1),
            resource_prbs=(words[5] >> 8) & 0x1F,
            dmrs_id=(words[5] >> 16) & 0xFFFF,
            data_id=words[10] & 0xFFFF,
            rnti=(words[10] >> 16) & 0xFFFF,
            payload_bits=words[11] & 0x7F,
            estimate_shift=(words[11] >> 8) & 0xF,
            llr_shift=(words[11] >> 12) & 0xF,
            llr_reserved_slots=words[13] & 0x3,
            llr_timeout=(words[13] >> 8) & 0xFF,
        )

    def words(self):
        """Words 10, 11 and 13 as the soft path reads them (other fields of those words 0)."""
        return {
            10: (self.data_id & 0xFFFF) | ((self.rnti & 0xFFFF) << 16),
            11: (self.payload_bits & 0x7F) | ((self.estimate_shift & 0xF) << 8)
                | ((self.llr_shift & 0xF) << 12),
            13: (self.llr_reserved_slots & 0x3) | ((self.llr_timeout & 0xFF) << 8),
        }


# REPORT KEY

@dataclass(frozen=True)
class Key:
    kind: int
    slot: int
    symbol: int
    prb: int
    prbs: int
    symbols: int                                 # symbol count - 1, saturating at 7

    def word(self):
        """report_key_t as an integer (symbols in the low bits, kind in the high bits)."""
        value = self.kind
        for item, width in ((self.slot, 7), (self.symbol, 4), (self.prb, 9), (self.prbs, 5),
                            (self.symbols, 3)):
            value = (value << width) | (item & ((1 << width) - 1))
        return value

    @classmethod
    def from_word(cls, value):
        fields = []
        for width in (3, 5, 9, 4, 7, 4):
            fields.append(value & ((1 << width) - 1))
            value >>= width
        symbols, prbs_, prb, symbol, slot, kind = fields
        return cls(kind, slot, symbol, prb, prbs_, symbols)


# LLR INPUT HEADER

@dataclass
class Header:
    format: int
    a: int
    e: int
    slot: int
    symbol: int
    prb: int
    prbs: int
    symbols: int
    reserved: int = 0

    def word(self):
        return (self.format & 0xF) | ((self.a & 0x7F) << 4) | ((self.e & 0x1FFF) << 11) \
            | ((self.slot & 0x7F) << 24) | ((self.symbol & 0xF) << 31) | ((self.prb & 0x1FF) << 35) \
            | ((self.prbs & 0x1F) << 44) | ((self.symbols & 0xF) << 49) | ((self.reserved & 0x7FF) << 53)

    @classmethod
    def from_word(cls, word):
        return cls(word & 0xF, (word >> 4) & 0x7F, (word >> 11) & 0x1FFF, (word >> 24) & 0x7F,
                   (word >> 31) & 0xF, (word >> 35) & 0x1FF, (word >> 44) & 0x1F,
                   (word >> 49) & 0xF, (word >> 53) & 0x7FF)

    def valid(self):
        """False for a malformed header, which drops the codeword."""
        if self.format not in (3, 4) or self.reserved != 0:
            return False
        if not 3 <= self.a <= MAX_PAYLOAD or self.e == 0:
            return False
        if not 1 <= self.prbs <= 16 or not 1 <= self.symbols <= 14 or self.symbol > 13:
            return False
        return code_valid(self.a, self.e)

    def key(self):
        return Key(KIND_NR_F34, self.slot, self.symbol, self.prb, self.prbs, min(self.symbols - 1, 7))

    def beats(self):
        return (self.e + 7) // 8


def llr_timeout(units):
    """Cycles with s_llr_tvalid low after a beat of an open codeword that end the codeword."""
    return TIMEOUT_UNIT * (units or TIMEOUT_UNITS_DEFAULT)


# CODES AND POLAR PARAMETERS

def crc_length(a):
    """UCI CRC bits of TS 38.212 clause 6.3.1.2.1 for a polar payload."""
    return 6 if a <= 19 else 11


def code_of(a, lte=False):
    if lte:
        return CODE_RM_LTE
    return CODE_RM if a <= rm.MAX_A else CODE_POLAR


def code_valid(a, e, lte=False):
    """True where the payload and length give a code the decoders take."""
    if lte:
        return 1 <= a <= rm.MAX_A
    if not 3 <= a <= MAX_PAYLOAD or e == 0:
        return False
    if a <= rm.MAX_A:
        return True
    return e >= a + crc_length(a)


@dataclass(frozen=True)
class PolarCode:
    k: int
    log2n: int
    mode: int
    rows: int                                    # T of the triangular interleaver

    @property
    def n(self):
        return 1 << self.log2n


def ceil_log2(value):
    return (value - 1).bit_length()


def polar_code(a, e):
    """N (TS 38.212 clause 5.3.1.2, n_max = 10), bit selection mode and T for a payload."""
    k = a + crc_length(a)
    c = ceil_log2(e)
    if 16 * e <= 9 * (1 << c) and 16 * k < 9 * e:
        n1 = c - 1
    else:
        n1 = c
    n2 = 3 + ceil_log2(k)
    log2n = max(min(n1, n2, 10), 5)
    n = 1 << log2n
    if e >= n:
        mode = REPETITION
    elif 16 * k <= 7 * e:
        mode = PUNCTURING
    else:
        mode = SHORTENING
    rows = 0
    while rows * (rows + 1) // 2 < e:
        rows += 1
    return PolarCode(k, log2n, mode, rows)


def subblock_position(k, log2n):
    """J(k): the mother-code position of circular-buffer bit k (TS 38.212 clause 5.4.1.1)."""
    shift = log2n - 5
    return (SUBBLOCK[k >> shift] << shift) | (k & ((1 << shift) - 1))


def circular_position(d, log2n):
    """Inverse of `subblock_position`."""
    shift = log2n - 5
    return (SUBBLOCK_INVERSE[d >> shift] << shift) | (d & ((1 << shift) - 1))


def interleaver_order(e, rows):
    """Rate-matched index of each arriving bit: the triangular interleaver read column-wise."""
    order = []
    row = 0
    column = 0
    index = 0
    for _ in range(e):
        order.append(index)
        if row + 1 <= rows - 1 - column and index + rows - row < e:
            index += rows - row
            row += 1
        else:
            column += 1
            row = 0
            index = column
    return order


def polar_positions(e, code):
    """Mother-code position of every arriving LLR, in arrival order."""
    n = code.n
    positions = []
    for index in interleaver_order(e, code.rows):
        if code.mode == REPETITION:
            k = index & (n - 1)
        elif code.mode == PUNCTURING:
            k = index + n - e
        else:
            k = index
        positions.append(subblock_position(k, code.log2n))
    return positions


def initial_slot(e, code):
    """Slot contents at job start: 0, and +127 where shortening made the bit known."""
    values = []
    for d in range(code.n):
        shortened = code.mode == SHORTENING and circular_position(d, code.log2n) >= e
        values.append(LLR_MAX if shortened else 0)
    return values


def saturating_add(a, b):
    return saturate(a + b, 8)


def recover(llrs, a, e, lte=False):
    """Mother-code LLRs after rate recovery, in the order the hardware adds them.

    RM codes give 32 LLRs (position j mod 32); polar gives N LLRs. Only the first E
    arriving LLRs count.
    """
    llrs = [int(x) for x in llrs[:e]]
    if code_of(a, lte) != CODE_POLAR:
        mother = [0] * RM_POSITIONS
        for j, value in enumerate(llrs):
            mother[j % RM_POSITIONS] = saturating_add(mother[j % RM_POSITIONS], value)
        return mother
    code = polar_code(a, e)
    mother = initial_slot(e, code)
    for d, value in zip(polar_positions(e, code), llrs):
        mother[d] = saturating_add(mother[d], value)
    return mother


def slot_words(mother):
    """Soft-bit words of mother-code LLRs."""
    words = []
    for start in range(0, len(mother), 8):
        word = 0
        for j, value in enumerate(mother[start:start + 8]):
            word |= to_unsigned(value, 8) << (8 * j)
        words.append(word)
    return words


# SEQUENCES

def dmrs_init(dmrs_id, slot, symbol):
    """c_init of the NR format 2 DMRS (TS 38.211 clause 6.4.1.3.2.1)."""
    return ((1 << 17) * (SYMBOLS_PER_SLOT * slot + symbol + 1) * (2 * dmrs_id + 1) + 2 * dmrs_id) % (1 << 31)


def dmrs_bits(dmrs_id, slot, symbol, prb):
    """The 8 sequence bits c(8 prb) .. c(8 prb + 7) of a PRB (m = 4 prb + n, point A at PRB 0)."""
    return [int(b) for b in prbs.sequence(dmrs_init(dmrs_id, slot, symbol), 8, 8 * prb)]


def nr_scrambling_init(rnti, data_id):
    return ((rnti << 15) + data_id) % (1 << 31)


def lte_scrambling_init(subframe, cell_id, rnti):
    """c_init of TS 36.211 clause 5.4.2 (floor(n_s / 2) is the subframe)."""
    return ((subframe + 1) * (2 * cell_id + 1) * (1 << 16) + rnti) % (1 << 31)


# DEMAPPER ARITHMETIC

def dmrs_term(sample, bit_i, bit_q):
    """y conj(r) per antenna for r = (1 - 2 bit_i) + j (1 - 2 bit_q)."""
    s_i = 1 - 2 * bit_i
    s_q = 1 - 2 * bit_q
    terms = []
    for antenna in range(2):
        y_i = sample[2 * antenna]
        y_q = sample[2 * antenna + 1]
        terms += [y_i * s_i + y_q * s_q, y_q * s_i - y_i * s_q]
    return terms


def quantize_estimate(sums, shift):
    """h' = round(h / 2^shift), saturated to -127 .. 127, as (h0_i, h0_q, h1_i, h1_q)."""
    return [max(-ESTIMATE_MAX, min(ESTIMATE_MAX, round_shift(int(h), shift))) for h in sums]


def combine(estimate, sample):
    """z = sum over antennas of conj(h') y, as (z_i, z_q).

    The data sample keeps its 12 upper bits: y = floor(sample / 16).
    """
    z_i = 0
    z_q = 0
    for antenna in range(2):
        h_i, h_q = estimate[2 * antenna], estimate[2 * antenna + 1]
        y_i = sample[2 * antenna] >> DATA_DROPPED
        y_q = sample[2 * antenna + 1] >> DATA_DROPPED
        z_i += h_i * y_i + h_q * y_q
        z_q += h_i * y_q - h_q * y_i
    return z_i, z_q


def llr(value, scrambled, shift):
    """Descrambled (negated where c = 1), rounded LLR limited to -127 .. 127.

    value is z from `combine`, whose samples lost 4 bits, so the configured LLR shift is
    applied less 4 (a shift below 4 acts as 4). The limit is symmetric, so negating after
    rounding gives the same value; the hardware descrambles during rate recovery.
    """
    value = -value if scrambled else value
    return max(-LLR_MAX, min(LLR_MAX, round_shift(value, max(shift - DATA_DROPPED, 0))))


def demap_group(samples, dmrs_flags, dmrs_signs, scrambling, estimate_shift, llr_shift):
    """LLRs of one PRB (NR) or one slot (LTE): estimate from the DMRS beats, then each data beat.

    samples, dmrs_flags and dmrs_signs (a (bit_i, bit_q) pair or None for the identity) are
    per beat. scrambling holds two sequence bits per data beat.
    """
    sums = [0, 0, 0, 0]
    for sample, flag, signs in zip(samples, dmrs_flags, dmrs_signs):
        if not flag:
            continue
        if signs is None:
            terms = list(sample)
        else:
            terms = dmrs_term(sample, *signs)
        sums = [s + t for s, t in zip(sums, terms)]
    estimate = quantize_estimate(sums, estimate_shift)
    out = []
    position = 0
    for sample, flag in zip(samples, dmrs_flags):
        if flag:
            continue
        z_i, z_q = combine(estimate, sample)
        out.append(llr(z_i, scrambling[position], llr_shift))
        out.append(llr(z_q, scrambling[position + 1], llr_shift))
        position += 2
    return out


def nr_demap(config, slot, symbol, first_prb, prb_samples, first_llr):
    """LLRs of one replayed NR format 2 symbol.

    prb_samples[p][re] is the sample tuple of RE re of PRB first_prb + p. first_llr is the
    codeword index of the first LLR (0, or 16 x PRBs for the second symbol).
    """
    count = 16 * len(prb_samples)
    scrambling = [int(b) for b in prbs.sequence(nr_scrambling_init(config.rnti, config.data_id),
                                                count, first_llr)]
    flags = [re in DMRS_RES for re in range(12)]
    out = []
    for p, samples in enumerate(prb_samples):
        bits = dmrs_bits(config.dmrs_id, slot, symbol, first_prb + p)
        signs = [(bits[2 * (re // 3)], bits[2 * (re // 3) + 1]) if flag else None
                 for re, flag in enumerate(flags)]
        out += demap_group(samples, flags, signs, scrambling[16 * p:16 * p + 16],
                           config.estimate_shift, config.llr_shift)
    return out


def lte_llrs(config, subframe, captured):
    """The 20 LLRs of an LTE format 2 user from its symbol correlations.

    captured maps symbol 0 .. 13 to a sample tuple; a symbol without a capture counts as 0.
    """
    scrambling = [int(b) for b in prbs.sequence(lte_scrambling_init(subframe, config.data_id,
                                                                     config.rnti), LTE_E)]
    out = []
    for half in range(2):
        symbols = range(7 * half, 7 * half + 7)
        samples = [captured.get(s, (0, 0, 0, 0)) for s in symbols]
        flags = [s in LTE_DMRS for s in symbols]
        out += demap_group(samples, flags, [None] * 7, scrambling[10 * half:10 * half + 10],
                           config.estimate_shift, config.llr_shift)
    return out


# CODEWORDS

@dataclass
class Codeword:
    """What reaches a decoder: the decode job, the slot's mother-code LLRs, the RM result."""
    key: Key
    code: int
    a: int
    e: int
    log2n: int
    mother: list
    payload: list = None                         # RM: decoded bits a_0 .. a_(A-1)
    metric: int = None                           # RM: |F| of the winner

    def words(self):
        return slot_words(self.mother)


def finish(key, a, e, llrs, lte=False):
    """Codeword record from the arriving LLRs."""
    code = code_of(a, lte)
    mother = recover(llrs, a, e, lte)
    if code == CODE_POLAR:
        return Codeword(key, code, a, e, polar_code(a, e).log2n, mother)
    payload, metric = rm.decode(mother, a)
    return Codeword(key, code, a, e, 0, mother, payload, metric)


@dataclass
class _Open:
    key: Key
    e: int
    llrs: list
    halves: int


@dataclass
class SoftPath:
    """Event model of the unit. Feed events in the order the hardware sees them.

    With slots set, a format 2 first-symbol job finds no slot while that many format 2
    codewords are open (job taken, last replay not yet seen), which is the hardware's
    outcome when every other slot is busy and no decoder frees one in between. The caller
    takes off the slots kept for the LLR input. Jobs of an NR slot listed in held also lose
    the slots that LLR codewords hold while they arrive, because LLR codewords come here
    only after the RE stream.
    """
    config: Config
    slots: int = None
    held: dict = field(default_factory=dict)     # NR slot -> slots held by LLR codewords
    codewords: list = field(default_factory=list)
    counts: dict = field(default_factory=dict)
    _jobs: dict = field(default_factory=dict)
    _open: list = field(default_factory=list)
    _captures: dict = field(default_factory=dict)

    def _count(self, name):
        self.counts[name] = self.counts.get(name, 0) + 1

    # NR format 2

    def demap_job(self, job_id, slot, symbol, prb, prbs_, second_symbol):
        """A job from the detector. A first-symbol job opens a codeword; a second-symbol job
        joins the open codeword with the same slot, first PRB and PRB count whose start symbol
        is one earlier."""
        config = self.config
        if config.lte:
            self._count("f2_dropped")
            self._jobs.pop(job_id, None)
            return
        symbols = 2 if config.two_symbols else 1
        if not second_symbol:
            e = 16 * prbs_ * symbols
            if not code_valid(config.payload_bits, e):
                self._count("f2_dropped")
                self._jobs.pop(job_id, None)
                return
            if self.slots is not None and len(self._open) >= self.slots - self.held.get(slot, 0):
                self._count("f2_no_slot")
                self._jobs.pop(job_id, None)
                return
            key = Key(KIND_NR_F2, slot, symbol, prb, prbs_, symbols - 1)
            entry = _Open(key, e, [0] * e, symbols)
            self._open.append(entry)
            self._jobs[job_id] = (entry, 0, symbol)
            return
        for entry in self._open:
            k = entry.key
            if (k.symbols == 1 and k.slot == slot and k.prb == prb and k.prbs == prbs_
                    and k.symbol + 1 == symbol and not getattr(entry, "second", False)):
                entry.second = True
                self._jobs[job_id] = (entry, entry.e // 2, symbol)
                return
        self._count("f2_dropped")
        self._jobs.pop(job_id, None)

    def replay(self, job_id, prb_samples):
        """The replayed REs of a job, prb_samples[p][re] = sample tuple."""
        if job_id not in self._jobs:
            return
        entry, first_llr, symbol = self._jobs.pop(job_id)
        k = entry.key
        values = nr_demap(self.config, k.slot, symbol, k.prb, prb_samples, first_llr)
        entry.llrs[first_llr:first_llr + len(values)] = values
        entry.halves -= 1
        if entry.halves == 0:
            self._open.remove(entry)
            self.codewords.append(finish(k, self.config.payload_bits, entry.e, entry.llrs))
        elif k.symbol == SYMBOLS_PER_SLOT - 1 and not getattr(entry, "second", False):
            # A first half in symbol 13 has no second symbol to wait for.
            self._open.remove(entry)
            self._count("f2_dropped")

    def symbol_seen(self, slot, symbol):
        """A pass beat of (slot, symbol): first halves whose second symbol can no longer come
        are dropped."""
        for entry in list(self._open):
            k = entry.key
            waiting = entry.halves == 2 - 1 and not getattr(entry, "second", False)
            if waiting and (slot != k.slot or symbol > k.symbol + 1):
                self._open.remove(entry)
                self._count("f2_dropped")

    # LTE format 2

    def capture(self, user, symbol, sample, slot_half=None, dmrs=None):
        """A symbol correlation. Flags that disagree with the symbol (normal cyclic prefix) drop
        the beat; None takes the consistent value."""
        if not self.config.lte:
            return
        if slot_half is None:
            slot_half = symbol >= 7
        if dmrs is None:
            dmrs = symbol in LTE_DMRS
        if symbol > 13 or bool(slot_half) != (symbol >= 7) or bool(dmrs) != (symbol in LTE_DMRS):
            self._count("lte_dropped")
            return
        self._captures.setdefault(user, {})[symbol] = tuple(sample)

    def capture_complete(self, user, key):
        captured = self._captures.pop(user, {})
        if not self.config.lte:
            self._count("lte_dropped")
            return
        a = self.config.payload_bits
        if not code_valid(a, LTE_E, lte=True):
            self._count("lte_dropped")
            return
        values = lte_llrs(self.config, key.slot, captured)
        self.codewords.append(finish(key, a, LTE_E, values, lte=True))

    # LLR input

    def llr_stream(self, beats):
        """LLR input beats as (idle, tdata, tlast), in order.

        idle is the number of cycles with s_llr_tvalid low before the beat, from the cycle after
        the previous beat was taken, as the testbench drives them. A codeword whose next beat
        comes after a pause of the time-out or more ends there, and that beat is a header. A
        codeword still open after the last beat ends by the time-out too, which needs the run to
        go on for the time-out after its last beat.
        """
        limit = llr_timeout(self.config.llr_timeout)
        words = []
        for idle, data, last in beats:
            if words and idle >= limit:
                self.llr_codeword(words[0], words[1:], timed_out=True)
                words = []
            words.append(data)
            if last:
                self.llr_codeword(words[0], words[1:])
                words = []
        if words:
            self.llr_codeword(words[0], words[1:], timed_out=True)

    def llr_codeword(self, header_word, beats, timed_out=False):
        """A header beat and its LLR beats (64-bit words), tlast on the last one.

        With timed_out the codeword has ended without tlast after these beats. It is counted as
        the hardware counts it on the way: a malformed header, or a wrong beat count once the
        expected last beat has come without tlast.
        """
        header = Header.from_word(header_word)
        if not header.valid():
            self._count("header_errors")
        elif timed_out and len(beats) >= header.beats():
            self._count("length_errors")
        elif not timed_out and len(beats) != header.beats():
            self._count("length_errors")
        elif not timed_out:
            values = []
            for word in beats:
                for j in range(8):
                    byte = (word >> (8 * j)) & 0xFF
                    values.append(byte - 256 if byte >= 128 else byte)
            self.codewords.append(finish(header.key(), header.a, header.e, values))
        if timed_out:
            self._count("timeouts")
