#!/usr/bin/env python3
"""Writes polar decoder cases from the model: job fields, expected result, then the slot words."""

import argparse
import sys
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parents[3] / "model"))
from eridanus_model import polar, soft  # noqa: E402


def codeword_llrs(rng, payload, a, e, snr_db, scale):
    """Mother-code LLRs of one noisy transmission, after the soft path's rate recovery."""
    code = soft.polar_code(a, e)
    x = polar.encode(payload, code.log2n, e)
    bits = np.array([x[d] for d in soft.polar_positions(e, code)])
    noise = 10 ** (-snr_db / 20) * rng.standard_normal(len(bits))
    received = np.clip(np.round(((1 - 2 * bits) + noise) * scale), -128, 127).astype(int)
    return code.log2n, soft.recover(list(received), a, e)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--per-length", type=int, default=6, help="cases for each N from 32 to 1024")
    args = parser.parse_args()
    rng = np.random.default_rng(args.seed)
    lines = []
    for log2n in range(5, 11):
        n = 1 << log2n
        made = 0
        while made < args.per_length:
            # A of 19 or less (parity-check bits) only reaches N = 256.
            short = made % 3 == 0 and log2n <= 8
            a = int(rng.integers(12, 20 if short else 65))
            k = a + polar.crc_length(a)
            if k + 3 >= 2 * n:
                continue
            e = int(rng.integers(max(k + 3, n // 2), 2 * n))
            if soft.polar_code(a, e).log2n != log2n or not polar.Construction(log2n, a, e).valid:
                continue
            payload = [int(b) for b in rng.integers(0, 2, a)]
            snr_db = float(rng.uniform(-3, 4))
            scale = float(rng.choice([8, 16, 40]))
            _, llrs = codeword_llrs(rng, payload, a, e, snr_db, scale)
            decoded, crc_ok, metric = polar.decode(llrs, log2n, a, e)
            slot = int(rng.integers(0, 8))
            lines.append(f"{log2n} {a} {e} {slot} {int(crc_ok)} {metric} {polar.pack_payload(decoded):016x}")
            lines += [f"{word:016x}" for word in soft.slot_words(llrs)]
            made += 1
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
