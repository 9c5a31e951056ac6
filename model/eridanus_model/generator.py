from dataclasses import dataclass

import numpy as np

from . import polar, prbs, rm, sequences
from .common import round_nearest, saturate

SUBCARRIERS = 12
SYMBOLS_PER_SLOT = 14
LTE_SYMBOLS_PER_SLOT = 7


# BASE SEQUENCES AND CYCLIC SHIFTS

def base_sequence(group, lte=False):
    """r_bar(n) of the length-12 low-PAPR sequence of a group (v = 0)."""
    phases = np.asarray(sequences.base_phases(group, lte), dtype=np.float64)
    return np.exp(1j * np.pi * phases / 4.0)


def shifted_sequence(group, shift, lte=False):
    """r(n) = exp(j alpha n) r_bar(n) with alpha = 2 pi shift / 12."""
    n = np.arange(SUBCARRIERS)
    return np.exp(2j * np.pi * shift * n / SUBCARRIERS) * base_sequence(group, lte)


def nr_cs_hop(hopping_id, slot, symbol):
    """n_cs(n_sf, l) of TS 38.211 clause 6.3.2.2.2 for a symbol of the slot."""
    bits = prbs.sequence(hopping_id, 8, SYMBOLS_PER_SLOT * 8 * slot + 8 * symbol)
    return int(sum(int(b) << m for m, b in enumerate(bits)))


def nr_group(hopping_id, group_hopping, slot, hop=0):
    """Sequence group u of TS 38.211 clause 6.3.2.2.1 (v = 0 for length 12)."""
    f_ss = hopping_id % 30
    f_gh = 0
    if group_hopping:
        bits = prbs.sequence(hopping_id // 30, 8, 8 * (2 * slot + hop))
        f_gh = int(sum(int(b) << m for m, b in enumerate(bits))) % 30
    return (f_gh + f_ss) % 30


def lte_cs_cell(cell_id, ns, symbol):
    """n_cs^cell(n_s, l) of TS 36.211 clause 5.4 (normal cyclic prefix)."""
    bits = prbs.sequence(cell_id, 8, 8 * LTE_SYMBOLS_PER_SLOT * ns + 8 * symbol)
    return int(sum(int(b) << i for i, b in enumerate(bits)))


def lte_group(cell_id, group_hopping, ns):
    """Sequence group u of TS 36.211 clause 5.5.1.3 for PUCCH."""
    f_ss = cell_id % 30
    f_gh = 0
    if group_hopping:
        bits = prbs.sequence(cell_id // 30, 8, 8 * ns)
        f_gh = int(sum(int(b) << i for i, b in enumerate(bits))) % 30
    return (f_gh + f_ss) % 30


# ORTHOGONAL COVER CODES

NR_OCC_PHASES = {
    1: [[0]],
    2: [[0, 0], [0, 1]],
    3: [[0, 0, 0], [0, 1, 2], [0, 2, 1]],
    4: [[0, 0, 0, 0], [0, 2, 0, 2], [0, 0, 2, 2], [0, 2, 2, 0]],
    5: [[0, 0, 0, 0, 0], [0, 1, 2, 3, 4], [0, 2, 4, 1, 3], [0, 3, 1, 4, 2], [0, 4, 3, 2, 1]],
    6: [[0, 0, 0, 0, 0, 0], [0, 1, 2, 3, 4, 5], [0, 2, 4, 0, 2, 4], [0, 3, 0, 3, 0, 3],
        [0, 4, 2, 0, 4, 2], [0, 5, 4, 3, 2, 1]],
    7: [[0, 0, 0, 0, 0, 0, 0], [0, 1, 2, 3, 4, 5, 6], [0, 2, 4, 6, 1, 3, 5], [0, 3, 6, 2, 5, 1, 4],
        [0, 4, 1, 5, 2, 6, 3], [0, 5, 3, 1, 6, 4, 2], [0, 6, 5, 4, 3, 2, 1]],
}


def nr_occ(length, index):
    """w_i(m) of TS 38.211 table 6.3.2.4.1-2."""
    phases = np.asarray(NR_OCC_PHASES[length][index], dtype=np.float64)
    return np.exp(2j * np.pi * phases / length)


LTE_OCC_DATA = {
    0: [1, 1, 1, 1],
    1: [1, -1, 1, -1],
    2: [1, -1, -1, 1],
}


def lte_occ_dmrs(index):
    """w_bar(m) of TS 36.211 table 5.5.2.2.1-2 (normal cyclic prefix, N_RS = 3)."""
    return np.exp(2j * np.pi * np.array([0, index, 2 * index]) / 3.0)


# MODULATION

def bpsk_nr(bit):
    return (1 - 2 * bit) * (1 + 1j) / np.sqrt(2.0)


def qpsk(b0, b1):
    return ((1 - 2 * b0) + 1j * (1 - 2 * b1)) / np.sqrt(2.0)


def qpsk_bits(bits):
    bits = np.asarray(bits, dtype=np.int64)
    return ((1 - 2 * bits[0::2]) + 1j * (1 - 2 * bits[1::2])) / np.sqrt(2.0)


# NR FORMAT 0 AND 1

@dataclass
class Cell:
    n_prb: int
    lte: bool = False
    hopping_id: int = 0                          # NR n_ID, LTE N_ID^cell
    group_hopping: bool = False
    delta_shift: int = 1                         # LTE delta_shift^PUCCH
    n_cs1: int = 0                               # LTE N_cs^(1)
    n_rb2: int = 0                               # LTE N_RB^(2)


@dataclass
class Placed:
    """One PRB of one symbol of a user, before the channel."""
    slot: int
    symbol: int
    prb: int
    values: np.ndarray
    group: int = -1
    shift: int = -1


@dataclass
class NrFormat0:
    prb: int
    slot: int
    start: int
    symbols: int = 1
    m0: int = 0
    harq: tuple = ()
    sr: bool = False
    power_db: float = 0.0
    gains: tuple = None                          # per antenna; random phases when None
    name: str = ""

    def m_cs(self):
        bits = tuple(self.harq)
        if len(bits) == 0:
            return 0
        if len(bits) == 1:
            table = {(0,): 0, (1,): 6} if not self.sr else {(0,): 3, (1,): 9}
        else:
            if not self.sr:
                table = {(0, 0): 0, (0, 1): 3, (1, 1): 6, (1, 0): 9}
            else:
                table = {(0, 0): 1, (0, 1): 4, (1, 1): 7, (1, 0): 10}
        return table[bits]

    def place(self, cell):
        group = nr_group(cell.hopping_id, cell.group_hopping, self.slot)
        result = []
        for l in range(self.symbols):
            symbol = self.start + l
            shift = (self.m0 + self.m_cs() + nr_cs_hop(cell.hopping_id, self.slot, symbol)) % 12
            result.append(Placed(self.slot, symbol, self.prb, shifted_sequence(group, shift), group, shift))
        return result


@dataclass
class NrFormat1:
    prb: int
    slot: int
    start: int
    symbols: int = 14
    m0: int = 0
    occ: int = 0
    bits: tuple = (0,)
    power_db: float = 0.0
    gains: tuple = None                          # per antenna; random phases when None
    name: str = ""

    def place(self, cell):
        group = nr_group(cell.hopping_id, cell.group_hopping, self.slot)
        if len(self.bits) == 1:
            d = bpsk_nr(self.bits[0])
        else:
            d = qpsk(self.bits[0], self.bits[1])
        data_sf = self.symbols // 2
        dmrs_sf = (self.symbols + 1) // 2
        w_data = nr_occ(data_sf, self.occ)
        w_dmrs = nr_occ(dmrs_sf, self.occ)
        result = []
        for l in range(self.symbols):
            symbol = self.start + l
            shift = (self.m0 + nr_cs_hop(cell.hopping_id, self.slot, symbol)) % 12
            r = shifted_sequence(group, shift)
            if l % 2 == 0:
                values = w_dmrs[l // 2] * r
            else:
                values = w_data[l // 2] * d * r
            result.append(Placed(self.slot, symbol, self.prb, values, group, shift))
        return result


# NR FORMAT 2

def nr_f2_dmrs(slot, symbol, n_id0, prb):
    """DMRS of TS 38.211 clause 6.4.1.3.2 on subcarriers 1, 4, 7, 10 of a PRB (point A at PRB 0)."""
    c_init = ((1 << 17) * (SYMBOLS_PER_SLOT * slot + symbol + 1) * (2 * n_id0 + 1) + 2 * n_id0) % (1 << 31)
    c = prbs.sequence(c_init, 8, 8 * prb)
    return qpsk_bits(c)


@dataclass
class NrFormat2:
    prb: int
    prbs: int
    slot: int
    start: int
    symbols: int = 1
    rnti: int = 0
    n_id: int = 0                                # data scrambling identity
    n_id0: int = 0                               # DMRS scrambling identity
    payload: tuple = ()
    coded: np.ndarray = None                     # rate-matched bits, set by the encoder
    power_db: float = 0.0
    gains: tuple = None                          # per antenna; random phases when None
    name: str = ""

    def capacity(self):
        return 16 * self.prbs * self.symbols

    def place(self, cell):
        coded = np.asarray(self.coded, dtype=np.int64)
        if coded.size != self.capacity():
            raise ValueError("format 2 user needs %d coded bits" % self.capacity())
        c_init = (self.rnti << 15) + self.n_id
        scrambled = (coded + prbs.sequence(c_init, coded.size)) % 2
        data = qpsk_bits(scrambled)
        result = []
        position = 0
        data_res = [k for k in range(SUBCARRIERS) if k % 3 != 1]
        for l in range(self.symbols):
            symbol = self.start + l
            for p in range(self.prbs):
                prb = self.prb + p
                values = np.zeros(SUBCARRIERS, dtype=np.complex128)
                values[1::3] = nr_f2_dmrs(self.slot, symbol, self.n_id0, prb)
                values[data_res] = data[position:position + 8]
                position += 8
                result.append(Placed(self.slot, symbol, prb, values))
        return result


# LTE FORMAT 1, 1A, 1B

# An LTE subframe is one grid slot: LTE slot 2 sf is symbols 0 to 6 and slot 2 sf + 1 is
# symbols 7 to 13 (normal cyclic prefix).

LTE_F1_DATA = [0, 1, 5, 6]
LTE_F1_DMRS = [2, 3, 4]
LTE_F2_DATA = [0, 2, 3, 4, 6]
LTE_F2_DMRS = [1, 5]


def lte_prb(cell, m, ns):
    """n_PRB of TS 36.211 clause 5.4.3 for resource row m in slot n_s."""
    if (m + ns % 2) % 2 == 0:
        return m // 2
    return cell.n_prb - 1 - m // 2


@dataclass
class LteFormat1:
    n_pucch: int                                 # n_PUCCH^(1)
    subframe: int
    kind: str = "1"                              # "1", "1a" or "1b"
    bits: tuple = ()
    power_db: float = 0.0
    gains: tuple = None                          # per antenna; random phases when None
    name: str = ""

    def d0(self):
        if self.kind == "1":
            return 1.0 + 0j
        if self.kind == "1a":
            return 1.0 - 2 * self.bits[0]
        table = {(0, 0): 1, (0, 1): -1j, (1, 0): 1j, (1, 1): -1}
        return complex(table[tuple(self.bits)])

    def resource(self, cell, ns):
        """n'(n_s), N' and n_oc(n_s) of TS 36.211 clause 5.4.1 (normal cyclic prefix, c = 3)."""
        c = 3
        ds = cell.delta_shift
        boundary = c * cell.n_cs1 // ds
        if self.n_pucch < boundary:
            n_prime_size = cell.n_cs1
        else:
            n_prime_size = SUBCARRIERS
        first = self.n_pucch if self.n_pucch < boundary else (self.n_pucch - boundary) % (c * SUBCARRIERS // ds)
        if ns % 2 == 0:
            n_prime = first
        elif self.n_pucch >= boundary:
            n_prime = (c * (first + 1)) % (c * SUBCARRIERS // ds + 1) - 1
        else:
            h = (first + 2) % (c * n_prime_size // ds)
            n_prime = h // c + (h % c) * n_prime_size // ds
        n_oc = n_prime * ds // n_prime_size
        return n_prime, n_prime_size, n_oc

    def m(self, cell):
        c = 3
        ds = cell.delta_shift
        boundary = c * cell.n_cs1 // ds
        if self.n_pucch < boundary:
            return cell.n_rb2
        return (self.n_pucch - boundary) // (c * SUBCARRIERS // ds) + cell.n_rb2 + -(-cell.n_cs1 // 8)

    def place(self, cell):
        result = []
        m = self.m(cell)
        for half in range(2):
            ns = 2 * self.subframe + half
            n_prime, n_prime_size, n_oc = self.resource(cell, ns)
            prb = lte_prb(cell, m, ns)
            group = lte_group(cell.hopping_id, cell.group_hopping, ns)
            s = 1.0 if n_prime % 2 == 0 else 1j
            w_dmrs = lte_occ_dmrs(n_oc)
            for l in range(LTE_SYMBOLS_PER_SLOT):
                n_cs = (lte_cs_cell(cell.hopping_id, ns, l)
                        + (n_prime * cell.delta_shift + n_oc % cell.delta_shift) % n_prime_size) % SUBCARRIERS
                r = shifted_sequence(group, n_cs, lte=True)
                if l in LTE_F1_DATA:
                    values = s * LTE_OCC_DATA[n_oc][LTE_F1_DATA.index(l)] * self.d0() * r
                else:
                    values = w_dmrs[LTE_F1_DMRS.index(l)] * r
                symbol = half * LTE_SYMBOLS_PER_SLOT + l
                result.append(Placed(self.subframe, symbol, prb, values, group, n_cs))
        return result


# LTE FORMAT 2

@dataclass
class LteFormat2:
    n_pucch: int                                 # n_PUCCH^(2)
    subframe: int
    rnti: int = 0
    cqi: tuple = ()
    coded: np.ndarray = None                     # 20 bits from the (20, A) encoder
    power_db: float = 0.0
    gains: tuple = None                          # per antenna; random phases when None
    name: str = ""

    def n_prime(self, cell, ns):
        if ns % 2 == 0:
            if self.n_pucch < SUBCARRIERS * cell.n_rb2:
                return self.n_pucch % SUBCARRIERS
            return (self.n_pucch + cell.n_cs1 + 1) % SUBCARRIERS
        if self.n_pucch < SUBCARRIERS * cell.n_rb2:
            return (SUBCARRIERS * (self.n_prime(cell, ns - 1) + 1)) % (SUBCARRIERS + 1) - 1
        return (SUBCARRIERS - 2 - self.n_pucch) % SUBCARRIERS

    def place(self, cell):
        coded = np.asarray(self.coded, dtype=np.int64)
        c_init = ((self.subframe + 1) * (2 * cell.hopping_id + 1) * (1 << 16) + self.rnti) % (1 << 31)
        scrambled = (coded + prbs.sequence(c_init, 20)) % 2
        d = qpsk_bits(scrambled)
        m = self.n_pucch // SUBCARRIERS
        result = []
        for half in range(2):
            ns = 2 * self.subframe + half
            prb = lte_prb(cell, m, ns)
            group = lte_group(cell.hopping_id, cell.group_hopping, ns)
            n_prime = self.n_prime(cell, ns)
            for l in range(LTE_SYMBOLS_PER_SLOT):
                n_cs = (lte_cs_cell(cell.hopping_id, ns, l) + n_prime) % SUBCARRIERS
                r = shifted_sequence(group, n_cs, lte=True)
                if l in LTE_F2_DATA:
                    values = d[5 * half + LTE_F2_DATA.index(l)] * r
                else:
                    values = r
                symbol = half * LTE_SYMBOLS_PER_SLOT + l
                result.append(Placed(self.subframe, symbol, prb, values, group, n_cs))
        return result


# UCI CHANNEL CODING (TS 38.212 CLAUSES 5.3, 5.4 AND 6.3.1)

SUBBLOCK_PATTERN = (0, 1, 2, 4, 3, 5, 6, 7, 8, 16, 9, 17, 10, 18, 11, 19,
                    12, 20, 13, 21, 14, 22, 15, 23, 24, 25, 26, 28, 27, 29, 30, 31)


def _ceil_log2(value):
    return (value - 1).bit_length()


def polar_log2n(k, e, n_max=10):
    """n of clause 5.3.1 with R_min = 1/8 and n_min = 5."""
    c = _ceil_log2(e)
    n1 = c - 1 if (8 * e <= 9 * (1 << (c - 1)) and 16 * k < 9 * e) else c
    n2 = _ceil_log2(8 * k)
    return max(min(n1, n2, n_max), 5)


def polar_rate_match(mother, k, e):
    """Sub-block interleaving, bit selection and coded-bit interleaving (clause 5.4.1, I_BIL = 1)."""
    n = len(mother)
    y = [mother[SUBBLOCK_PATTERN[(32 * i) // n] * (n // 32) + i % (n // 32)] for i in range(n)]
    if e >= n:
        selected = [y[i % n] for i in range(e)]
    elif 16 * k <= 7 * e:
        selected = [y[i + n - e] for i in range(e)]
    else:
        selected = y[:e]
    rows = 0
    while rows * (rows + 1) // 2 < e:
        rows += 1
    table = {}
    position = 0
    for i in range(rows):
        for j in range(rows - i):
            if position < e:
                table[(i, j)] = selected[position]
            position += 1
    out = []
    for j in range(rows):
        for i in range(rows - j):
            if (i, j) in table:
                out.append(table[(i, j)])
    return np.array(out, dtype=np.int64)


def uci_encode(payload, e):
    """Rate-matched UCI bits for E positions: RM (32, A) for A <= 11, else CRC-aided polar."""
    payload = [int(bit) for bit in payload]
    if len(payload) <= rm.MAX_A:
        return rm.rate_match(rm.encode(payload), e)
    crc = 6 if len(payload) <= 19 else 11
    k = len(payload) + crc
    mother = polar.encode(payload, polar_log2n(k, e), e)
    return polar_rate_match(list(mother), k, e)


# FORMAT 3 AND 4 LLRS

def llrs_from_bits(bits, amplitude, noise_std, rng, llr_bits=8):
    """BPSK-like LLRs of the rate-matched bits: positive for bit 0, rounded and saturated."""
    bits = np.asarray(bits, dtype=np.int64)
    values = amplitude * (1 - 2 * bits) + rng.normal(0.0, noise_std, bits.size)
    return saturate(round_nearest(values), llr_bits)

