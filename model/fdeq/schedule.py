import dataclasses
import math
from dataclasses import dataclass, field

import numpy as np

from . import chip

CORE_NS = chip.CORE_NS
SYMBOL_MHZ = chip.SYMBOL_MHZ
RING = 1024
RING_ALIGN = 128
DROP_DISTANCE = 768
OVERWRITE_DISTANCE = RING - chip.PAST

# step lengths in core cycles
STAGE = 128
STAGE_LATENCY = 10
ENGINE_STEP = 4 * (STAGE + STAGE_LATENCY)


def engine_step(passes):
    # two multipliers issue two butterflies every three cycles
    return 4 * (STAGE * 3 // passes + STAGE_LATENCY)

SWEEP = 512 + 20
INIT = 256 + 4
SISO_OVERHEAD = 3
FORMAT_SYMBOL = 8
FORMAT_LATENCY = 4
HANDOFF = 1
# core cycles after its last symbol that the last block of a stream waits for a close start at most
# (three passes)
FOLLOW_WAIT = chip.FOLLOW_WAIT
SWEEP_SLOT = 4
FORMAT_READ = 8

UNIT_OF = {'F': 'engine', 'I': 'engine', 'X': 'bin', 'S': 'siso', 'O': 'fmt'}


def step_names(passes):
    names = ['F0']
    for number in range(1, passes + 1):
        if number > 1:
            names.append('F%d' % number)
        names += ['X%d' % number, 'I%d' % number, 'S%d' % number]
    return names + ['OUT']


@dataclass(frozen=True)
class Grade:
    name: str = 'atyrau_fdeq'
    core_ns: float = CORE_NS
    sweep_stages: int = 0


# no per-bin product of the 150 MHz grade failed its placed endpoint count, so its sweeps keep their length
RELEASE = Grade()
GRADES = {'1.0': RELEASE, '150': Grade('atyrau_fdeq_150', 6.666, 0)}


@dataclass
class Timing:
    symbol_mhz: float = SYMBOL_MHZ
    grade: Grade = RELEASE
    # the stream's sym_clk stops, as chip.Stream.stops
    stops: tuple = ()

    @property
    def cycles_per_symbol(self):
        return 1000.0 / self.symbol_mhz / self.grade.core_ns

    @property
    def block_cycles(self):
        return math.ceil(chip.BLOCK * self.cycles_per_symbol)

    @property
    def sweep(self):
        # the grade's extra per-bin stages lengthen every sweep; the slot rule stays
        return SWEEP + self.grade.sweep_stages

    def arrival(self, symbol_cycle):
        # core cycle in which the sample of a sym_clk cycle reaches the ring writer
        return chip.arrival_cycle(symbol_cycle, self.cycles_per_symbol, self.stops, self.grade.core_ns)


@dataclass
class BlockState:
    block: chip.Block
    names: list
    slot: int = -1
    accepted: int = -1
    ended: dict = field(default_factory=dict)
    started: dict = field(default_factory=dict)
    engine_busy: int = 0
    fate: str = 'ok'
    deadline: int = 0
    overwrite: int = 0
    restart_epoch: int = 0

    def next_step(self):
        for name in self.names:
            if name not in self.started:
                return name
        return None

    def done(self, name, now):
        return name in self.ended and self.ended[name] <= now


class Unit:
    def __init__(self, name):
        self.name = name
        self.current = None
        self.busy = 0

    def idle(self):
        return self.current is None


@dataclass
class Running:
    state: object
    step: str
    remaining: int
    start: int


class BlockSchedule:
    def __init__(self, stream, passes=3, timing=None, fates=None):
        self.stream = stream
        self.passes = passes
        self.timing = dataclasses.replace(timing or Timing(), stops=tuple(stream.stops))
        self.blocks = chip.apply_fates(chip.frame(stream, passes, self.timing.symbol_mhz), fates or {})
        self.runs = chip.find_runs(stream)
        self.names = step_names(passes)
        self.states = [BlockState(block, self.names, fate=block.fate) for block in self.blocks]
        self.units = {name: Unit(name) for name in ('engine', 'bin', 'siso', 'fmt')}
        self.ring_positions()
        self.write_cycles = self.ring_write_cycles()
        self.resets = sorted(((self.timing.arrival(reset.start), reset) for reset in stream.resets),
                             key=lambda item: item[0])
        self.epoch = 0
        self.init_pending = True
        self.init_after = 0
        self.init_done_at = None
        self.format_free = 0
        self.next_slot = 0
        self.slot_owner = [None, None]
        self.overlaps = []
        self.now = 0

    def ring_positions(self):
        # ring position of every symbol; a stream starts on a multiple of 128, and a stream end gives back
        # the positions of the block that it cuts short, all but the first 64 where they follow a complete
        # block (the drops that would also give them back are left out)
        self.position = {}
        position = 0
        for run in self.runs:
            position = -(-position // RING_ALIGN) * RING_ALIGN
            start = position
            for symbol in run.symbols:
                self.position[int(symbol)] = position
                position += 1
            if run.end_cause == 'end':
                complete, cut = divmod(len(run.symbols), chip.BLOCK)
                position = start + complete * chip.BLOCK + (min(cut, chip.FUTURE) if complete else 0)
        ordered = sorted((self.timing.arrival(symbol), position) for symbol, position in self.position.items())
        self.position_cycles = np.array([cycle for cycle, _ in ordered], dtype=np.int64)
        self.position_values = np.array([position for _, position in ordered], dtype=np.int64)
        for state in self.states:
            first = self.position[state.block.first]
            state.deadline = self.time_of_position(first + DROP_DISTANCE)
            state.overwrite = self.time_of_position(first + OVERWRITE_DISTANCE)

    def time_of_position(self, target):
        index = int(np.searchsorted(self.position_values, target))
        if index == len(self.position_values):
            return None
        return int(self.position_cycles[index])

    def ring_write_cycles(self):
        cycles = set()
        for run in self.runs:
            for index in range(1, len(run.symbols), 2):
                cycles.add(self.timing.arrival(int(run.symbols[index])))
        return cycles

    # decisions

    def previous_accepted(self, state):
        index = self.states.index(state)
        for earlier in reversed(self.states[:index]):
            if earlier.accepted >= 0 and earlier.restart_epoch == state.restart_epoch:
                return earlier
        return None

    def follower(self, state):
        index = self.states.index(state)
        if index + 1 < len(self.states):
            later = self.states[index + 1]
            if later.block.run == state.block.run or later.block.follows:
                return later
        return None

    def contiguous(self, state):
        return state.block.follows

    def follower_settled(self, state, now):
        # X_P(k) may run once X1(k+1) has ended or k+1 will not come; with three passes the last block of a
        # stream waits for a close start
        later = self.follower(state)
        if later is None:
            return self.follow_wait_end(state) <= now
        if later.fate == 'discarded':
            return self.timing.arrival(self.runs[later.block.run].end) <= now
        if later.fate in ('dropped', 'lost'):
            return True
        return later.done('X1', now)

    def follow_wait_end(self, state):
        # the wait ends at the idle symbol 128 symbol periods after the block's last one, FOLLOW_WAIT cycles
        # after the block's last symbol (at the stream end if that comes later) or at the next start,
        # whichever comes first; a close stream without a complete block holds it until that stream ends.
        # Idle symbols count only while sym_clk runs, and past the stimulus it is taken as stopped
        run = self.runs[state.block.run]
        end = self.timing.arrival(run.end)
        gap = chip.follow_gap(self.passes)
        if not gap or run.end_cause != 'end' or run.end - state.block.last >= gap:
            return end
        news = max(end, self.timing.arrival(state.block.last) + FOLLOW_WAIT)
        limit = state.block.last + gap
        if limit < len(self.stream):
            news = min(news, self.timing.arrival(limit))
        if run.number + 1 < len(self.runs):
            after = self.runs[run.number + 1]
            start = self.timing.arrival(int(after.symbols[0]))
            if start <= news:
                news = start
                if len(after.symbols) < chip.BLOCK and chip.close_start(self.stream, self.runs, state.block, gap,
                                                                         self.timing.symbol_mhz):
                    news = self.timing.arrival(after.end)
        return news

    def step_ready(self, state, step, now):
        index = self.names.index(step)
        if index > 0 and not state.done(self.names[index - 1], now - HANDOFF + 1):
            return False
        if step == 'F0':
            return True
        previous = self.previous_accepted(state)
        last_soft = 'F%d' % self.passes
        if step[0] == 'F' and not state.block.zero_history and previous is not None:
            if not previous.done(last_soft, now):
                return False
        if step == 'X1':
            if self.init_pending or (self.init_done_at is not None and self.init_done_at > now):
                return False
            if previous is not None:
                wait = 'X%d' % (self.passes - 1) if self.contiguous(state) else 'X%d' % self.passes
                if not previous.done(wait, now):
                    return False
        if step[0] == 'X' and step != 'X1' and state.block.follows and previous is not None:
            # a later sweep of a following block comes after the last sweep of the block before it
            if not previous.done('X%d' % self.passes, now):
                return False
        if step == 'X%d' % self.passes and not self.follower_settled(state, now):
            return False
        if step == 'I%d' % self.passes:
            before = self.slot_predecessor(state)
            if before is not None and before.fate == 'ok' and not before.done('OUT', now):
                return False
        return True

    def slot_predecessor(self, state):
        index = self.states.index(state)
        for earlier in reversed(self.states[:index]):
            if earlier.accepted >= 0 and earlier.slot == state.slot and earlier.restart_epoch == state.restart_epoch:
                return earlier
        return None

    def step_length(self, state, step):
        if step[0] in 'FI':
            return engine_step(self.passes)
        if step[0] == 'X':
            return self.timing.sweep
        if step[0] == 'S':
            return 2 * state.block.data_count + 12 * SISO_OVERHEAD
        return FORMAT_LATENCY + FORMAT_SYMBOL * state.block.data_count

    # main loop

    def accept_and_drop(self, now):
        for state in self.states:
            if state.fate != 'ok' or state.accepted >= 0:
                continue
            ready = self.timing.arrival(state.block.ready)
            if ready > now:
                break
            if state.deadline is not None and now >= state.deadline:
                state.fate = 'dropped'
                self.mark_zero_history(state)
                continue
            slot = self.next_slot
            owner = self.slot_owner[slot]
            if owner is None or owner.fate != 'ok' or owner.done('I%d' % self.passes, now):
                state.accepted = now
                state.slot = slot
                state.restart_epoch = self.epoch
                self.slot_owner[slot] = state
                self.next_slot = 1 - slot
            break

    def mark_zero_history(self, state):
        later = self.follower(state)
        if later is not None:
            later.block.zero_history = True
            later.block.follows = False

    def apply_reset(self, reset, now):
        for state in self.states:
            if state.fate != 'ok':
                continue
            if state.accepted < 0:
                if self.timing.arrival(state.block.first) <= now:
                    state.fate = 'discarded'
                    self.mark_zero_history(state)
            elif reset.kind in chip.RESTARTS and not state.done('OUT', now):
                state.fate = 'lost'
        if reset.kind in chip.RESTARTS:
            for unit in self.units.values():
                unit.current = None
            self.epoch += 1
            self.init_pending = True
            self.init_after = now + int(reset.length * self.timing.cycles_per_symbol) + 1
            self.init_done_at = None
            self.next_slot = 0
            self.slot_owner = [None, None]

    def stalled(self, unit, running, now):
        step = running.step
        if unit.name == 'engine':
            sweep = self.units['bin'].current
            if sweep is not None and sweep.step != 'init' and (now - sweep.start) % SWEEP_SLOT == SWEEP_SLOT - 1:
                return True
            if step == 'F0' and running.remaining > engine_step(self.passes) - STAGE * 3 // self.passes - STAGE_LATENCY and now in self.write_cycles:
                return True
        if unit.name in ('engine', 'siso') and step != 'F0':
            reader = self.units['fmt'].current
            if reader is not None and reader.state.slot == running.state.slot and \
                    (now - reader.start) % FORMAT_READ == 0:
                return True
        return False

    def run(self, limit=None):
        limit = limit or self.timing.arrival(len(self.stream)) + 60000
        pending_resets = list(self.resets)
        for now in range(limit):
            self.now = now
            while pending_resets and pending_resets[0][0] == now:
                self.apply_reset(pending_resets.pop(0)[1], now)
            self.accept_and_drop(now)

            for unit in self.units.values():
                running = unit.current
                if running is None:
                    continue
                unit.busy += 1
                if running.step[0] in 'FI':
                    running.state.engine_busy += 1
                if not self.stalled(unit, running, now):
                    running.remaining -= 1
                if running.remaining == 0:
                    if running.step == 'init':
                        self.init_done_at = now + 1
                    elif running.step == 'OUT':
                        running.state.ended['OUT'] = now + 1
                        self.format_free = now + 1 + FORMAT_SYMBOL
                    else:
                        running.state.ended[running.step] = now + 1
                    unit.current = None

            if self.init_pending and self.units['bin'].idle() and now >= self.init_after:
                self.units['bin'].current = Running(None, 'init', INIT, now + 1)
                self.init_pending = False

            for unit in self.units.values():
                if not unit.idle():
                    continue
                for state in self.states:
                    if state.fate != 'ok' or state.accepted < 0:
                        continue
                    step = state.next_step()
                    if step is None or UNIT_OF[step[0]] != unit.name:
                        continue
                    if not self.step_ready(state, step, now):
                        continue
                    length = self.step_length(state, step)
                    if step == 'OUT' and (now % FORMAT_SYMBOL or now < self.format_free):
                        continue
                    state.started[step] = now + 1
                    unit.current = Running(state, step, length, now + 1)
                    break

            if all(state.fate != 'ok' or 'OUT' in state.ended for state in self.states) and \
                    now > self.timing.arrival(len(self.stream)):
                break
        self.check_soft_ports()
        return self

    def check_soft_ports(self):
        # engine and SISO steps on the same slot's u_soft at the same time
        soft_steps = [name for name in self.names if name[0] in 'SI' or (name[0] == 'F' and name != 'F0')]
        spans = []
        for state in self.states:
            for name in soft_steps:
                if name in state.ended:
                    spans.append((state.slot, state.started[name], state.ended[name], state.block.number, name))
        for index, (slot, start, end, number, name) in enumerate(spans):
            for other in spans[index + 1:]:
                if other[0] == slot and other[3] != number and start < other[2] and other[1] < end:
                    unit_a = UNIT_OF[name[0]]
                    unit_b = UNIT_OF[other[4][0]]
                    if unit_a != unit_b:
                        self.overlaps.append((number, name, other[3], other[4]))

    # figures

    def fates(self):
        return {state.block.number: state.fate for state in self.states if state.fate != 'ok'}

    def latency(self, state):
        return state.ended['OUT'] - self.timing.arrival(state.block.last)


def continuous_stream(blocks, gap_before=4):
    count = gap_before + blocks * chip.BLOCK + chip.FUTURE + 2
    valid = np.zeros(count, dtype=bool)
    valid[gap_before:gap_before + blocks * chip.BLOCK + chip.FUTURE] = True
    zero = np.zeros(count, dtype=np.int64)
    return chip.Stream(valid, zero.astype(bool), zero, zero)


def repeated_streams(length, gap, count, trailing=8, start_cycles=None):
    # count streams of length symbols, each followed by gap idle symbols; with start_cycles, sym_clk stops
    # after the idle symbols so that the next start comes start_cycles core cycles after the last symbol of
    # the stream's last complete block, rising edge to rising edge
    valid = np.zeros(4 + count * (length + gap) + trailing, dtype=bool)
    stops = []
    tail = length % chip.BLOCK
    for index in range(count):
        first = 4 + index * (length + gap)
        valid[first:first + length] = True
        if start_cycles is not None and index + 1 < count:
            stop_ns = start_cycles * CORE_NS - (tail + gap + 1) * 1000.0 / SYMBOL_MHZ
            if stop_ns <= 0:
                raise ValueError('the start comes %d cycles after the block without a stop' % start_cycles)
            stops.append((first + length + gap - 1, stop_ns))
    zero = np.zeros(len(valid), dtype=np.int64)
    return chip.Stream(valid, zero.astype(bool), zero, zero, stops=stops)


def simulate(stream, passes, symbol_mhz=SYMBOL_MHZ, fates=None, grade=RELEASE):
    return BlockSchedule(stream, passes, Timing(symbol_mhz, grade), fates).run()


def unit_cycles(state, unit):
    return sum(state.ended[name] - state.started[name] for name in state.names
               if name in state.ended and UNIT_OF[name[0]] == unit)


def figures(passes, symbol_mhz=SYMBOL_MHZ, blocks=24, grade=RELEASE):
    schedule = simulate(continuous_stream(blocks), passes, symbol_mhz, grade=grade)
    period = chip.BLOCK * schedule.timing.cycles_per_symbol
    margin_ns = 2 * 1000.0 / symbol_mhz
    done = [state for state in schedule.states if state.fate == 'ok' and 'OUT' in state.ended]
    steady = [state for state in done if 4 <= state.block.number < blocks - 2]

    def row(label, states):
        latency = [schedule.latency(state) for state in states]
        accept = [state.deadline - state.accepted for state in states if state.deadline]
        window = [state.overwrite - state.ended['F0'] for state in states if state.overwrite]
        engine = [state.engine_busy for state in states]
        return (label, min(latency), max(latency), max(latency) * grade.core_ns + margin_ns,
                min(accept), min(window), min(engine), max(engine))

    rows = [row('block 0', done[:1]), row('block 1', done[1:2]), row('steady', steady)]
    occupancy = {unit: sum(unit_cycles(state, unit) for state in steady) / len(steady) / period
                 for unit in ('engine', 'bin', 'siso', 'fmt')}
    return schedule, rows, occupancy, len(schedule.fates())


def first_drop_rate(passes, low=SYMBOL_MHZ, high=24.0, step=0.05, blocks=120, grade=RELEASE):
    if figures(passes, high, blocks, grade)[3] == 0:
        return None
    while high - low > step:
        middle = (low + high) / 2
        if figures(passes, middle, blocks, grade)[3]:
            high = middle
        else:
            low = middle
    return high


def report(passes_list=(3, 2), blocks=24, sustained=120, grade=RELEASE):
    timing = Timing(SYMBOL_MHZ, grade)
    lines = ['%s, core clock %g ns, X sweep %d cycles, block period %d core cycles at %.3f MHz' %
             (grade.name, grade.core_ns, timing.sweep, timing.block_cycles, SYMBOL_MHZ), '']
    for passes in passes_list:
        schedule, rows, occupancy, drops = figures(passes, SYMBOL_MHZ, blocks, grade)
        lines.append('NUM_MULT %d, %d passes, %d contiguous blocks at %.3f MHz, %d dropped' %
                     (passes, passes, blocks, SYMBOL_MHZ, drops))
        lines.append('')
        header = ('blocks', 'latency min', 'latency max', 'max + 2 symbols (ns)',
                  'accept to deadline', 'F0 end to overwrite', 'engine busy min', 'engine busy max')
        lines += rst_table(header, [(label, low, high, '%.0f' % ns, margin, window, busy_low, busy_high)
                                    for label, low, high, ns, margin, window, busy_low, busy_high in rows])
        lines.append('')
        lines += rst_table(('unit', 'occupancy (steady state)'),
                           [(unit, '%.1f %%' % (100 * value)) for unit, value in occupancy.items()])
        lines.append('')
        if schedule.overlaps:
            lines.append('u_soft overlaps of engine and SISO on one slot: %d' % len(schedule.overlaps))
            lines.append('')
        for length in (blocks, sustained)[:2 if sustained else 1]:
            rate = first_drop_rate(passes, blocks=length, grade=grade)
            if rate is None:
                lines.append('%d blocks: no drops up to 24 MHz' % length)
                continue
            below = figures(passes, rate - 0.05, length, grade)[1][2]
            lines.append('%d blocks: drops start at %.2f MHz (%.2f times the nominal rate); at %.2f MHz the '
                         'steady-state latency is %d to %d cycles' % (length, rate, rate / SYMBOL_MHZ, rate - 0.05,
                                                                    below[1], below[2]))
        lines.append('')
    return '\n'.join(lines)


# blocks a stream, symbols of the stream after its last complete block, idle symbols after the stream
STREAM_SHAPES = ((1, 0, 1), (1, 0, 2), (1, 0, 3), (2, 0, 1), (3, 0, 2), (1, 0, 64), (1, 0, 127), (2, 0, 127),
                 (3, 0, 127), (1, 0, 128), (2, 0, 128), (1, 0, 400),
                 (1, 64, 1), (1, 64, 3), (1, 64, 63), (1, 64, 64), (2, 64, 63), (2, 64, 64), (1, 126, 1),
                 (1, 127, 1), (1, 200, 1), (1, 200, 3), (1, 383, 1), (1, 383, 3), (2, 383, 1))
# streams whose sym_clk stops after three idle symbols, the next start so many core cycles after the last
# symbol of the block before it: just inside and just outside the time limit, and 12.38 us after the end
# of a tail of 64
STOP_SHAPES = ((1, 0, 3, FOLLOW_WAIT - 8), (2, 0, 3, FOLLOW_WAIT - 8), (2, 64, 3, FOLLOW_WAIT - 8),
               (2, 124, 3, FOLLOW_WAIT - 8), (2, 64, 3, FOLLOW_WAIT + 8), (2, 64, 3, 2456))


def stream_report(passes_list=(3, 2), count=10, grade=RELEASE):
    # short streams of whole blocks and a tail at the nominal rate: worst latency and the least margin to the deadline
    margin_ns = 2 * 1000.0 / SYMBOL_MHZ
    rows = []
    for blocks, tail, gap, *stop in STREAM_SHAPES + STOP_SHAPES:
        start_cycles = stop[0] if stop else None
        idle = gap if start_cycles is None else '%d, stop, start %d cycles after' % (gap, start_cycles)
        row = ['%d x %d blocks' % (count, blocks), tail, idle]
        for passes in passes_list:
            stream = repeated_streams(blocks * chip.BLOCK + tail, gap, count, start_cycles=start_cycles)
            schedule = simulate(stream, passes, grade=grade)
            done = [state for state in schedule.states if state.fate == 'ok' and 'OUT' in state.ended]
            worst = max(schedule.latency(state) for state in done)
            late = max(state.accepted - schedule.timing.arrival(state.block.ready) for state in done)
            row += ['%.0f' % (worst * grade.core_ns + margin_ns), late, len(schedule.fates())]
        rows.append(row)
    header = ['streams', 'tail symbols', 'idle symbols']
    for passes in passes_list:
        header += ['latency ns, %d passes' % passes, 'acceptance wait', 'drops']
    lines = ['%s, %d streams of whole blocks and a tail at %.3f MHz' % (grade.name, count, SYMBOL_MHZ), '']
    return '\n'.join(lines + rst_table(header, rows))


def rst_table(header, rows):
    cells = [[str(value) for value in header]] + [[str(value) for value in row] for row in rows]
    widths = [max(len(row[column]) for row in cells) for column in range(len(header))]
    rule = '  '.join('=' * width for width in widths)
    text = [rule, '  '.join(cell.ljust(width) for cell, width in zip(cells[0], widths)).rstrip(), rule]
    for row in cells[1:]:
        text.append('  '.join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    text.append(rule)
    return text


def expected_fates(stream, passes, symbol_mhz=SYMBOL_MHZ, grade=RELEASE):
    return simulate(stream, passes, symbol_mhz, grade=grade).fates()
