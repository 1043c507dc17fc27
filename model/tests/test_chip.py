import unittest
from unittest import mock

import numpy as np

from fdeq import arith, chip


def coded_stream(lengths, seed=1, sync_at=(), scale=48):
    # runs of coded symbols separated by gaps of the given lengths: [run, gap, run, ...]
    rng = np.random.default_rng(seed)
    valid, sync, level, z2, z1 = [], [], [], [], []
    for index, length in enumerate(lengths):
        if index % 2:
            valid += [0] * length
            sync += [0] * length
            level += [0] * length
            z2 += [-1] * length
            z1 += [-1] * length
            continue
        encoders = [arith.TrellisEncoder() for _ in range(12)]
        for position in range(length):
            valid.append(1)
            if len(valid) - 1 in sync_at:
                sync.append(1)
                level.append(5)
                z2.append(-1)
                z1.append(-1)
                continue
            data = rng.integers(0, 2, 2)
            value, bit2, bit1 = encoders[position % 12].encode(int(data[0]), int(data[1]))
            sync.append(0)
            level.append(value)
            z2.append(bit2)
            z1.append(bit1)
    level = np.array(level, dtype=np.int64)
    return chip.Stream(valid, sync, scale * level, np.zeros(len(level), dtype=np.int64), z2, z1)


class Framing(unittest.TestCase):
    def test_blocks_future_and_past(self):
        stream = coded_stream([3 * 384 + 30, 10])
        blocks = chip.frame(stream)
        self.assertEqual(len(blocks), 3)
        self.assertEqual([block.first for block in blocks], [0, 384, 768])
        self.assertEqual([len(block.future) for block in blocks], [64, 64, 30])
        self.assertEqual([len(block.past) for block in blocks], [0, 64, 64])
        self.assertEqual([block.zero_history for block in blocks], [True, False, False])
        self.assertEqual([block.ready for block in blocks], [448, 832, 3 * 384 + 30])
        self.assertEqual(blocks[0].restart, 'chip')

    def test_gap_restarts_framing(self):
        stream = coded_stream([384 + 100, 65, 2 * 384, 4])
        blocks = chip.frame(stream)
        self.assertEqual([block.first for block in blocks], [0, 549, 933])
        self.assertEqual([block.zero_history for block in blocks], [True, True, False])
        self.assertEqual(len(blocks[1].future), 64)
        self.assertEqual(len(blocks[2].future), 0)

    def test_capture_reset_discards_unready_block(self):
        stream = coded_stream([2 * 384 + 40, 10, 384 + 64, 4])
        stream.resets = [chip.Reset('capture', 2 * 384 + 10, 40)]
        blocks = chip.frame(stream)
        self.assertEqual([block.fate for block in blocks], ['ok', 'discarded', 'ok'])
        self.assertEqual(blocks[2].restart, 'capture')
        self.assertTrue(blocks[2].zero_history)

    def test_sync_run(self):
        flags = np.zeros(384, dtype=bool)
        flags[380:] = True
        self.assertEqual(chip.sync_run(flags), (380, 4))
        flags[10:14] = True
        self.assertEqual(chip.sync_run(flags), (10, 4))
        self.assertEqual(chip.sync_run(np.zeros(384, dtype=bool)), (0, 0))

    def test_drop_gives_next_block_zero_history(self):
        blocks = chip.apply_fates(chip.frame(coded_stream([4 * 384 + 64, 4])), {1: 'dropped'})
        self.assertEqual([block.zero_history for block in blocks], [True, False, True, False])


class Window(unittest.TestCase):
    def test_window_contents(self):
        stream = coded_stream([2 * 384 + 20, 4])
        stream.q = np.arange(len(stream), dtype=np.int64)
        blocks = chip.frame(stream)
        datapath = chip.Datapath(chip.Registers(), 3)
        _, im = datapath.window(stream, blocks[1])
        self.assertTrue(np.array_equal(im[:384], np.arange(384, 768)))
        self.assertTrue(np.array_equal(im[384:404], np.arange(768, 788)))
        self.assertTrue(np.all(im[404:448] == 0))
        self.assertTrue(np.array_equal(im[448:], np.arange(320, 384)))
        _, im = datapath.window(stream, blocks[0])
        self.assertTrue(np.all(im[448:] == 0))


class Decoding(unittest.TestCase):
    def test_clean_stream_decodes_in_every_pass(self):
        stream = coded_stream([3 * 384 + 64, 4], sync_at=set(range(500, 504)))
        for passes in (3, 2):
            blocks, results = chip.run(stream, chip.Registers(), passes)
            self.assertEqual(len(results), 3)
            for result in results:
                self.assertEqual(len(result.burst), result.block.data_count)
                for number in range(passes):
                    errors, bits = result.bit_errors(stream, number)
                    self.assertEqual(errors, 0)
                    self.assertGreater(bits, 700)
            self.assertEqual(results[1].block.sync_start, 116)
            self.assertEqual(len(results[1].burst), 380)

    def test_burst_matches_last_pass(self):
        stream = coded_stream([384 + 64, 4])
        _, results = chip.run(stream, chip.Registers(), 3)
        llr = results[0].passes[-1].llr
        expected = [((arith.llr5(int(a)) & 31) << 5) | (arith.llr5(int(b)) & 31) for a, b in llr[:, :2]]
        self.assertEqual(results[0].burst, expected)


class ChannelOrder(unittest.TestCase):
    def sweeps(self, stream, passes, fates=None):
        calls = []
        original = arith.x_sweep

        def record(*args):
            out = original(*args)
            calls.append((np.array(args[4]), np.array(out[4]), args[9]))
            return out

        with mock.patch.object(arith, 'x_sweep', side_effect=record):
            chip.run(stream, chip.Registers(lms_step=0x2000), passes, fates)
        return calls

    def test_three_passes_contiguous(self):
        calls = self.sweeps(coded_stream([2 * 384 + 64, 4], scale=40), 3)
        self.assertEqual([first for _, _, first in calls], [True, False, False] * 2)
        x2_k, x3_k, x1_next, x2_next = calls[1], calls[2], calls[3], calls[4]
        self.assertTrue(np.array_equal(x1_next[0], x2_k[1]))
        self.assertFalse(np.array_equal(x1_next[0], x3_k[1]))
        self.assertTrue(np.array_equal(x2_next[0], x3_k[1]))

    def test_two_passes_contiguous(self):
        calls = self.sweeps(coded_stream([3 * 384 + 64, 4], scale=40), 2)
        x2_first, x1_third = calls[1], calls[4]
        self.assertTrue(np.array_equal(x1_third[0], x2_first[1]))
        self.assertTrue(np.array_equal(calls[2][0], calls[0][0]))

    def test_gap_waits_for_last_sweep(self):
        # the next stream's first symbol more than 128 symbol periods after the block's last one: X1 of its
        # first block reads after the last sweep
        for gap in (64, 128, 200):
            calls = self.sweeps(coded_stream([384 + 64, gap, 384 + 64, 4], scale=40), 3)
            self.assertTrue(np.array_equal(calls[3][0], calls[2][1]))
        # with two passes after any gap
        calls = self.sweeps(coded_stream([384 + 64, 1, 384 + 64, 4], scale=40), 2)
        self.assertTrue(np.array_equal(calls[2][0], calls[1][1]))

    def test_short_gap_follows(self):
        # three passes, the next stream's first symbol at most 128 symbol periods after the block's last one:
        # X1 of its first block reads between the last two sweeps of the block before it, as in one stream
        for gap in (1, 3, 63):
            calls = self.sweeps(coded_stream([384 + 64, gap, 384 + 64, 4], scale=40), 3)
            x2_k, x3_k, x1_next, x2_next = calls[1], calls[2], calls[3], calls[4]
            self.assertTrue(np.array_equal(x1_next[0], x2_k[1]), gap)
            self.assertFalse(np.array_equal(x1_next[0], x3_k[1]), gap)
            self.assertTrue(np.array_equal(x2_next[0], x3_k[1]), gap)

    def test_short_gap_after_drop_does_not_follow(self):
        calls = self.sweeps(coded_stream([2 * 384, 2, 384 + 64, 4], scale=40), 3, fates={1: 'dropped'})
        self.assertTrue(np.array_equal(calls[3][0], calls[2][1]))

    def test_restart_writes_chan_init(self):
        stream = coded_stream([384 + 64, 10, 384 + 64, 4], scale=40)
        stream.resets = [chip.Reset('datapath', 384 + 64, 10)]
        calls = self.sweeps(stream, 3)
        self.assertTrue(np.all(calls[3][0] == 0x2000))
        self.assertFalse(np.all(calls[2][1] == 0x2000))

    def test_capture_reset_keeps_channel(self):
        stream = coded_stream([384 + 64, 10, 384 + 64, 4], scale=40)
        stream.resets = [chip.Reset('capture', 384 + 64, 10)]
        calls = self.sweeps(stream, 3)
        self.assertTrue(np.array_equal(calls[3][0], calls[2][1]))


class Tail(unittest.TestCase):
    def test_tail_holds_last_soft_symbols(self):
        stream = coded_stream([2 * 384 + 64, 4])
        windows = []
        original = chip.Datapath.soft_window

        def record(datapath, soft, block, last):
            windows.append((block.number, last, np.array(soft), original(datapath, soft, block, last)[0]))
            return windows[-1][3], np.zeros(arith.POINTS, dtype=np.int64)

        with mock.patch.object(chip.Datapath, 'soft_window', record):
            chip.run(stream, chip.Registers(), 3)
        first_f3 = windows[1]
        second_f2, second_f3 = windows[2], windows[3]
        self.assertTrue(np.all(windows[0][3][448:] == 0))
        self.assertTrue(np.array_equal(second_f2[3][448:], first_f3[2][320:]))
        self.assertTrue(np.array_equal(second_f3[3][448:], first_f3[2][320:]))
        self.assertTrue(np.all(second_f2[3][384:448] == 0))


if __name__ == '__main__':
    unittest.main()
