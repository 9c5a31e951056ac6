"""Hopping-identity search that decides tied hop estimates: bit-exact model of ``cand_identity``.

The cell's cyclic-shift hop of symbol s in slot t is n(s) = (sum over m of 2^m c(112 t + 8 s + m))
mod 12, with c the sequence of TS 38.211 clause 5.2.1 for c_init = the hopping identity (NR,
0 to 1023) or the cell identity (LTE, 0 to 503, where the tag's slot counts subframes and
56 n_s + 8 (s mod 7) = 112 t + 8 s). A symbol whose estimate is tied waits until the
identities that fit every estimate of its slot agree on its hop.

Items are taken strictly in order; the outcome does not depend on when the RTL's passes end.
"""

import numpy as np

from . import prbs

SYMBOLS = 14
SLOT_BITS = 8 * SYMBOLS
NR_IDENTITIES = 1024
LTE_IDENTITIES = 504
TIE_NUMERATOR = 15                               # k ties when 16 score(k) >= 15 best
TIE_DENOMINATOR = 16
# Information of a symbol's evidence in eighths of a bit, floor(8 log2(12 / n)) for a mask of
# n hops. The fitting identities decide waiting symbols once the slot's evidence holds 20 bits,
# so that hops that fit no identity (1024 of them) are seldom taken for a cell's.
INFORMATION = (0, 28, 20, 16, 12, 10, 8, 6, 4, 3, 2, 1, 0)
DECIDING_INFORMATION = 160
ALL_HOPS = (1 << 12) - 1


def tie_mask(scores):
    """(mask bits, first best k) of 12 scores: the hops within 1/16 of the best. A symbol whose
    scores are all 0 has no detection that waits for it and ties nothing."""
    best = max(scores)
    first = scores.index(best)
    if best == 0:
        return 1 << first, first
    mask = 0
    for k, score in enumerate(scores):
        if TIE_DENOMINATOR * score >= TIE_NUMERATOR * best:
            mask |= 1 << k
    return mask, first


def slot_hops(lte, slot):
    """n(s) mod 12 for s = 0 .. 13 of every identity, as an (identities, 14) array."""
    count = LTE_IDENTITIES if lte else NR_IDENTITIES
    offset = SLOT_BITS * slot
    base = prbs.sequence(0, SLOT_BITS, offset)
    ids = np.arange(count, dtype=np.int64)
    bits = np.tile(base, (count, 1))
    for b in range(10):
        part = prbs.sequence(1 << b, SLOT_BITS, offset) ^ base
        bits ^= ((ids >> b) & 1).astype(np.uint8)[:, None] * part[None, :]
    weights = 1 << np.arange(8, dtype=np.int64)
    values = (bits.reshape(count, SYMBOLS, 8).astype(np.int64) * weights).sum(axis=2)
    return values % 12


class HopIdentity:
    """Evidence of one slot and the symbols whose hop waits for it.

    ``evidence`` stores (symbol, domain, reflect, mask, first) for every estimated symbol of
    the slot, ``pending`` the symbols whose mask holds more than their first best hop. Each
    method returns the hops it decides as (symbol, hop) pairs.
    """

    def __init__(self, lte, f1_start, f0_start):
        self.lte = lte
        self.f1_start = f1_start
        self.f0_start = f0_start
        self.slot = None
        self.hops = None
        self.evidence = []
        self.pending = {}

    def new_slot(self, slot):
        decided = self.finalize()
        self.slot = slot
        self.hops = None
        self.evidence = []
        return decided

    def finalize(self):
        decided = sorted(self.pending.items())
        self.pending = {}
        return decided

    def _predict(self, hops, symbol, domain, reflect):
        if reflect:
            return (hops[:, 0] + hops[:, symbol] + 11) % 12
        if self.lte:
            reference = 0
        else:
            reference = self.f1_start if domain == 0 else self.f0_start
        return (hops[:, symbol] - hops[:, reference]) % 12

    def add(self, symbol, domain, reflect, mask, first, voted):
        """Evidence of one estimate; decides pending symbols where the identities agree.

        Only a vote is evidence. A profile's estimate can come from detections of another
        group that two users of one group make together in some symbols, so it constrains
        no identity (its stored mask holds all 12 hops), though it may wait for them.
        """
        self.evidence.append((symbol, domain, reflect, mask if voted else ALL_HOPS, first))
        if mask != 1 << first:
            self.pending[symbol] = first
        if not self.pending:
            return []
        if self.hops is None:
            self.hops = slot_hops(self.lte, self.slot)
        consistent = np.ones(self.hops.shape[0], dtype=bool)
        predictions = {}
        information = 0
        for e_symbol, e_domain, e_reflect, e_mask, _ in self.evidence:
            predicted = self._predict(self.hops, e_symbol, e_domain, e_reflect)
            consistent &= ((e_mask >> predicted) & 1).astype(bool)
            predictions[e_symbol] = predicted
            information += INFORMATION[bin(e_mask).count("1")]
        decided = []
        for s in sorted(self.pending):
            if not consistent.any():
                decided.append((s, self.pending[s]))
                continue
            if information < DECIDING_INFORMATION:
                continue
            values = np.unique(predictions[s][consistent])
            if values.size == 1:
                decided.append((s, int(values[0])))
        for s, _ in decided:
            del self.pending[s]
        return decided
