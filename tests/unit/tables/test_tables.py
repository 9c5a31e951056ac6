import itertools
import re
import sys
import traceback
from pathlib import Path

import numpy as np

ROOT = Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT / "model"))
from eridanus_model import rm, sequences  # noqa: E402

TABLES = {"NR": sequences.NR_PHI, "LTE": sequences.LTE_PHI}
PHASES = (-3, -1, 1, 3)

# These bounds are properties of our tables and not figures of the standards. Each sits a
# little above the worst row we measure (2.80 dB NR, 4.09 dB LTE).
PAPR_LIMIT_DB = {"NR": 3.0, "LTE": 4.25}
OVERSAMPLING = 64

# Specification, detector section, table of wrong-group shares
WRONG_GROUP_SHARES = {"NR": (0.514, 0.698), "LTE": (0.456, 0.665)}

# Smallest nonzero codeword weight for A = 1 to 11
DISTANCE_32 = (32, 16, 16, 16, 16, 16, 12, 12, 12, 12, 10)
DISTANCE_20 = (20, 10, 8, 8, 8, 8, 6, 6, 6, 6, 4)


def papr_db(phi):
    time = np.fft.ifft(np.exp(1j * np.pi / 4 * np.array(phi)), 12 * OVERSAMPLING)
    power = np.abs(time) ** 2
    return 10 * np.log10(power.max() / power.mean())


def quadrants(phi):
    return tuple(((value - 1) // 2) % 4 for value in phi)


def minimum_distances(rows):
    """Smallest codeword weight for A = 1 to 11, from all 2^A payloads."""
    basis = np.array(rm.BASIS[:rows], dtype=np.int64)
    distances = []
    for a in range(1, rm.COLUMNS + 1):
        payloads = np.array(list(itertools.product((0, 1), repeat=a))[1:], dtype=np.int64)
        weights = (payloads @ basis[:, :a].T % 2).sum(axis=1)
        distances.append(int(weights.min()))
    return tuple(distances)


# BASE SEQUENCES

def test_base_sequence_shape():
    for name, table in TABLES.items():
        assert len(table) == sequences.GROUPS == 30, name
        for group, row in enumerate(table):
            assert len(row) == sequences.LENGTH == 12, (name, group)
            assert set(row) <= set(PHASES), (name, group, row)


def test_base_sequences_distinct():
    # Every row, turned by any cyclic shift of its REs and any multiple of 90 degrees, must
    # differ from every other such variant, 1,440 per table.
    for name, table in TABLES.items():
        assert len(set(table)) == len(table), name
        seen = {}
        for group, row in enumerate(table):
            steps = quadrants(row)
            for shift in range(12):
                for turn in range(4):
                    variant = tuple((q + turn) % 4 for q in steps[shift:] + steps[:shift])
                    assert variant not in seen, (name, group, shift, turn, "equals group", seen.get(variant))
                    seen[variant] = group

        variants = np.array(list(seen))
        groups = np.array(list(seen.values()))
        apart = (variants[:, None, :] != variants[None, :, :]).sum(axis=2)
        closest = apart[groups[:, None] != groups[None, :]].min()
        print(f"     {name} rows of different groups differ in at least {closest} REs under any shift and turn")


def test_base_sequence_papr():
    for name, table in TABLES.items():
        worst = max(range(len(table)), key=lambda group: papr_db(table[group]))
        print(f"     {name} PAPR at most {papr_db(table[worst]):.2f} dB (group {worst})")
        for group, row in enumerate(table):
            assert papr_db(row) <= PAPR_LIMIT_DB[name], (name, group, round(papr_db(row), 3))


def test_wrong_group_shares():
    for name, table in TABLES.items():
        symbols = np.exp(1j * np.pi / 4 * np.array(table))
        single = pair = 0.0
        for first, second in itertools.permutations(range(len(table)), 2):
            energy = np.sort(np.abs(np.fft.fft(symbols[first] * np.conj(symbols[second]))) ** 2)[::-1]
            single = max(single, energy[0] / energy.sum())
            pair = max(pair, (energy[0] + energy[1]) / energy.sum())
        print(f"     {name} wrong-group share {single:.4f} single, {pair:.4f} pair")
        assert (round(single, 3), round(pair, 3)) == WRONG_GROUP_SHARES[name], name


# REED-MULLER BASIS

def test_rm_basis_shape():
    assert len(rm.BASIS) == rm.ROWS == 32
    for row in rm.BASIS:
        assert len(row) == rm.COLUMNS == 11 and set(row) <= {0, 1}, row


def test_rm_32_distance():
    found = minimum_distances(rm.ROWS)
    print(f"     (32, A) minimum distance for A = 1 to 11: {found}")
    assert found == DISTANCE_32, found


def test_rm_20_distance():
    found = minimum_distances(rm.LTE_ROWS)
    print(f"     (20, A) minimum distance for A = 1 to 11: {found}")
    assert found == DISTANCE_20, found


# RTL COPIES

def test_phase_rom_matches_model():
    text = (ROOT / "rtl" / "corr_phase_rom.sv").read_text()
    assert text == sequences.rom_verilog(), "rtl/corr_phase_rom.sv differs from what sequences.py writes"

    # The quadrant q of RE n stands for 45 + 90 q degrees, which must be phi pi / 4.
    words = {int(index): int(word, 16) for index, word in re.findall(r"6'd(\d+): word = 24'h([0-9a-f]{6});", text)}
    assert len(words) == 60, sorted(words)
    for lte, (name, table) in enumerate(TABLES.items()):
        for group, row in enumerate(table):
            word = words[32 * lte + group]
            for n, phi in enumerate(row):
                quadrant = (word >> (2 * n)) & 3
                assert abs(np.exp(1j * np.pi / 4 * (1 + 2 * quadrant)) - np.exp(1j * np.pi / 4 * phi)) < 1e-9, (
                    name, group, n)


def test_rm_decoder_basis_matches_model():
    text = (ROOT / "rtl" / "rm_decoder.sv").read_text()
    body = re.search(r"BASIS \[0:31\] = '\{([^}]*)\}", text).group(1)
    words = re.findall(r"11'b([01]{11})", body)
    assert len(words) == 32, len(words)
    for row, word in enumerate(words):
        columns = tuple(int(bit) for bit in reversed(word))
        assert columns == rm.BASIS[row], (row, word)


def main():
    tests = [value for name, value in sorted(globals().items()) if name.startswith("test_")]
    failed = 0
    for test in tests:
        try:
            test()
            print(f"ok   {test.__name__}")
        except Exception:
            failed += 1
            print(f"FAIL {test.__name__}")
            traceback.print_exc()
    print(f"{len(tests) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
