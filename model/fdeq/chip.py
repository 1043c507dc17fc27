from dataclasses import dataclass, field

import numpy as np

from . import arith

BLOCK = arith.BLOCK
FUTURE = 64
PAST = 64
TAIL = 64
RESTARTS = ('datapath', 'chip', 'mbist')
SYMBOL_MHZ = 10.762
# the core clock of three passes, and the core cycles after a block's last symbol within which the next
# stream's start must reach the core for its first block to follow that block
CORE_NS = 7.5
FOLLOW_WAIT = 1664


def follow_gap(passes):
    # symbol periods from the last complete block of a stream within which the next stream's first symbol
    # must come for its first block to follow that block in the u_chan order (three passes only); 0 for none
    return 128 if passes == 3 else 0


@dataclass
class Registers:
    chan_init: int = 0x2000
    noise_var: int = 0x0100
    lms_step: int = 0x0400
    llr_scale: int = 0x0800


@dataclass
class Reset:
    kind: str
    start: int
    length: int


@dataclass
class Stream:
    # one entry per sym_clk cycle; z2 and z1 are the sent bits, -1 where unknown
    valid: np.ndarray
    sync: np.ndarray
    i: np.ndarray
    q: np.ndarray
    z2: np.ndarray = None
    z1: np.ndarray = None
    resets: list = field(default_factory=list)
    # (line, ns): sym_clk stands still low for ns after the falling edge of the cycle of line, so that
    # the rising edge of every later line comes ns later
    stops: list = field(default_factory=list)

    def __post_init__(self):
        self.valid = np.asarray(self.valid, dtype=bool)
        self.sync = np.asarray(self.sync, dtype=bool)
        self.i = np.asarray(self.i, dtype=np.int64)
        self.q = np.asarray(self.q, dtype=np.int64)
        unknown = np.full(len(self.valid), -1, dtype=np.int64)
        self.z2 = unknown if self.z2 is None else np.asarray(self.z2, dtype=np.int64)
        self.z1 = unknown if self.z1 is None else np.asarray(self.z1, dtype=np.int64)

    def __len__(self):
        return len(self.valid)


@dataclass
class Run:
    number: int
    symbols: np.ndarray
    end: int
    end_cause: str
    restart: str


@dataclass
class Block:
    number: int
    run: int
    symbols: np.ndarray
    future: np.ndarray
    past: np.ndarray
    zero_history: bool
    ready: int
    sync_start: int
    sync_len: int
    restart: str = ''
    fate: str = 'ok'
    # follows the block before it in the u_chan order: X1 reads u_chan before that block's last sweep
    follows: bool = None

    def __post_init__(self):
        if self.follows is None:
            self.follows = not self.zero_history

    @property
    def first(self):
        return int(self.symbols[0])

    @property
    def last(self):
        return int(self.symbols[-1])

    @property
    def data_count(self):
        return BLOCK - self.sync_len


@dataclass
class PassResult:
    z: np.ndarray
    llr: np.ndarray
    vbar: int


@dataclass
class BlockResult:
    block: Block
    passes: list
    burst: list

    def bit_errors(self, stream, source):
        data = ~arith.sync_mask(self.block.sync_start, self.block.sync_len)
        sent = np.stack([stream.z2[self.block.symbols], stream.z1[self.block.symbols]], axis=1)
        known = data[:, None] & (sent >= 0)
        if source == 'raw':
            decided = slice_bits(self.passes[0].z)
        elif source == 'input':
            decided = slice_bits(stream.i[self.block.symbols])
        else:
            decided = (self.passes[source].llr[:, :2] > 0).astype(np.int64)
        return int(np.sum((decided != sent) & known)), int(np.sum(known))


def slice_bits(values):
    level = np.clip(2 * np.floor((np.asarray(values) / 48.0 + 8.0) / 2.0) - 7, -7, 7).astype(np.int64)
    code = (level + 7) // 2
    return np.stack([(code >> 2) & 1, (code >> 1) & 1], axis=1)


def reset_mask(stream):
    active = np.zeros(len(stream), dtype=object)
    active[:] = ''
    for reset in stream.resets:
        active[reset.start:reset.start + reset.length] = reset.kind
    return active


def find_runs(stream):
    in_reset = reset_mask(stream)
    runs = []
    current = []
    pending = 'chip'
    for cycle in range(len(stream) + 1):
        ends = cycle == len(stream) or in_reset[cycle] or not stream.valid[cycle]
        if ends and current:
            cause = in_reset[cycle] if cycle < len(stream) and in_reset[cycle] else 'end'
            runs.append(Run(len(runs), np.array(current, dtype=np.int64), cycle, cause, pending))
            current = []
            pending = ''
        if cycle == len(stream):
            break
        kind = in_reset[cycle]
        if kind:
            if kind in RESTARTS or not pending:
                pending = kind
        elif stream.valid[cycle]:
            current.append(cycle)
    return runs


def sync_run(flags):
    # first run of sync flags in the block; later flags count as data
    where = np.flatnonzero(flags)
    if len(where) == 0:
        return 0, 0
    start = int(where[0])
    length = 1
    while start + length < BLOCK and flags[start + length]:
        length += 1
    return start, length


def arrival_cycle(line, cycles_per_symbol, stops, core_ns):
    # core cycle in which the sample launched by the rising edge of a line reaches the ring writer
    cycles = line * cycles_per_symbol
    if stops:
        cycles += sum(ns for stop, ns in stops if stop < line) / core_ns
    return int(cycles) + 1


def frame(stream, passes=None, symbol_mhz=SYMBOL_MHZ):
    blocks = []
    restart = ''
    runs = find_runs(stream)
    for run in runs:
        if run.restart in RESTARTS or not restart:
            restart = run.restart
        count = len(run.symbols) // BLOCK
        for index in range(count):
            low = index * BLOCK
            symbols = run.symbols[low:low + BLOCK]
            future = run.symbols[low + BLOCK:low + BLOCK + FUTURE]
            past = run.symbols[low - PAST:low] if index > 0 else np.zeros(0, dtype=np.int64)
            if len(future) == FUTURE:
                ready = int(future[-1]) + 1
                fate = 'ok'
            else:
                ready = run.end
                fate = 'ok' if run.end_cause == 'end' else 'discarded'
            start, length = sync_run(stream.sync[symbols])
            blocks.append(Block(len(blocks), run.number, symbols, future, past, index == 0, ready,
                                start, length, restart, fate))
            restart = ''
    if passes is not None:
        mark_follows(stream, runs, blocks, follow_gap(passes), symbol_mhz)
    return blocks


def close_start(stream, runs, block, gap, symbol_mhz=SYMBOL_MHZ):
    # the stream after the block's own ended with sym_valid falling and starts at most gap symbol periods after
    # the block's last symbol, the rest of the block's stream included, with no reset between them, and its
    # start reaches the core fewer than FOLLOW_WAIT core cycles after the block's last symbol, whether sym_clk
    # ran or stood still in between
    run = runs[block.run]
    if gap <= 0 or run.end_cause != 'end' or run.number + 1 == len(runs) or runs[run.number + 1].restart:
        return False
    first = int(runs[run.number + 1].symbols[0])
    if any(reset.start < first and reset.start + reset.length > run.end for reset in stream.resets):
        return False
    if first - block.last > gap:
        return False
    cycles_per_symbol = 1000.0 / symbol_mhz / CORE_NS
    arrival = lambda line: arrival_cycle(line, cycles_per_symbol, stream.stops, CORE_NS)
    return arrival(first) - arrival(block.last) < FOLLOW_WAIT


def mark_follows(stream, runs, blocks, gap, symbol_mhz=SYMBOL_MHZ):
    # the first block of a stream follows the last complete block of the stream before it on a close start
    for earlier, later in zip(blocks, blocks[1:]):
        if later.run != earlier.run + 1 or later.symbols[0] != runs[later.run].symbols[0]:
            continue
        if close_start(stream, runs, earlier, gap, symbol_mhz):
            later.follows = True


def apply_fates(blocks, fates):
    for block in blocks:
        if block.number in fates:
            block.fate = fates[block.number]
    for earlier, later in zip(blocks, blocks[1:]):
        if earlier.fate in ('dropped', 'discarded'):
            later.follows = False
            if later.run == earlier.run:
                later.zero_history = True
    return blocks


class Datapath:
    def __init__(self, registers, passes):
        self.registers = registers
        self.passes = passes
        self.restart()

    def restart(self):
        chan_init = self.registers.chan_init - ((self.registers.chan_init & 0x8000) << 1)
        self.chan_re = np.full(arith.POINTS, chan_init, dtype=np.int64)
        self.chan_im = np.zeros(arith.POINTS, dtype=np.int64)
        self.snapshot = None
        self.tail = np.zeros(TAIL, dtype=np.int64)

    def window(self, stream, block):
        re = np.zeros(arith.POINTS, dtype=np.int64)
        im = np.zeros(arith.POINTS, dtype=np.int64)
        re[:BLOCK] = stream.i[block.symbols]
        im[:BLOCK] = stream.q[block.symbols]
        count = len(block.future)
        re[BLOCK:BLOCK + count] = stream.i[block.future]
        im[BLOCK:BLOCK + count] = stream.q[block.future]
        if not block.zero_history:
            re[arith.POINTS - PAST:] = stream.i[block.past]
            im[arith.POINTS - PAST:] = stream.q[block.past]
        return re, im

    def soft_window(self, soft, block, last_transform):
        re = np.zeros(arith.POINTS, dtype=np.int64)
        re[:BLOCK] = soft
        if not block.zero_history:
            re[arith.POINTS - TAIL:] = self.tail
        if last_transform:
            self.tail = np.array(soft[BLOCK - TAIL:], dtype=np.int64)
        return re, np.zeros(arith.POINTS, dtype=np.int64)

    def run_pass(self, points, block, last_pass):
        z = arith.output_fields(arith.inverse_transform(*points)[0])
        llr, is_sync = arith.siso_decode(z, block.sync_start, block.sync_len, self.registers.llr_scale)
        fields, vbar = arith.fields_from_llr(z, llr, is_sync, last_pass)
        return fields, PassResult(z, llr, vbar)

    def process(self, stream, block):
        registers = self.registers
        results = []

        # pass 1
        points = arith.forward_transform(*arith.input_points(*self.window(stream, block)))
        if not block.follows or self.snapshot is None:
            chan = (self.chan_re, self.chan_im)
        else:
            chan = self.snapshot
        empty = np.zeros(arith.POINTS, dtype=np.int64)
        swept = arith.x_sweep(points[0], points[1], empty, empty, chan[0], chan[1],
                              0, registers.noise_var, registers.lms_step, True)
        spec = swept[2], swept[3]
        fields, result = self.run_pass(swept[:2], block, self.passes == 1)
        results.append(result)
        if self.passes == 2:
            self.snapshot = (self.chan_re.copy(), self.chan_im.copy())

        # later passes
        for number in range(2, self.passes + 1):
            last = number == self.passes
            window = self.soft_window(fields, block, last)
            points = arith.forward_transform(*arith.input_points(*window))
            swept = arith.x_sweep(points[0], points[1], spec[0], spec[1], self.chan_re, self.chan_im,
                                  result.vbar, registers.noise_var, registers.lms_step, False)
            self.chan_re, self.chan_im = swept[4], swept[5]
            if number == self.passes - 1:
                self.snapshot = (self.chan_re.copy(), self.chan_im.copy())
            fields, result = self.run_pass(swept[:2], block, last)
            results.append(result)

        data = ~arith.sync_mask(block.sync_start, block.sync_len)
        burst = [int(value) for value in fields[data]]
        return BlockResult(block, results, burst)


def run(stream, registers=None, passes=3, fates=None, symbol_mhz=SYMBOL_MHZ):
    registers = registers or Registers()
    blocks = apply_fates(frame(stream, passes, symbol_mhz), fates or {})
    datapath = Datapath(registers, passes)
    results = []
    for block in blocks:
        if block.restart in RESTARTS:
            datapath.restart()
        if block.fate in ('dropped', 'discarded'):
            continue
        results.append(datapath.process(stream, block))
    return blocks, results
