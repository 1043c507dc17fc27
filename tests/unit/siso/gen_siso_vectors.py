"""Decoder cases and their expected u_soft fields from the reference model."""

import argparse
import pathlib
import sys

import numpy as np

ROOT = pathlib.Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT / "model"))

from fdeq import arith  # noqa: E402

BLOCK = arith.BLOCK
HEADER_WORDS = 8
CASE_WORDS = HEADER_WORDS + 2 * BLOCK


def coded_block(rng, noise, sync_start, sync_len):
    """An ATSC-coded block at 48 per level, with binary sync symbols and white noise."""
    encoders = [arith.TrellisEncoder() for _ in range(12)]
    levels = np.zeros(BLOCK, dtype=np.int64)
    for position in range(BLOCK):
        if sync_start <= position < sync_start + sync_len:
            levels[position] = 5 if rng.integers(2) else -5
        else:
            level, _, _ = encoders[position % 12].encode(int(rng.integers(2)), int(rng.integers(2)))
            levels[position] = level
    values = 48 * levels + np.round(rng.normal(0.0, noise, BLOCK)).astype(np.int64)
    return np.clip(values, -512, 511)


def uniform_block(rng):
    return rng.integers(-512, 512, BLOCK)


def case_list(rng):
    coded = coded_block(rng, 40.0, BLOCK, 0)
    noisy = coded_block(rng, 90.0, BLOCK, 0)
    segment = coded_block(rng, 40.0, 100, 4)
    field = coded_block(rng, 40.0, 0, 300)
    tail = coded_block(rng, 40.0, 200, 184)
    edge = coded_block(rng, 60.0, 382, 4)
    # (name, z, slot, last pass, sync start, sync length, llr scale, flags: 1 port traffic, 2 reset part way first)
    return [
        ("coded", coded, 0, 0, 0, 0, 0x0800, 0),
        ("coded_last", coded, 1, 1, 0, 0, 0x0800, 0),
        ("segment", segment, 0, 0, 100, 4, 0x0800, 0),
        ("segment_last", segment, 1, 1, 100, 4, 0x0800, 0),
        ("field_head", field, 1, 0, 0, 300, 0x0800, 0),
        ("run_to_end", tail, 0, 0, 200, 184, 0x0600, 0),
        ("run_past_end", edge, 1, 0, 382, 4, 0x0800, 0),
        ("run_past_end_last", edge, 0, 1, 382, 4, 0x0800, 0),
        ("all_sync", field, 0, 0, 0, 384, 0x0800, 0),
        ("start_beyond", noisy, 1, 0, 400, 4, 0x0800, 0),
        ("noisy", noisy, 0, 0, 0, 0, 0x0a00, 0),
        ("uniform_big_scale", uniform_block(rng), 1, 1, 0, 0, 0xffff, 0),
        ("uniform_small_scale", uniform_block(rng), 0, 0, 0, 0, 0x0001, 0),
        ("uniform", uniform_block(rng), 1, 0, 37, 4, 0x1234, 0),
        ("traffic", segment, 0, 0, 100, 4, 0x0800, 1),
        ("traffic_last", noisy, 1, 1, 250, 4, 0x0800, 1),
        ("reset_then_run", segment, 1, 0, 100, 4, 0x0800, 2),
    ]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", type=pathlib.Path)
    parser.add_argument("--seed", type=int, default=5)
    parser.add_argument("--break-case", type=int, default=-1,
                        help="flip one expected field of this case, to see the bench fail")
    args = parser.parse_args()

    rng = np.random.default_rng(args.seed)
    words = []
    names = []
    for number, (name, z, slot, last, sync_start, sync_len, scale, traffic) in enumerate(case_list(rng)):
        fields, vbar = arith.siso_pass(z, sync_start, sync_len, bool(last), scale)
        fields = np.asarray(fields, dtype=np.int64) & 0x3FF
        if number == args.break_case:
            fields[7] ^= 1
        words += [slot, last, sync_start, sync_len, scale, int(vbar), traffic, number]
        words += [int(value) & 0x3FF for value in z]
        words += [int(value) for value in fields]
        names.append(name)

    args.folder.mkdir(parents=True, exist_ok=True)
    with open(args.folder / "siso_cases.hex", "w") as handle:
        handle.write(f"{len(names):08x}\n")
        for word in words:
            handle.write(f"{word:08x}\n")
    with open(args.folder / "siso_cases.txt", "w") as handle:
        for number, name in enumerate(names):
            handle.write(f"{number} {name}\n")
    print(f"{len(names)} cases in {args.folder / 'siso_cases.hex'}")


if __name__ == "__main__":
    main()
