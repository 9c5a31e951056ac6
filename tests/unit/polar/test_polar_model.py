import re
import sys
import traceback
from pathlib import Path

import numpy as np
from py3gpp.helper import generate_5g_ranking
from py3gpp.nrCRCEncode import nrCRCEncode

sys.path.insert(0, str(Path(__file__).resolve().parents[3] / "model"))
from eridanus_model import polar, soft  # noqa: E402


def transmit(rng, payload, a, e, snr_db, scale=16):
    code = soft.polar_code(a, e)
    x = polar.encode(payload, code.log2n, e)
    bits = np.array([x[d] for d in soft.polar_positions(e, code)])
    noise = 10 ** (-snr_db / 20) * rng.standard_normal(len(bits))
    received = np.clip(np.round(((1 - 2 * bits) + noise) * scale), -128, 127).astype(int)
    return code.log2n, soft.recover(list(received), a, e)


def test_information_set_without_rate_matching():
    for log2n in range(5, 11):
        n = 1 << log2n
        for a in (20, 40, 64):
            k = a + 11
            if k > n:
                continue
            _, reference = generate_5g_ranking(k, n)
            assert polar.Construction(log2n, a, n).info_indices() == sorted(int(i) for i in reference)


def test_crc_matches_py3gpp():
    for length in (6, 11):
        rng = np.random.default_rng(length)
        for _ in range(20):
            bits = rng.integers(0, 2, 40)
            assert polar.attach_crc(bits.tolist(), length) == nrCRCEncode(bits, str(length)).ravel().tolist()


def test_parity_check_positions():
    # A = 15, E = 400: n_PC = 3 with one at the minimum row weight.
    code = polar.Construction(8, 15, 400)
    assert (code.n_pc, code.n_wm) == (3, 1)
    parity = [i for i, t in enumerate(code.types) if t == polar.PARITY]
    info = code.info_indices()
    assert len(parity) == 3 and len(info) == 21
    rank = polar.reliability_rank()
    chosen = sorted(info + parity, key=lambda i: rank[i], reverse=True)
    assert set(chosen[-2:]) <= set(parity)
    most_reliable = chosen[:21]
    weight = [bin(i).count("1") for i in most_reliable]
    assert most_reliable[weight.index(min(weight))] in parity


def test_rtl_constants_match_the_tables():
    text = (Path(__file__).resolve().parents[3] / "rtl" / "polar_construct.sv").read_text()
    starts = re.search(r"SCAN_START \[8\] = '\{([^}]*)\}", text).group(1)
    starts = [int(value) for value in re.findall(r"10'd(\d+)", starts)]
    sequence = polar.reliability_sequence()
    for log2n in range(5, 11):
        expected = max(p for p in range(1024) if sequence[p] < 1 << log2n)
        assert starts[log2n - 5] == expected
    inverse = re.search(r"BLOCK_INVERSE \[32\] = '\{([^}]*)\}", text).group(1)
    assert [int(value) for value in re.findall(r"5'd(\d+)", inverse)] == list(soft.SUBBLOCK_INVERSE)


def test_shortened_bits_are_zero():
    rng = np.random.default_rng(3)
    for _ in range(30):
        a = int(rng.integers(12, 65))
        e = int(rng.integers(a + 20, 900))
        code = soft.polar_code(a, e)
        if code.mode != soft.SHORTENING:
            continue
        x = polar.encode([int(b) for b in rng.integers(0, 2, a)], code.log2n, e)
        for d in range(code.n):
            if soft.circular_position(d, code.log2n) >= e:
                assert x[d] == 0


def test_noiseless_codewords_decode():
    rng = np.random.default_rng(4)
    for log2n, a, e in [(5, 12, 30), (6, 19, 50), (7, 30, 100), (8, 15, 400), (9, 50, 480), (10, 64, 1100)]:
        payload = [int(b) for b in rng.integers(0, 2, a)]
        llrs = [40 if bit == 0 else -40 for bit in polar.encode(payload, log2n, e)]
        decoded, crc_ok, metric = polar.decode(llrs, log2n, a, e)
        assert crc_ok and decoded == payload and metric == 0


def test_moderate_snr_decodes():
    rng = np.random.default_rng(5)
    failures = 0
    trials = 60
    for _ in range(trials):
        a = int(rng.integers(12, 65))
        e = int(rng.integers(3 * a, 4 * a + 100))
        payload = [int(b) for b in rng.integers(0, 2, a)]
        log2n, llrs = transmit(rng, payload, a, e, snr_db=1.0)
        decoded, crc_ok, _ = polar.decode(llrs, log2n, a, e)
        failures += not (crc_ok and decoded == payload)
    assert failures <= 1, f"{failures} of {trials} codewords failed"


def test_crc_flags_garbage():
    rng = np.random.default_rng(6)
    passed = 0
    for _ in range(30):
        llrs = list(rng.integers(-20, 21, 256))
        _, crc_ok, _ = polar.decode(llrs, 8, 40, 300)
        passed += crc_ok
    assert passed <= 1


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
