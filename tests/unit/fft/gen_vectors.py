#!/usr/bin/env python3
"""Write the transform engine bench's program: step cases with their inputs and the
expected results of the reference model's arithmetic."""

import argparse
import pathlib
import sys

import numpy as np

ROOT = pathlib.Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT / "model"))

from fdeq import arith  # noqa: E402

F0 = 0
SOFT = 1
IFFT = 2
END = 15

# sweep on the other slot during the step
SWEEP_NONE = 0
SWEEP_RANDOM = 1
SWEEP_ALWAYS = 2


def twos(value, bits):
    return int(value) & ((1 << bits) - 1)


def signed(value, bits):
    value = int(value) & ((1 << bits) - 1)
    return value - (1 << bits) if value >> (bits - 1) else value


def point_word(re, im):
    return (twos(re, 16) << 16) | twos(im, 16)


def ring_window(ring_i, ring_q, ring_base, zero_hist, fut_count):
    re = np.zeros(arith.POINTS, dtype=np.int64)
    im = np.zeros(arith.POINTS, dtype=np.int64)
    for n in range(arith.POINTS):
        if n >= 448 and zero_hist:
            continue
        if 384 <= n < 448 and n - 384 >= fut_count:
            continue
        position = (128 * ring_base + (n if n < 448 else n - 512)) % 1024
        re[n] = ring_i[position]
        im[n] = ring_q[position]
    return arith.input_points(re, im)


def soft_window(words, tail, zero_hist):
    symbols = np.zeros(arith.POINTS, dtype=np.int64)
    for n in range(arith.BLOCK):
        symbols[n] = signed(words[n % 128] >> (10 * (n // 128)), 10)
    if not zero_hist:
        symbols[448:] = tail
    return arith.input_points(symbols)


class Program:
    def __init__(self, rng):
        self.rng = rng
        self.words = []
        self.tail = np.zeros(64, dtype=np.int64)
        self.soft = [int(w) for w in rng.integers(0, 1 << 32, 512, dtype=np.uint64)]

    def header(self, kind, slot, ring_base=0, zero_hist=0, fut_count=64, write_tail=0,
               last_pass=0, sweep=SWEEP_NONE, ring_refusal=0, soft_refusal=0, chain=0):
        self.words += [kind, slot, ring_base, zero_hist, fut_count, write_tail, last_pass,
                       sweep, ring_refusal, soft_refusal, chain]

    def f0(self, slot, ring_base, zero_hist, fut_count, scale=511, **options):
        self.header(F0, slot, ring_base, zero_hist, fut_count, **options)
        ring_i = self.rng.integers(-scale - 1, scale + 1, 1024)
        ring_q = self.rng.integers(-scale - 1, scale + 1, 1024)
        sync = self.rng.integers(0, 2, 1024)
        self.words += [(int(s) << 20) | (twos(i, 10) << 10) | twos(q, 10)
                       for s, i, q in zip(sync, ring_i, ring_q)]
        re, im = ring_window(ring_i, ring_q, ring_base, zero_hist, fut_count)
        out_re, out_im = arith.forward_transform(re, im)
        self.words += [point_word(r, i) for r, i in zip(out_re, out_im)]

    def f0_tone(self, slot, ring_base, **options):
        # a full-scale tone plus offset saturates the later stages
        self.header(F0, slot, ring_base, 0, 64, **options)
        t = np.arange(1024)
        ring_i = np.clip(np.round(400 + 111 * np.cos(2 * np.pi * 4 * t / 512)), -512, 511).astype(np.int64)
        ring_q = np.clip(np.round(-400 + 111 * np.sin(2 * np.pi * 4 * t / 512)), -512, 511).astype(np.int64)
        self.words += [(twos(i, 10) << 10) | twos(q, 10) for i, q in zip(ring_i, ring_q)]
        re, im = ring_window(ring_i, ring_q, ring_base, 0, 64)
        out_re, out_im = arith.forward_transform(re, im)
        self.words += [point_word(r, i) for r, i in zip(out_re, out_im)]

    def soft_fft(self, slot, zero_hist, write_tail, **options):
        self.header(SOFT, slot, zero_hist=zero_hist, write_tail=write_tail, **options)
        words = [int(w) for w in self.rng.integers(0, 1 << 32, 128, dtype=np.uint64)]
        for word, value in enumerate(words):
            self.soft[256 * slot + word] = value
        self.words += self.soft
        re, im = soft_window(words, self.tail, zero_hist)
        out_re, out_im = arith.forward_transform(re, im)
        self.words += [point_word(r, i) for r, i in zip(out_re, out_im)]
        if write_tail:
            self.tail = np.array([signed(words[64 + i] >> 20, 10) for i in range(64)], dtype=np.int64)

    def ifft(self, slot, last_pass, scale=32767, offset=0, **options):
        self.header(IFFT, slot, last_pass=last_pass, **options)
        re = np.clip(self.rng.integers(-scale - 1, scale + 1, arith.POINTS) + offset, -32768, 32767)
        im = np.clip(self.rng.integers(-scale - 1, scale + 1, arith.POINTS) + offset, -32768, 32767)
        self.words += [point_word(r, i) for r, i in zip(re, im)]
        self.words += self.soft
        out_re, _ = arith.inverse_transform(re, im)
        self.store_fields(slot, last_pass, arith.output_fields(out_re))
        self.words += self.soft

    def f0_then_ifft(self, slot, ring_base, zero_hist, fut_count, last_pass, **options):
        # the inverse step starts in the cycle of the forward step's eng_done
        self.header(F0, slot, ring_base, zero_hist, fut_count, last_pass=last_pass, chain=1, **options)
        ring_i = self.rng.integers(-512, 512, 1024)
        ring_q = self.rng.integers(-512, 512, 1024)
        self.words += [(twos(i, 10) << 10) | twos(q, 10) for i, q in zip(ring_i, ring_q)]
        self.words += self.soft
        re, im = ring_window(ring_i, ring_q, ring_base, zero_hist, fut_count)
        out_re, _ = arith.inverse_transform(*arith.forward_transform(re, im))
        self.store_fields(slot, last_pass, arith.output_fields(out_re))
        self.words += self.soft

    def store_fields(self, slot, last_pass, z):
        for n in range(128):
            word = 256 * slot + 128 * last_pass + n
            fields = twos(z[n], 10) | (twos(z[n + 128], 10) << 10) | (twos(z[n + 256], 10) << 20)
            self.soft[word] = (self.soft[word] & 0xC0000000) | fields

    def write(self, path):
        self.words.append(END)
        path.write_text("".join(f"{w & 0xFFFFFFFF:08x}\n" for w in self.words))


def build(seed):
    rng = np.random.default_rng(seed)
    program = Program(rng)

    # quiet runs give the step lengths
    program.f0(0, 3, 0, 64)
    program.f0(1, 5, 0, 64, sweep=SWEEP_ALWAYS)
    program.soft_fft(0, 1, 1)
    program.soft_fft(1, 0, 1, sweep=SWEEP_ALWAYS)
    program.ifft(0, 0)
    program.ifft(1, 0, sweep=SWEEP_ALWAYS)

    # refusals and sweeps at random
    program.f0(1, 7, 1, 17, sweep=SWEEP_RANDOM, ring_refusal=30)
    program.f0(0, 0, 0, 0, sweep=SWEEP_ALWAYS, ring_refusal=50)
    program.f0(1, 6, 1, 63, sweep=SWEEP_RANDOM, ring_refusal=10)
    program.f0_tone(0, 1, sweep=SWEEP_RANDOM, ring_refusal=20)
    program.soft_fft(1, 0, 0, sweep=SWEEP_RANDOM, soft_refusal=30)
    program.soft_fft(0, 0, 1, sweep=SWEEP_ALWAYS, soft_refusal=50)
    program.soft_fft(0, 1, 0, sweep=SWEEP_RANDOM, soft_refusal=20)
    program.ifft(1, 1, sweep=SWEEP_RANDOM, soft_refusal=30)
    program.ifft(0, 1, sweep=SWEEP_ALWAYS, soft_refusal=60)
    program.ifft(1, 0, scale=2000, offset=30000, sweep=SWEEP_RANDOM, soft_refusal=20)
    program.ifft(0, 0, scale=300, sweep=SWEEP_RANDOM, soft_refusal=10)
    program.f0_then_ifft(1, 2, 0, 40, 1, sweep=SWEEP_RANDOM, ring_refusal=20, soft_refusal=20)
    program.f0_then_ifft(0, 4, 1, 64, 0)
    return program


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("output", type=pathlib.Path)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    build(args.seed).write(args.output)


if __name__ == "__main__":
    main()
