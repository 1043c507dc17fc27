import unittest

import numpy as np

from fdeq import chip, schedule

LATENCY_LIMIT = 14274


def gapped_stream(lengths):
    valid = np.concatenate([np.full(length, index % 2 == 0) for index, length in enumerate(lengths)])
    zero = np.zeros(len(valid), dtype=np.int64)
    return chip.Stream(valid, zero.astype(bool), zero, zero)


class Nominal(unittest.TestCase):
    @classmethod
    def setUpClass(cls):
        cls.runs = {passes: schedule.simulate(schedule.continuous_stream(8), passes) for passes in (3, 2)}

    def test_no_drops_and_latency_within_limit(self):
        for passes, run in self.runs.items():
            self.assertEqual(run.fates(), {})
            for state in run.states:
                self.assertIn('OUT', state.ended)
                self.assertLess(run.latency(state), LATENCY_LIMIT)

    def test_channel_holds(self):
        for passes, run in self.runs.items():
            second_last, last = 'X%d' % (passes - 1), 'X%d' % passes
            for earlier, later in zip(run.states, run.states[1:]):
                self.assertGreaterEqual(later.started['X1'], earlier.ended[second_last])
                self.assertGreaterEqual(earlier.started[last], later.ended['X1'])

    def test_tail_and_slot_holds(self):
        for passes, run in self.runs.items():
            last_soft, last_inverse = 'F%d' % passes, 'I%d' % passes
            for earlier, later in zip(run.states, run.states[1:]):
                self.assertGreaterEqual(later.started['F2'], earlier.ended[last_soft])
                self.assertNotEqual(earlier.slot, later.slot)
            for earlier, later in zip(run.states, run.states[2:]):
                self.assertGreaterEqual(later.started[last_inverse], earlier.ended['OUT'])
                self.assertGreaterEqual(later.accepted, earlier.ended[last_inverse])

    def test_units_serve_one_step_at_a_time(self):
        for run in self.runs.values():
            for unit in ('engine', 'bin', 'siso', 'fmt'):
                spans = sorted((state.started[name], state.ended[name]) for state in run.states
                               for name in state.names if schedule.UNIT_OF[name[0]] == unit)
                for (_, end), (start, _) in zip(spans, spans[1:]):
                    self.assertGreaterEqual(start, end)

    def test_steps_take_their_length(self):
        state = self.runs[3].states[3]
        self.assertEqual(state.ended['X1'] - state.started['X1'], schedule.SWEEP)
        self.assertEqual(state.ended['S1'] - state.started['S1'], 2 * 384 + 36)
        self.assertGreaterEqual(state.ended['I1'] - state.started['I1'], schedule.ENGINE_STEP)
        self.assertGreaterEqual(state.ended['OUT'] - state.started['OUT'], 8 * 384)


class Limits(unittest.TestCase):
    def test_fast_stream_drops_blocks(self):
        run = schedule.simulate(schedule.continuous_stream(10), 3, 15.0)
        dropped = [number for number, fate in run.fates().items() if fate == 'dropped']
        self.assertTrue(dropped)
        for number in dropped:
            self.assertNotIn('F0', run.states[number].started)
            if number + 1 < len(run.states):
                self.assertTrue(run.states[number + 1].block.zero_history)

    def test_stream_end_releases_last_sweep(self):
        run = schedule.simulate(gapped_stream([2 * 384 + 10, 3000]), 3)
        self.assertEqual(run.fates(), {})
        self.assertIn('OUT', run.states[1].ended)

    def test_datapath_reset_loses_blocks_in_flight(self):
        stream = gapped_stream([3 * 384 + 100, 40, 384 + 64, 8])
        stream.resets = [chip.Reset('datapath', 3 * 384 + 100, 20)]
        run = schedule.simulate(stream, 3)
        fates = run.fates()
        self.assertTrue(any(fate == 'lost' for fate in fates.values()))
        self.assertIn('OUT', run.states[-1].ended)
        self.assertEqual(run.states[-1].slot, 0)



class Grades(unittest.TestCase):
    @classmethod
    def setUpClass(cls):
        cls.fast = schedule.GRADES['150']
        cls.runs = {grade: schedule.simulate(schedule.continuous_stream(8), 2, grade=grade)
                    for grade in (schedule.RELEASE, cls.fast)}

    def sweep_lengths(self, run):
        return {state.ended[name] - state.started[name] for state in run.states for name in state.names
                if name[0] == 'X'}

    def test_sweep_length(self):
        self.assertEqual(self.sweep_lengths(self.runs[schedule.RELEASE]), {532})
        self.assertEqual(self.sweep_lengths(self.runs[self.fast]), {532})
        staged = schedule.Grade('staged', 6.666, 4)
        run = schedule.simulate(schedule.continuous_stream(4), 2, grade=staged)
        self.assertEqual(self.sweep_lengths(run), {536})

    def test_block_period(self):
        self.assertEqual(schedule.Timing().block_cycles, 4758)
        self.assertEqual(schedule.Timing(grade=self.fast).block_cycles, 5353)
        self.assertAlmostEqual(schedule.Timing(grade=self.fast).cycles_per_symbol, 13.939, places=3)

    def test_fast_grade_keeps_up(self):
        run = self.runs[self.fast]
        self.assertEqual(run.fates(), {})
        for state in run.states:
            self.assertLess(run.latency(state) * self.fast.core_ns, 107000)

    def test_release_figures(self):
        # the cycle budget's table of the specification
        expected = {3: ((12178, 12273), 92233, (3451, 3672), (76.8, 33.5, 50.7, 64.7)),
                    2: ((12546, 12677), 95263, (3240, 3499), (73.2, 22.4, 33.8, 64.7))}
        for passes, (latency, worst_ns, busy, occupancy) in expected.items():
            _, rows, units, drops = schedule.figures(passes)
            self.assertEqual(drops, 0)
            self.assertEqual((min(row[1] for row in rows), max(row[2] for row in rows)), latency)
            self.assertEqual(round(max(row[3] for row in rows)), worst_ns)
            self.assertEqual((min(row[6] for row in rows), max(row[7] for row in rows)), busy)
            self.assertEqual(tuple(round(100 * value, 1) for value in units.values()), occupancy)

    def test_fast_grade_latency_in_ns(self):
        _, rows, _, _ = schedule.figures(2, grade=self.fast)
        worst = max(row[2] for row in rows)
        self.assertAlmostEqual(max(row[3] for row in rows), worst * 6.666 + 2000 / schedule.SYMBOL_MHZ)


if __name__ == '__main__':
    unittest.main()


class ShortStreams(unittest.TestCase):
    def worst(self, stream, passes):
        run = schedule.simulate(stream, passes)
        done = [state for state in run.states if state.fate == 'ok' and 'OUT' in state.ended]
        return run, max(run.latency(state) for state in done)

    def test_one_block_streams_keep_up(self):
        # ten one-block streams one idle symbol apart, each block within the limit and none dropped
        for passes in (3, 2):
            run, worst = self.worst(schedule.repeated_streams(chip.BLOCK, 1, 10), passes)
            self.assertEqual(run.fates(), {})
            self.assertLess(worst, LATENCY_LIMIT)

    def test_three_passes_queue_without_close_starts(self):
        # with every block after a gap waiting for the last sweep before it, the sweeps queue
        original = chip.follow_gap
        chip.follow_gap = lambda passes: 0
        try:
            run, worst = self.worst(schedule.repeated_streams(chip.BLOCK, 1, 10), 3)
        finally:
            chip.follow_gap = original
        self.assertTrue(run.fates() or worst > LATENCY_LIMIT)

    def test_close_start_follows(self):
        run = schedule.simulate(schedule.repeated_streams(chip.BLOCK, 127, 3), 3)
        for earlier, later in zip(run.states, run.states[1:]):
            self.assertTrue(later.block.follows)
            self.assertGreaterEqual(later.started['X1'], earlier.ended['X2'])
            self.assertGreaterEqual(earlier.started['X3'], later.ended['X1'])
            self.assertGreaterEqual(later.started['X2'], earlier.ended['X3'])
        run = schedule.simulate(schedule.repeated_streams(chip.BLOCK, 128, 3), 3)
        for earlier, later in zip(run.states, run.states[1:]):
            self.assertFalse(later.block.follows)
            self.assertGreaterEqual(later.started['X1'], earlier.ended['X3'])

    def test_cut_blocks_give_positions_back(self):
        # two streams of 390 symbols, then twelve one-symbol streams: the one-symbol streams reuse one
        # position past the second block's window, and no stream start moves into that window
        lengths = [chip.BLOCK + 6, 1, chip.BLOCK + 6, 1] + [1, 1] * 11 + [1, 8]
        run = schedule.BlockSchedule(gapped_stream(lengths), 2)
        second = run.states[1].block
        first_position = run.position[second.first]
        singles = sorted(set(run.position[symbol] for symbol in range(len(run.stream))
                             if symbol in run.position and symbol > second.last + 6))
        self.assertEqual(len(singles), 1)
        self.assertGreaterEqual((singles[0] - first_position) % schedule.RING, 448)
        self.assertLess((singles[0] - first_position) % schedule.RING, schedule.OVERWRITE_DISTANCE)
