#!/usr/bin/env python3
# Usage: tests/unit/identity/run.py [--seed S] [--draws N] [--build DIR], from the repository root.

import argparse
import os
import random
import subprocess
import sys

import numpy as np

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "tools"))
sys.path.insert(0, os.path.join(ROOT, "model"))

import unit_sim  # noqa: E402
from eridanus_model import prbs  # noqa: E402
from eridanus_model.identity import HopIdentity  # noqa: E402

HERE = os.path.dirname(os.path.abspath(__file__))
SOURCES = ["rtl/eridanus_pkg.sv", "rtl/cand_pkg.sv", "sim/ICGx1_ASAP7_75t_R.sv", "rtl/clock_gate.sv",
           "rtl/cand_identity.sv"]

SYMBOLS = 14
LAST_SYMBOL = 13
NR_IDENTITIES = 1024
LTE_IDENTITIES = 504
SPACING = 60                                     # cycles between launches, above the engine's 53
QUEUED_SPACING = 850                             # below a pass, so that items queue
# Information of a mask of n hops in eighths of a bit, floor(8 log2(12 / n)), and the slot's
# information from which the identities that fit decide by agreement.
INFORMATION = [0] + [int(np.floor(8 * np.log2(12 / n) + 1e-9)) for n in range(1, 13)]
DECIDING_INFORMATION = 160
ALL_HOPS = (1 << 12) - 1

# Hops of hopping identity 959 in slot 1, referred to symbol 0 (TS 38.211 clause 6.3.2.2.2)
HOPS_959 = (0, 7, 3, 11, 2, 10, 9, 10, 11, 8, 7, 1, 2, 1)


# REFERENCE

class Config:
    def __init__(self, lte=False, f1_on=True, f1_start=0, f1_length=12, f0_on=False, f0_start=12, f0_two=True):
        self.lte = lte
        self.f1_on = f1_on
        self.f1_start = f1_start
        self.f1_length = f1_length
        self.f0_on = f0_on
        self.f0_start = f0_start
        self.f0_two = f0_two

    def words(self):
        return "%d %d %d %d %d %d %d" % (self.lte, self.f1_on, self.f1_start, self.f1_length, self.f0_on,
                                         self.f0_start, self.f0_two)

    def in_f1(self, symbol):
        return self.f1_on and self.f1_start <= symbol < self.f1_start + self.f1_length

    def in_f0(self, symbol):
        length = 2 if self.f0_two else 1
        return self.f0_on and not self.in_f1(symbol) and self.f0_start <= symbol < self.f0_start + length

    def needs_estimate(self, symbol):
        if self.lte:
            return 1 <= symbol <= LAST_SYMBOL
        return ((self.in_f1(symbol) and symbol != self.f1_start)
                or (self.in_f0(symbol) and symbol != self.f0_start))

    def domain(self, symbol):
        return int(symbol >= 7) if self.lte else int(not self.in_f1(symbol))

    def identities(self):
        return LTE_IDENTITIES if self.lte else NR_IDENTITIES


_shifts = {}


def shifts(slot):
    """n(s) of every identity 0 to 1023 in symbols 0 to 13 of a slot."""
    if slot not in _shifts:
        weights = 1 << np.arange(8)
        table = np.zeros((NR_IDENTITIES, SYMBOLS), dtype=np.int64)
        for identity in range(NR_IDENTITIES):
            bits = prbs.sequence(identity, 8 * SYMBOLS, 8 * SYMBOLS * slot).reshape(SYMBOLS, 8)
            table[identity] = (bits.astype(np.int64) @ weights) % 12
        _shifts[slot] = table
    return _shifts[slot]


def predictions(cfg, slot, every=False):
    """Predicted hop of each identity of the carrier (of all 1,024 with every) in every symbol."""
    n = shifts(slot)
    result = np.zeros_like(n)
    for symbol in range(SYMBOLS):
        if cfg.lte and cfg.domain(symbol):
            result[:, symbol] = (n[:, 0] + n[:, symbol] + 11) % 12
        elif cfg.lte:
            result[:, symbol] = (n[:, symbol] - n[:, 0]) % 12
        else:
            reference = cfg.f1_start if cfg.domain(symbol) == 0 else cfg.f0_start
            result[:, symbol] = (n[:, symbol] - n[:, reference]) % 12
    return result if every else result[:cfg.identities()]


def single(mask):
    return mask & (mask - 1) == 0


class Reference:
    """The search without timing, and the hop table as the estimate keeps it. The reference
    model's own search takes the same steps, and each step's decisions are compared."""

    def __init__(self, cfg):
        self.cfg = cfg
        self.slot = None
        self.evidence = {}
        self.first = {}
        self.pending = set()
        self.value = [0] * SYMBOLS
        self.ready = [False] * SYMBOLS
        self.model = HopIdentity(cfg.lte, cfg.f1_start, cfg.f0_start)
        self.disagreements = []

    def _settle(self, decided, model_decided):
        if sorted(decided) != sorted(model_decided):
            self.disagreements.append("slot %d: decided %s, the model %s" % (self.slot, decided, model_decided))
        for symbol, hop in decided:
            self.value[symbol] = hop
            self.ready[symbol] = True
            self.pending.discard(symbol)

    def new_slot(self, slot):
        decided = [(symbol, self.first[symbol]) for symbol in sorted(self.pending)]
        self._settle(decided, self.model.new_slot(slot))
        self.slot = slot
        self.evidence = {}
        self.first = {}

    def finalize(self):
        decided = [(symbol, self.first[symbol]) for symbol in sorted(self.pending)]
        self._settle(decided, self.model.finalize())

    def clear(self, symbol):
        self.ready[symbol] = False
        self.pending.discard(symbol)
        self.model.pending.pop(symbol, None)

    def add(self, symbol, mask, first, voted=True):
        self.evidence[symbol] = mask if voted else ALL_HOPS
        self.first[symbol] = first
        self.value[symbol] = first
        self.ready[symbol] = single(mask)
        if not single(mask):
            self.pending.add(symbol)
        domain = self.cfg.domain(symbol)
        model_decided = self.model.add(symbol, domain, bool(self.cfg.lte and domain), mask, first, voted)
        self._settle(self.decide() if self.pending else [], model_decided)

    def consistent(self):
        predicted = predictions(self.cfg, self.slot)
        keep = np.ones(predicted.shape[0], dtype=bool)
        for symbol, mask in self.evidence.items():
            keep &= ((mask >> predicted[:, symbol]) & 1).astype(bool)
        return np.nonzero(keep)[0], predicted

    def information(self):
        return sum(INFORMATION[bin(mask).count("1")] for mask in self.evidence.values())

    def decide(self):
        kept, predicted = self.consistent()
        decided = []
        for symbol in sorted(self.pending):
            if kept.size == 0:
                decided.append((symbol, self.first[symbol]))
            elif self.information() >= DECIDING_INFORMATION:
                values = set(predicted[kept, symbol].tolist())
                if len(values) == 1:
                    decided.append((symbol, values.pop()))
        return decided

    def table(self):
        ready = sum(1 << symbol for symbol in range(SYMBOLS) if self.ready[symbol])
        return "TABLE %04x %s" % (ready, " ".join(str(value) for value in self.value))


# SCENARIOS
# A scenario is a list of steps: ("config", cfg), ("slot", t), ("estimate", symbol, mask,
# first, voted), ("last",) for a symbol 13 without an estimate, ("clear", symbol), ("wait",
# cycles) and ("check",), which waits for the search to go idle and compares the hop tables.

def pair_mask(hop):
    mask = (1 << hop) | (1 << ((hop + 6) % 12))
    return mask, min(hop, (hop + 6) % 12)


def identity_pair_slot(cfg, identity, slot):
    """Every estimate of a slot tied between its true hop and the hop 6 away."""
    truth = predictions(cfg, slot, every=True)[identity]
    steps = [("slot", slot)]
    for symbol in range(1, SYMBOLS):
        if cfg.needs_estimate(symbol):
            mask, first = pair_mask(int(truth[symbol]))
            steps += [("estimate", symbol, mask, first, True), ("check",)]
    if not cfg.needs_estimate(LAST_SYMBOL):
        steps += [("last",), ("check",)]
    return steps


def random_slot(cfg, rng, identity, slot, wrong=0.0):
    """Masks that hold the true hop and up to four more, some of them single; a few wrong ones,
    and a few of profiles, which are no evidence."""
    truth = predictions(cfg, slot)[identity]
    steps = [("slot", slot)]
    for symbol in range(1, SYMBOLS):
        if not cfg.needs_estimate(symbol):
            continue
        hop = int(truth[symbol])
        if rng.random() < wrong:
            hop = (hop + rng.randint(1, 11)) % 12
        mask = 1 << hop
        for _ in range(rng.choice([0, 1, 1, 2, 3, 4])):
            mask |= 1 << rng.randrange(12)
        first = min(k for k in range(12) if mask >> k & 1)
        steps += [("estimate", symbol, mask, first, rng.random() > 0.2), ("check",)]
    if not cfg.needs_estimate(LAST_SYMBOL):
        steps += [("last",), ("check",)]
    return steps


def information_slot(rng, identity, slot, size, total):
    """A pair that waits, masks whose information brings the slot to total less that of a mask
    of size hops, then that mask. All hold the true hop, so the identity stays consistent."""
    cfg = Config(f1_length=14)
    truth = predictions(cfg, slot)[identity]
    rest = total - INFORMATION[2] - INFORMATION[size]
    sizes = [2]
    for value in sorted(set(INFORMATION[1:]), reverse=True):
        while value and rest >= value:
            sizes.append(INFORMATION.index(value))
            rest -= value
    sizes.append(size)
    steps = [("config", cfg), ("slot", slot)]
    for symbol, hops in enumerate(sizes, 1):
        hop = int(truth[symbol])
        others = rng.sample([k for k in range(12) if k != hop], hops - 1)
        mask = sum(1 << k for k in [hop] + others)
        steps += [("estimate", symbol, mask, min(k for k in range(12) if mask >> k & 1), True), ("check",)]
    return steps


def random_nr_config(rng):
    start = rng.randrange(0, 4)
    length = rng.randrange(4, 15 - start)
    f0_start = start + length
    return Config(f1_start=start, f1_length=length, f0_on=f0_start <= 12, f0_start=min(f0_start, 12),
                  f0_two=rng.random() < 0.5)


def scenarios(rng, draws):
    nr = Config()
    lte = Config(lte=True, f1_start=0, f1_length=14, f0_on=False)
    result = [
        ("identity 959, slot 1", [("config", nr)] + identity_pair_slot(nr, 959, 1)),
        ("identity 177, slot 2", [("config", nr)] + identity_pair_slot(nr, 177, 2)),
        ("NR slot 127", [("config", nr)] + identity_pair_slot(nr, 1023, 127)),
    ]
    for draw in range(draws):
        cfg = random_nr_config(rng)
        steps = [("config", cfg)]
        for _ in range(2):
            steps += random_slot(cfg, rng, rng.randrange(NR_IDENTITIES), rng.randrange(128), wrong=0.1)
        result.append(("NR draw %d" % draw, steps))
    for draw in range(draws):
        steps = [("config", lte)]
        for _ in range(2):
            steps += random_slot(lte, rng, rng.randrange(LTE_IDENTITIES), rng.randrange(128), wrong=0.1)
        result.append(("LTE draw %d" % draw, steps))
    result.append(("LTE identities 504 to 511 skipped", [("config", lte)] + identity_pair_slot(lte, 507, 3)))

    # Information at the deciding figure and one eighth below it, ending on each mask size.
    for size in range(1, 13):
        for total in (DECIDING_INFORMATION, DECIDING_INFORMATION - 1):
            steps = information_slot(rng, rng.randrange(NR_IDENTITIES), rng.randrange(128), size, total)
            result.append(("information %d ending on %d hops" % (total, size), steps))

    # A slot whose ties stay open until the next slot starts.
    open_slot = identity_pair_slot(nr, 300, 5)[:5]
    result.append(("new slot settles the last", [("config", nr)] + open_slot + identity_pair_slot(nr, 44, 6)))

    # A tied symbol whose entries the queue head drops never becomes ready.
    # The head drops them only while the search is idle, so the scenario is not queued.
    plain = identity_pair_slot(nr, 612, 9)
    cleared = plain[:3] + [("clear", 1), ("check",)] + plain[3:]
    result.append(("cleared symbol stays cleared", [("config", nr)] + cleared))
    return result


def queued(steps):
    """The same items, with no wait for the search between them."""
    if any(step[0] == "clear" for step in steps):
        return None
    result = []
    for step in steps:
        if step[0] == "check":
            continue
        result += [step, ("wait", QUEUED_SPACING)]
    return result + [("check",)]


def commands(steps, spacing=SPACING):
    """Command lines, the expected tables and the model's disagreements of a scenario."""
    lines = ["reset"]
    expected = []
    disagreements = []
    reference = None
    for step in steps:
        kind = step[0]
        if kind == "config":
            if reference is not None:
                disagreements += reference.disagreements
            reference = Reference(step[1])
            lines.append("config " + step[1].words())
        elif kind == "slot":
            reference.new_slot(step[1])
            lines += ["event 1 %d 0 0 0 0 0 1" % step[1], "wait %d" % spacing]
        elif kind == "estimate":
            _, symbol, mask, first, voted = step
            last = symbol == LAST_SYMBOL
            reference.add(symbol, mask, first, voted)
            if last:
                reference.finalize()
            lines += ["event 0 %d 1 %d %d %x %d %d" % (reference.slot, symbol, last, mask, first, voted),
                      "wait %d" % spacing]
        elif kind == "last":
            reference.finalize()
            lines += ["event 0 %d 0 0 1 0 0 1" % reference.slot, "wait %d" % spacing]
        elif kind == "clear":
            reference.clear(step[1])
            lines.append("clear %d" % step[1])
        elif kind == "wait":
            lines.append("wait %d" % step[1])
        elif kind == "check":
            lines += ["idle", "table"]
            expected.append(reference.table())
    return lines, expected, disagreements + reference.disagreements


def overload(rng):
    """Launches one engine time apart: items beyond the queue keep their own estimates, and the
    slot still settles every tied symbol. The outcome depends on timing, so only that is checked."""
    cfg = Config()
    lines = ["reset", "config " + cfg.words(), "event 1 7 0 0 0 0 0 1", "wait %d" % SPACING]
    for symbol in range(1, 12):
        mask = (1 << rng.randrange(12)) | (1 << rng.randrange(12)) | 1
        lines += ["event 0 7 1 %d 0 %x 0 1" % (symbol, mask), "wait %d" % SPACING]
    lines += ["event 0 7 0 0 1 0 0 1", "idle", "table"]
    lines += ["clear %d" % symbol for symbol in range(1, 12)]
    # A full queue at a new slot gives the search up and starts the slot afresh.
    for symbol in range(1, 6):
        lines += ["event %d 8 1 %d 0 ff 0 1" % (symbol == 1, symbol), "wait %d" % SPACING]
    lines += ["event 1 9 0 0 0 0 0 1", "idle", "table"]
    ready_all = "%04x" % (((1 << 12) - 1) & ~1)
    return lines, [ready_all, "%04x" % 0x3E]


def run_commands(binary, folder, name, lines, timeout):
    path = os.path.join(folder, name.replace(" ", "_").replace(",", "") + ".txt")
    with open(path, "w") as out:
        out.write("\n".join(lines) + "\n")
    try:
        result = subprocess.run([binary, "+commands=" + path], capture_output=True, text=True, timeout=timeout)
        output = result.stdout.splitlines()
    except subprocess.TimeoutExpired:
        output = ["ERROR no end within %g s" % timeout]
    problems = [line for line in output if line.startswith("ERROR")]
    if not any(line.startswith("DONE") for line in output):
        problems.append("bench gave no end")
    tables = [line.rsplit(" busy", 1)[0] for line in output if line.startswith("TABLE")]
    busy = [line for line in output if line.startswith("TABLE") and not line.endswith("busy 0")]
    if busy:
        problems.append("%d tables taken while the search was busy" % len(busy))
    return tables, problems


def main():
    parser = argparse.ArgumentParser(description="Hopping identity search unit bench against a reference.")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--draws", type=int, default=4)
    parser.add_argument("--timeout", type=float, default=120.0)
    parser.add_argument("--build", default=os.path.join(ROOT, "build", "identity_unit"))
    args = parser.parse_args()

    build = os.path.abspath(args.build)
    sources = [os.path.join(ROOT, name) for name in SOURCES] + [os.path.join(HERE, "identity_tb.sv")]
    binary = unit_sim.build("identity_tb", sources, os.path.join(build, "obj"))

    # The reference must give the hops of identity 959 that the standard gives.
    truth = predictions(Config(f1_length=14), 1)[959]
    passed = tuple(int(hop) for hop in truth) == HOPS_959
    print("%s reference hops of identity 959 in slot 1" % ("PASS" if passed else "FAIL"))
    reference = Reference(Config())
    reference.new_slot(1)
    left = []
    for symbol in range(1, 12):
        reference.add(symbol, *pair_mask(HOPS_959[symbol]))
        left.append(len(reference.consistent()[0]))
    narrowed = left.index(1) + 1 if 1 in left else None
    print("%s identities left after each tied symbol of identity 959: %s" % ("PASS" if narrowed else "FAIL",
                                                                            " ".join(map(str, left))))
    passed &= bool(narrowed) and reference.consistent()[0].tolist() == [959]

    rng = random.Random(args.seed)
    for name, steps in scenarios(rng, args.draws):
        for mode, plan in (("one at a time", steps), ("queued", queued(steps))):
            if plan is None:
                continue
            lines, expected, disagreements = commands(plan)
            tables, problems = run_commands(binary, build, "%s %s" % (name, mode), lines, args.timeout)
            problems += disagreements
            if tables != expected:
                problems.append("%d tables, %d expected" % (len(tables), len(expected)))
                for got, want in zip(tables, expected):
                    if got != want:
                        problems.append("got %s, expected %s" % (got, want))
                        break
            print("%s %s, %s (%d tables)" % ("FAIL" if problems else "PASS", name, mode, len(expected)))
            for problem in problems[:4]:
                print("    " + problem)
            passed &= not problems

    lines, expected = overload(rng)
    tables, problems = run_commands(binary, build, "overload", lines, args.timeout)
    ready = [table.split()[1] for table in tables]
    if ready != expected:
        problems.append("ready bits %s, expected %s" % (" ".join(ready), " ".join(expected)))
    print("%s overload and give-up" % ("FAIL" if problems else "PASS"))
    for problem in problems[:4]:
        print("    " + problem)
    passed &= not problems

    print("IDENTITY UNIT %s" % ("PASS" if passed else "FAIL"))
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
