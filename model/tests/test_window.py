import unittest
from unittest import mock

import numpy as np

from fdeq import arith, chip

SCALE = 48
ECHO_DELAY = 40
ECHO_GAIN = 0.3
EDGE = slice(arith.BLOCK - ECHO_DELAY, arith.BLOCK)


def precursor_stream(blocks=3, seed=5, noise=4.0):
    # y[n] = x[n] + 0.5 x[n + 40]: an echo ahead of the main path
    rng = np.random.default_rng(seed)
    count = blocks * arith.BLOCK + chip.FUTURE + ECHO_DELAY
    levels = 2 * rng.integers(0, 8, count) - 7
    sent = SCALE * levels.astype(float)
    received = sent.copy()
    received[:-ECHO_DELAY] += ECHO_GAIN * sent[ECHO_DELAY:]
    received += rng.normal(0.0, noise, count)
    length = count - ECHO_DELAY
    i = np.clip(np.round(received[:length]), -512, 511).astype(np.int64)
    stream = chip.Stream(np.ones(length, dtype=bool), np.zeros(length, dtype=bool), i,
                         np.zeros(length, dtype=np.int64))
    return stream, SCALE * levels[:length]


def true_channel():
    # the echo's response in u_chan order, from the chip's own transform of its impulse response
    impulse = np.zeros(arith.POINTS, dtype=np.int64)
    impulse[0] = 256
    impulse[arith.POINTS - ECHO_DELAY] = int(256 * ECHO_GAIN)
    points = arith.forward_transform(*arith.input_points(impulse))
    empty = np.zeros(arith.POINTS, dtype=np.int64)
    swept = arith.x_sweep(points[0], points[1], empty, empty, empty, empty, 0, 0, 0, True)
    return 32 * swept[2], 32 * swept[3]


def edge_error(stream, sent, block_number=1):
    # pass-1 error over the block's last 40 symbols, with the true channel and no update
    registers = chip.Registers(chan_init=0x2000, noise_var=0x0040, lms_step=0, llr_scale=0x0640)
    datapath = chip.Datapath(registers, passes=2)
    datapath.chan_re, datapath.chan_im = true_channel()
    edge = None
    for block in chip.frame(stream):
        result = datapath.process(stream, block)
        if block.number == block_number:
            error = result.passes[0].z - sent[block.symbols]
            edge = float(np.sqrt(np.mean(error[EDGE].astype(float) ** 2)))
    return edge


def edge_is_equalized(edge):
    # at least half of the echo is removed: its interference is ECHO_GAIN times the signal's rms
    signal = SCALE * np.sqrt(21.0)
    return edge is not None and edge < 0.5 * ECHO_GAIN * signal


class CentredWindow(unittest.TestCase):
    # a pre-cursor echo must be equalized at the end of a block as well as in its middle

    def test_precursor_echo_equalized_at_block_end(self):
        stream, sent = precursor_stream()
        edge = edge_error(stream, sent)
        self.assertTrue(edge_is_equalized(edge), 'rms error at the block end %s' % edge)

    def test_check_fails_without_future_samples(self):
        # without the next block's samples the echo stays at the block end
        stream, sent = precursor_stream()
        original = chip.frame

        def past_only(stream):
            blocks = original(stream)
            for block in blocks:
                block.future = block.future[:0]
            return blocks

        with mock.patch.object(chip, 'frame', past_only):
            edge = edge_error(stream, sent)
        self.assertFalse(edge_is_equalized(edge), 'rms error at the block end %s' % edge)


if __name__ == '__main__':
    unittest.main()
