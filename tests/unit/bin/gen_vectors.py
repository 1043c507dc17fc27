import argparse
import pathlib
import sys

import numpy as np

ROOT = pathlib.Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT / "model"))

from fdeq import arith  # noqa: E402

POINTS = arith.POINTS
OP_INIT = 0
OP_SWEEP = 1
OP_WORDS = 8


def signed16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


def pack(re, im):
    return ((np.asarray(re, dtype=np.int64) & 0xFFFF) << 16) | (np.asarray(im, dtype=np.int64) & 0xFFFF)


class Sequence:
    """Runs the operations through the model in the order the bench issues them."""

    def __init__(self):
        self.chan_re = np.zeros(POINTS, dtype=np.int64)
        self.chan_im = np.zeros(POINTS, dtype=np.int64)
        self.spec = {0: (np.zeros(POINTS, dtype=np.int64), np.zeros(POINTS, dtype=np.int64)),
                     1: (np.zeros(POINTS, dtype=np.int64), np.zeros(POINTS, dtype=np.int64))}
        self.ops = []
        self.points = []
        self.expected = []
        self.scale_cases = set()

    def init(self, chan_init):
        self.chan_re = np.full(POINTS, signed16(chan_init), dtype=np.int64)
        self.chan_im = np.zeros(POINTS, dtype=np.int64)
        self.ops.append([OP_INIT, 0, 0, 0, 0, 0, chan_init & 0xFFFF, 0])
        self.points.append(np.zeros(POINTS, dtype=np.int64))
        self.expected.append(np.zeros(POINTS, dtype=np.int64))

    def sweep(self, slot, first, re, im, vbar=0, noise_var=0x100, lms_step=0x400):
        spec_re, spec_im = self.spec[slot]
        self.scale_cases |= scale_cases(self.chan_re, self.chan_im, 1024 if first else vbar, noise_var)
        out_re, out_im, spec_re, spec_im, chan_re, chan_im = arith.x_sweep(
            re, im, spec_re, spec_im, self.chan_re, self.chan_im, vbar, noise_var, lms_step, first)
        self.spec[slot] = (spec_re, spec_im)
        self.chan_re, self.chan_im = chan_re, chan_im
        self.ops.append([OP_SWEEP, slot, int(first), vbar, noise_var, lms_step, 0, 0])
        self.points.append(pack(re, im))
        self.expected.append(pack(out_re, out_im))

    def write(self, folder):
        folder.mkdir(parents=True, exist_ok=True)
        with open(folder / "ops.hex", "w") as handle:
            for op in self.ops:
                handle.writelines(f"{word:08x}\n" for word in op)
        for name, blocks in (("points.hex", self.points), ("expected.hex", self.expected)):
            with open(folder / name, "w") as handle:
                for block in blocks:
                    handle.writelines(f"{int(word):08x}\n" for word in block)
        with open(folder / "count.hex", "w") as handle:
            handle.write(f"{len(self.ops):08x}\n")


def uniform(rng, limit):
    return rng.integers(-limit, limit + 1, POINTS), rng.integers(-limit, limit + 1, POINTS)


def wide(rng):
    # magnitudes spread over every octave, so that D takes every leading-one position
    scale = 2.0 ** rng.uniform(0, 15, POINTS)
    re = np.clip(np.round(rng.normal(0, 1, POINTS) * scale), -32768, 32767).astype(np.int64)
    im = np.clip(np.round(rng.normal(0, 1, POINTS) * scale), -32768, 32767).astype(np.int64)
    return re, im


def extreme(rng):
    choices = np.array([-32768, -32767, 32767, 32766, 0, -1], dtype=np.int64)
    re = choices[rng.integers(0, len(choices), POINTS)]
    im = choices[rng.integers(0, len(choices), POINTS)]
    return re, im


def scenario_sweeps(rng):
    # three passes on each slot, the slots interleaved as consecutive blocks
    seq = Sequence()
    seq.init(0x2000)
    seq.sweep(0, True, *uniform(rng, 6000))
    seq.sweep(1, True, *uniform(rng, 6000))
    seq.sweep(0, False, *uniform(rng, 6000), vbar=int(rng.integers(0, 1024)))
    seq.sweep(1, False, *wide(rng), vbar=int(rng.integers(0, 1024)), lms_step=0x1800)
    seq.sweep(0, False, *wide(rng), vbar=int(rng.integers(0, 1024)), noise_var=0x0400)
    seq.sweep(1, False, *uniform(rng, 20000), vbar=1023, lms_step=0x0100)
    seq.init(0xE400)
    seq.sweep(0, True, *wide(rng), noise_var=0x0020)
    seq.sweep(0, False, *wide(rng), vbar=int(rng.integers(0, 2048)), lms_step=0x3000)
    return seq


def scenario_saturation(rng):
    seq = Sequence()
    seq.init(0x7FFF)
    seq.sweep(0, True, *extreme(rng), noise_var=0xFFFF)
    seq.sweep(0, False, *extreme(rng), vbar=2047, noise_var=0xFFFF, lms_step=0xFFFF)
    seq.sweep(0, False, *extreme(rng), vbar=2047, noise_var=0, lms_step=0xFFFF)
    seq.init(0x8000)
    seq.sweep(1, True, *extreme(rng), noise_var=0)
    seq.sweep(1, False, *extreme(rng), vbar=2047, noise_var=0x8000, lms_step=0x8000)
    seq.sweep(1, False, *wide(rng), vbar=1024, noise_var=0x0001, lms_step=0xFFFF)
    return seq


def scenario_small(rng):
    # D below 256 before the clamp: small channel, little noise
    seq = Sequence()
    seq.init(0x0000)
    seq.sweep(1, True, *uniform(rng, 3000), noise_var=0)
    seq.sweep(1, False, *uniform(rng, 3000), vbar=5, noise_var=0, lms_step=0x0040)
    seq.init(0x0010)
    seq.sweep(0, True, *uniform(rng, 32767), noise_var=0x00FF)
    seq.sweep(0, False, *uniform(rng, 400), vbar=1, noise_var=0x0080, lms_step=0x0200)
    seq.init(0x0200)
    seq.sweep(0, True, *uniform(rng, 100), noise_var=0x0010)
    seq.sweep(0, False, *uniform(rng, 100), vbar=0, noise_var=0, lms_step=0)
    # a channel near 0.2 with no noise gives a weight beyond 16 bits
    seq.init(0x0600)
    seq.sweep(1, True, *uniform(rng, 20000), noise_var=0)
    seq.sweep(1, False, *uniform(rng, 2000), vbar=1024, noise_var=0, lms_step=0x0100)
    return seq


def scenario_scale(rng):
    # LMS_STEP 0 keeps u_chan, so the weight scale follows from CHAN_INIT, V and NOISE_VAR alone
    seq = Sequence()
    seq.init(0x2000)
    seq.sweep(0, True, *uniform(rng, 6000))
    seq.sweep(0, False, *uniform(rng, 6000), vbar=1, noise_var=0x0100, lms_step=0)
    seq.sweep(0, False, *uniform(rng, 6000), vbar=2, noise_var=0x00F0, lms_step=0)
    seq.sweep(0, False, *uniform(rng, 6000), vbar=2, noise_var=0x00F1, lms_step=0)
    seq.init(0x1390)
    seq.sweep(1, True, *uniform(rng, 6000))
    seq.sweep(1, False, *uniform(rng, 6000), vbar=1, noise_var=0x0100, lms_step=0)
    seq.sweep(1, False, *uniform(rng, 6000), vbar=2, noise_var=0x0010, lms_step=0)
    return seq


SCENARIOS = {
    "sweeps": scenario_sweeps,
    "saturation": scenario_saturation,
    "small": scenario_small,
    "scale": scenario_scale,
}

# weight scale cases that the scenarios together must reach
SCALE_CASES = ("signal below 4", "at the limit", "above the limit", "signal below 256", "signal of 256 or more")


def scale_cases(chan_re, chan_im, v, noise_var):
    power = int(arith.rnd(int(np.sum(arith.rnd(chan_re * chan_re + chan_im * chan_im, 13))), 9))
    signal = int(arith.rnd(power * int(v), 10))
    scale = arith.gain_scale(chan_re, chan_im, v, noise_var)
    if signal < 4:
        return {"signal below 4"}
    reached = {"signal below 256" if signal < 256 else "signal of 256 or more"}
    exact = max(256, signal + int(noise_var)) * 1024 / signal
    if scale == arith.SCALE_LIMIT:
        reached.add("at the limit" if exact <= arith.SCALE_LIMIT else "above the limit")
    return reached


def main():
    parser = argparse.ArgumentParser(description="bin_unit bench vectors from the reference model")
    parser.add_argument("folder", type=pathlib.Path)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--corrupt", action="store_true",
                        help="flip one expected bit, to see the bench fail")
    parser.add_argument("--skip", nargs="*", default=[], help="leave scenarios out")
    args = parser.parse_args()
    reached = set()
    for number, (name, build) in enumerate(SCENARIOS.items()):
        if name in args.skip:
            continue
        seq = build(np.random.default_rng(args.seed * 100 + number))
        reached |= seq.scale_cases
        if args.corrupt:
            seq.expected[-1][137] ^= 1 << 20
        seq.write(args.folder / name)
    missing = [case for case in SCALE_CASES if case not in reached]
    if missing:
        raise SystemExit("weight scale cases not reached: " + ", ".join(missing))
    print(" ".join(SCENARIOS))


if __name__ == "__main__":
    main()
