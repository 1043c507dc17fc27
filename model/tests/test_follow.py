import unittest
from unittest import mock

import numpy as np

from fdeq import arith, chip, schedule

BLOCK = chip.BLOCK
LATENCY_LIMIT = 14274


def gapped_stream(lengths):
    # [run, gap, run, ...] of symbols, every symbol zero
    valid = np.concatenate([np.full(length, index % 2 == 0) for index, length in enumerate(lengths)])
    zero = np.zeros(len(valid), dtype=np.int64)
    return chip.Stream(valid, zero.astype(bool), zero, zero)


def second_stream_follows(tail, gap, passes=3):
    blocks = chip.frame(gapped_stream([BLOCK + tail, gap, BLOCK + 64, 8]), passes)
    return blocks[1].follows


class CloseStart(unittest.TestCase):
    def test_tail_and_gap_at_the_limit(self):
        # tail symbols after the last complete block, idle symbols, follows
        for tail, gap, follows in ((64, 63, True), (64, 64, False), (126, 1, True), (127, 1, False),
                                   (100, 27, True), (100, 28, False), (0, 127, True), (0, 128, False)):
            with self.subTest(tail=tail, gap=gap):
                self.assertEqual(second_stream_follows(tail, gap), follows)

    def test_long_tail_never_follows(self):
        for tail in (127, 200, 383):
            for gap in (1, 2, 64):
                with self.subTest(tail=tail, gap=gap):
                    self.assertFalse(second_stream_follows(tail, gap))

    def test_whole_block_streams(self):
        for gap in (1, 2, 64, 126, 127, 128, 129, 400):
            blocks = chip.frame(gapped_stream([2 * BLOCK, gap, BLOCK, gap, BLOCK, 8]), 3)
            with self.subTest(gap=gap):
                self.assertEqual([block.follows for block in blocks], [False, True] + [gap < 128] * 2)

    def test_two_passes_never_follow_a_gap(self):
        for tail, gap in ((0, 1), (64, 63)):
            self.assertFalse(second_stream_follows(tail, gap, passes=2))

    def test_stream_without_complete_block_between(self):
        blocks = chip.frame(gapped_stream([BLOCK + 64, 20, 300, 20, BLOCK, 8]), 3)
        self.assertEqual(len(blocks), 2)
        self.assertFalse(blocks[1].follows)

    def test_long_tail_sweeps_after_last_sweep(self):
        # the next stream's first block reads u_chan after the last sweep of the block before it
        stream = gapped_stream([BLOCK + 383, 1, BLOCK + 64, 4])
        stream.i = np.resize(np.array([240, -144, 48, 336, -240, -48]), len(stream))
        calls = []
        original = arith.x_sweep

        def record(*args):
            out = original(*args)
            calls.append((np.array(args[4]), np.array(out[4])))
            return out

        with mock.patch.object(arith, 'x_sweep', side_effect=record):
            chip.run(stream, chip.Registers(lms_step=0x2000), 3)
        self.assertEqual(len(calls), 6)
        self.assertTrue(np.array_equal(calls[3][0], calls[2][1]))
        self.assertFalse(np.array_equal(calls[3][0], calls[1][1]))


class FollowWait(unittest.TestCase):
    def test_long_tail_close_start_latency(self):
        # a block with 383 symbols of its stream after it, one idle symbol, then two blocks
        run = schedule.simulate(gapped_stream([BLOCK + 383, 1, 2 * BLOCK, 200]), 3)
        first, second = run.states[0], run.states[1]
        self.assertEqual(run.fates(), {})
        self.assertFalse(second.block.follows)
        self.assertGreaterEqual(second.started['X1'], first.ended['X3'])
        self.assertLess(run.latency(first), LATENCY_LIMIT)

    def test_close_stream_without_block_holds_last_sweep(self):
        # the block waits until the close stream ends, as its cut block is discarded only then
        stream = gapped_stream([BLOCK + 64, 63, 383, 3000])
        run = schedule.simulate(stream, 3)
        close_end = run.timing.arrival(run.runs[1].end)
        self.assertGreaterEqual(run.states[0].started['X3'], close_end)
        self.assertLess(run.latency(run.states[0]), LATENCY_LIMIT)

    def test_late_stream_without_block_holds_nothing(self):
        stream = gapped_stream([BLOCK + 64, 64, 383, 3000])
        run = schedule.simulate(stream, 3)
        self.assertLess(run.states[0].started['X3'], run.timing.arrival(run.runs[1].end))

    def test_whole_block_streams_unchanged(self):
        for gap, follows in ((127, True), (128, False)):
            run = schedule.simulate(schedule.repeated_streams(BLOCK, gap, 3), 3)
            for earlier, later in zip(run.states, run.states[1:]):
                self.assertEqual(later.block.follows, follows)
                if follows:
                    self.assertGreaterEqual(earlier.started['X3'], later.ended['X1'])
                else:
                    self.assertGreaterEqual(later.started['X1'], earlier.ended['X3'])


SYMBOL_NS = 1000.0 / chip.SYMBOL_MHZ


def stopped_stream(tail, idle, stop_ns, second=2 * BLOCK):
    # a block and its tail, idle symbols, sym_clk stopped after the last of them, then the next stream
    stream = gapped_stream([BLOCK + tail, idle, second, 200])
    stream.stops = [(BLOCK + tail + idle - 1, stop_ns)]
    return stream


def stop_for(tail, idle, cycles):
    # the stop after `idle` idle symbols that puts the next start `cycles` core cycles after the block's last
    # symbol, from rising edge to rising edge
    return cycles * chip.CORE_NS - (tail + idle + 1) * SYMBOL_NS


class StoppedClock(unittest.TestCase):
    def test_start_after_a_stop(self):
        # tails of 64 and 124, three idle symbols, the next start 12.38 and 12.40 us after the first idle one
        for tail, after_end in ((64, 12380.0), (124, 12400.0)):
            with self.subTest(tail=tail):
                stream = stopped_stream(tail, 3, after_end - 3 * SYMBOL_NS)
                self.assertFalse(chip.frame(stream, 3)[1].follows)

    def test_time_limit_from_the_last_symbol(self):
        # fewer than FOLLOW_WAIT core cycles from the block's last symbol to the start follow, whatever the tail
        for tail in (0, 64, 124):
            for cycles, follows in ((chip.FOLLOW_WAIT - 8, True), (chip.FOLLOW_WAIT + 8, False)):
                with self.subTest(tail=tail, cycles=cycles):
                    stream = stopped_stream(tail, 3, stop_for(tail, 3, cycles))
                    self.assertEqual(chip.frame(stream, 3)[1].follows, follows)

    def test_time_limit_at_a_slow_rate(self):
        # without a stop the time limit binds first above 97.5 ns a symbol
        for gap, follows in ((119, True), (125, False)):
            blocks = chip.frame(gapped_stream([BLOCK, gap, BLOCK + 64, 8]), 3, symbol_mhz=10.0)
            with self.subTest(gap=gap):
                self.assertEqual(blocks[1].follows, follows)

    def test_stop_latency(self):
        # the block before a stop meets the limit, and its last sweep waits for no later stream
        for tail, after_end in ((64, 12380.0), (124, 12400.0)):
            with self.subTest(tail=tail):
                run = schedule.simulate(stopped_stream(tail, 3, after_end - 3 * SYMBOL_NS), 3)
                first = run.states[0]
                self.assertEqual(run.fates(), {})
                self.assertLess(run.latency(first), LATENCY_LIMIT)
                alone = schedule.simulate(gapped_stream([BLOCK + tail, 3000]), 3)
                self.assertEqual(first.started['X3'], alone.states[0].started['X3'])
                self.assertGreaterEqual(run.states[1].started['X1'], first.ended['X3'])

    def test_wait_ends_with_the_time(self):
        # no start comes: the wait ends FOLLOW_WAIT cycles after the block's last symbol
        stream = gapped_stream([BLOCK + 64, 3, 200])
        stream.stops = [(BLOCK + 64 + 2, 60000.0)]
        run = schedule.simulate(stream, 3)
        state = run.states[0]
        self.assertEqual(run.follow_wait_end(state), run.timing.arrival(state.block.last) + chip.FOLLOW_WAIT)

    def test_follow_just_inside_the_time_meets_the_limit(self):
        run = schedule.simulate(stopped_stream(0, 3, stop_for(0, 3, chip.FOLLOW_WAIT - 8)), 3)
        first, second = run.states[0], run.states[1]
        self.assertTrue(second.block.follows)
        self.assertGreaterEqual(first.started['X3'], second.ended['X1'])
        self.assertLess(run.latency(first), LATENCY_LIMIT)


if __name__ == '__main__':
    unittest.main()
