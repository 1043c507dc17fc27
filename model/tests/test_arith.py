import unittest
from unittest import mock

import numpy as np

from fdeq import arith
from fdeq.arith import TrellisEncoder


def spectrum_from_points(re, im):
    # radix-2 pair of the X sweep, then the bins put back into natural order
    pair_sum = (re[0::2] + re[1::2]) + 1j * (im[0::2] + im[1::2])
    pair_diff = (re[0::2] - re[1::2]) + 1j * (im[0::2] - im[1::2])
    bins = np.empty(arith.POINTS, dtype=complex)
    bins[0::2] = pair_sum / 2
    bins[1::2] = pair_diff / 2
    spectrum = np.empty(arith.POINTS, dtype=complex)
    spectrum[arith.digit_reversal()] = bins
    return spectrum


def dft_error(transform, signal):
    re, im = arith.input_points(signal.real.astype(np.int64), signal.imag.astype(np.int64))
    out_re, out_im = transform(re, im)
    return np.abs(spectrum_from_points(out_re, out_im) - np.fft.fft(signal))


def flat_channel():
    return np.full(arith.POINTS, 8192, dtype=np.int64), np.zeros(arith.POINTS, dtype=np.int64)


def equalize_once(re, im, chan_re, chan_im, noise_var):
    points = arith.forward_transform(*arith.input_points(re, im))
    empty = np.zeros(arith.POINTS, dtype=np.int64)
    swept = arith.x_sweep(points[0], points[1], empty, empty, chan_re, chan_im,
                          0, noise_var, 0, True)
    out_re, _ = arith.inverse_transform(swept[0], swept[1])
    return arith.output_fields(out_re)


def coded_block(rng, sync_start, sync_len):
    encoders = [TrellisEncoder() for _ in range(12)]
    levels = np.zeros(arith.BLOCK, dtype=np.int64)
    bits = np.zeros((arith.BLOCK, 2), dtype=np.int64)
    for position in range(arith.BLOCK):
        if sync_start <= position < sync_start + sync_len:
            levels[position] = 5
            continue
        data = rng.integers(0, 2, 2)
        level, z2, z1 = encoders[position % 12].encode(int(data[0]), int(data[1]))
        levels[position] = level
        bits[position] = (z2, z1)
    return levels, bits


def llr_pair(fields):
    upper = (fields >> 5) & 31
    lower = fields & 31
    return np.where(upper > 15, upper - 32, upper), np.where(lower > 15, lower - 32, lower)


class Helpers(unittest.TestCase):
    def test_rnd_rounds_half_up(self):
        self.assertEqual(list(arith.rnd([-3, -2, -1, 0, 1, 2, 3], 1)), [-1, -1, 0, 0, 1, 1, 2])
        self.assertEqual(int(arith.rnd(5, 0)), 5)

    def test_sat(self):
        self.assertEqual(list(arith.sat([-40000, 40000, 12], 16)), [-32768, 32767, 12])

    def test_tables(self):
        self.assertEqual(int(arith.RECIP[0]), 512)
        self.assertEqual(int(arith.RECIP[255]), 257)
        self.assertEqual(int(arith.TANH[0]), 0)
        self.assertEqual(int(arith.TANH[63]), 64)
        self.assertEqual((int(arith.TW_RE[0]), int(arith.TW_IM[0])), (2048, 0))
        self.assertEqual((int(arith.TW_RE[128]), int(arith.TW_IM[128])), (0, -2048))
        self.assertEqual((int(arith.TW_RE[384]), int(arith.TW_IM[384])), (0, 2047))
        self.assertEqual((int(arith.TW_RE[64]), int(arith.TW_IM[64])), (1448, -1448))


class Transform(unittest.TestCase):
    def test_forward_is_dft_in_sample_units(self):
        rng = np.random.default_rng(11)
        for _ in range(4):
            signal = rng.integers(-255, 256, arith.POINTS) + 1j * rng.integers(-255, 256, arith.POINTS)
            error = dft_error(arith.forward_transform, signal)
            self.assertLess(error.max(), 6.0)
            self.assertLess(np.sqrt(np.mean(error ** 2)), 2.0)

    def test_dft_check_rejects_wrong_twiddle_sign(self):
        def conjugate_twiddles(re, im):
            saved = arith.TW_IM.copy()
            arith.TW_IM[:] = -saved
            try:
                return arith.forward_transform(re, im)
            finally:
                arith.TW_IM[:] = saved

        rng = np.random.default_rng(12)
        signal = rng.integers(-255, 256, arith.POINTS) + 1j * rng.integers(-255, 256, arith.POINTS)
        self.assertGreater(dft_error(conjugate_twiddles, signal).max(), 1000.0)

    def test_inverse_undoes_forward(self):
        rng = np.random.default_rng(13)
        re = rng.integers(-300, 301, arith.POINTS)
        im = rng.integers(-300, 301, arith.POINTS)
        fields = equalize_once(re, im, *flat_channel(), 0)
        self.assertLessEqual(np.abs(fields - re[:arith.BLOCK]).max(), 1)


class Sweep(unittest.TestCase):
    def test_x1_passes_spectrum_through_flat_channel(self):
        rng = np.random.default_rng(21)
        re = rng.integers(-2000, 2001, arith.POINTS)
        im = rng.integers(-2000, 2001, arith.POINTS)
        empty = np.zeros(arith.POINTS, dtype=np.int64)
        out = arith.x_sweep(re, im, empty, empty, *flat_channel(), 0, 0, 1024, True)
        self.assertTrue(np.array_equal(out[0][0::2] + out[0][1::2], 2 * out[2][0::2]))
        self.assertLessEqual(np.abs(out[0] - re).max(), 1)
        self.assertLessEqual(np.abs(out[1] - im).max(), 1)
        self.assertTrue(np.array_equal(out[4], flat_channel()[0]))

    def test_complex_channel_is_derotated(self):
        rng = np.random.default_rng(22)
        symbols = 48 * (2 * rng.integers(0, 8, arith.POINTS) - 7)
        taps = np.zeros(arith.POINTS, dtype=complex)
        taps[0] = 0.6 + 0.5j
        taps[3] = 0.3 - 0.2j
        received = np.fft.ifft(np.fft.fft(symbols) * np.fft.fft(taps))
        response = np.fft.fft(taps)[arith.digit_reversal()] * 8192
        fields = equalize_once(np.round(received.real).astype(np.int64),
                               np.round(received.imag).astype(np.int64),
                               np.round(response.real).astype(np.int64),
                               np.round(response.imag).astype(np.int64), 0)
        self.assertLessEqual(np.abs(fields - symbols[:arith.BLOCK]).max(), 3)

    def test_lms_moves_channel_toward_truth(self):
        rng = np.random.default_rng(23)
        soft = rng.integers(-4000, 4001, arith.POINTS) + 0
        spec = 2 * soft
        chan_re, chan_im = flat_channel()
        empty = np.zeros(arith.POINTS, dtype=np.int64)
        points = np.empty(arith.POINTS, dtype=np.int64)
        points[0::2] = soft[0::2] + soft[1::2]
        points[1::2] = soft[0::2] - soft[1::2]
        out = arith.x_sweep(points, empty, spec, empty, chan_re, chan_im, 512, 256, 3000, False)
        expected = 8192 + arith.rnd(arith.rnd(soft * soft, 16) * 3000, 12)
        self.assertTrue(np.array_equal(out[4], expected))
        self.assertTrue(np.all(out[5] == 0))
        self.assertTrue(np.array_equal(out[2], spec))


def own_symbol_weight(positions, vbar=100, noise_var=256, step=96):
    # change of z at each position when only its own soft symbol moves by step
    rng = np.random.default_rng(24)
    received = rng.integers(-300, 301, arith.POINTS)
    empty = np.zeros(arith.POINTS, dtype=np.int64)
    chan_re, chan_im = flat_channel()
    points = arith.forward_transform(*arith.input_points(received, empty))
    spec = arith.x_sweep(points[0], points[1], empty, empty, chan_re, chan_im, 0, noise_var, 0, True)[2:4]

    def fields(soft):
        points = arith.forward_transform(*arith.input_points(soft, empty))
        out = arith.x_sweep(points[0], points[1], spec[0], spec[1], chan_re, chan_im, vbar, noise_var, 0, False)
        return arith.output_fields(arith.inverse_transform(out[0], out[1])[0])

    soft = 48 * (2 * rng.integers(0, 8, arith.POINTS) - 7)
    soft[arith.BLOCK:] = 0
    base = fields(soft)
    weights = []
    for position in positions:
        moved = soft.copy()
        moved[position] += step
        weights.append((fields(moved)[position] - base[position]) / step)
    return np.array(weights)


class Extrinsic(unittest.TestCase):
    positions = (3, 100, 250, 380)

    def test_own_soft_symbol_drops_out(self):
        self.assertLess(np.abs(own_symbol_weight(self.positions)).max(), 0.03)

    def test_unscaled_weight_keeps_own_soft_symbol(self):
        # flat channel: gamma = 800 / 1056, so an unscaled weight leaves 1 - gamma of the prior
        with mock.patch.object(arith, 'gain_scale', return_value=1024):
            weights = own_symbol_weight(self.positions)
        self.assertTrue(np.all(np.abs(weights - 256 / 1056) < 0.03))

    def test_scale_is_reciprocal_of_gamma(self):
        # exact up to the reciprocal table, whose entries are within 2**-9 of the value
        chan_re, chan_im = flat_channel()
        for vbar, noise_var, signal in ((1024, 256, 8192), (100, 256, 800), (1024, 0, 8192), (3, 256, 24)):
            scale = arith.gain_scale(chan_re, chan_im, vbar, noise_var)
            exact = 1024 * (signal + noise_var) / signal
            self.assertLess(abs(scale - exact), exact / 512 + 0.5, (vbar, noise_var))
        self.assertEqual(arith.gain_scale(chan_re, chan_im, 1024, 256), 1056)

    def test_scale_limits(self):
        chan_re, chan_im = flat_channel()
        self.assertEqual(arith.gain_scale(chan_re, chan_im, 0, 256), arith.SCALE_LIMIT)
        self.assertEqual(arith.gain_scale(chan_re, chan_im, 1, 256), arith.SCALE_LIMIT)
        self.assertEqual(arith.gain_scale(chan_re, chan_im, 2, 240), arith.SCALE_LIMIT)
        self.assertEqual(arith.gain_scale(chan_re, chan_im, 2, 241), arith.SCALE_LIMIT)
        self.assertLess(arith.gain_scale(chan_re, chan_im, 3, 256), arith.SCALE_LIMIT)


class Siso(unittest.TestCase):
    def test_noiseless_block_gives_sent_bits(self):
        rng = np.random.default_rng(31)
        for sync_start, sync_len in ((0, 0), (100, 4), (382, 2), (0, 300)):
            levels, bits = coded_block(rng, sync_start, sync_len)
            fields, _ = arith.siso_pass(48 * levels, sync_start, sync_len, True, 2048)
            data = ~arith.sync_mask(sync_start, sync_len)
            z2, z1 = llr_pair(fields)
            self.assertTrue(np.array_equal(z2[data] > 0, bits[data, 0] == 1))
            self.assertTrue(np.array_equal(z1[data] > 0, bits[data, 1] == 1))
            self.assertFalse(np.any(z2[data] == 0) or np.any(z1[data] == 0))
            self.assertTrue(np.array_equal(fields[~data], 48 * levels[~data]))

    def test_noiseless_soft_symbols_and_sync(self):
        rng = np.random.default_rng(32)
        levels, _ = coded_block(rng, 200, 4)
        z = 48 * levels
        z[201] = -3
        fields, vbar = arith.siso_pass(z, 200, 4, False, 2048)
        data = ~arith.sync_mask(200, 4)
        self.assertTrue(np.array_equal(fields[data], z[data]))
        self.assertEqual(list(fields[200:204]), [240, -240, 240, 240])
        self.assertEqual(vbar, 0)

    def test_unknown_symbols_give_full_variance(self):
        fields, vbar = arith.siso_pass(np.zeros(arith.BLOCK, dtype=np.int64), 0, 0, False, 2048)
        self.assertGreater(vbar, 900)
        self.assertLess(np.abs(fields).max(), 48)

    def test_flipped_bit_is_caught(self):
        rng = np.random.default_rng(33)
        levels, bits = coded_block(rng, 0, 0)
        fields, _ = arith.siso_pass(48 * levels, 0, 0, True, 2048)
        z2, _ = llr_pair(fields)
        bits[5, 0] ^= 1
        self.assertFalse(np.array_equal(z2 > 0, bits[:, 0] == 1))


if __name__ == '__main__':
    unittest.main()
