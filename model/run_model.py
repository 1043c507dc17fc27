#!/usr/bin/env python3
import argparse
import pathlib
import sys

import numpy as np

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

from fdeq import chip, schedule  # noqa: E402

CASES_DEFAULT = pathlib.Path(__file__).resolve().parents[1] / 'tests' / 'cases'
REGISTER_NAMES = {0x06: 'chan_init', 0x07: 'noise_var', 0x08: 'lms_step', 0x09: 'llr_scale'}


def data_lines(path):
    return [line.split() for line in path.read_text().splitlines() if line.strip() and not line.startswith('//')]


def load_case(cases, name):
    words = np.array([int(line[0], 16) for line in data_lines(cases / ('%s.stim.hex' % name))], dtype=np.int64)
    field = lambda value: np.where(value & 0x200, value - 0x400, value)
    registers = chip.Registers()
    resets = []
    stops = []
    symbol_mhz = schedule.SYMBOL_MHZ
    for line in data_lines(cases / ('%s.ctrl' % name)):
        if line[0] == 'reg':
            setattr(registers, REGISTER_NAMES[int(line[1], 16)], int(line[2], 16))
        elif line[0] == 'reset':
            resets.append(chip.Reset(line[1], int(line[2]), int(line[3])))
        elif line[0] == 'symbol_ns':
            symbol_mhz = 1000.0 / float(line[1])
        elif line[0] == 'stop':
            stops.append((int(line[1]), float(line[2])))
        else:
            raise SystemExit('unknown control line: %s' % ' '.join(line))
    stream = chip.Stream((words >> 21) & 1, (words >> 20) & 1, field((words >> 10) & 0x3FF), field(words & 0x3FF),
                         resets=resets, stops=stops)
    return stream, registers, symbol_mhz


def bursts(stream, registers, passes, symbol_mhz=schedule.SYMBOL_MHZ):
    blocks, results = chip.run(stream, registers, passes, schedule.expected_fates(stream, passes, symbol_mhz),
                               symbol_mhz)
    return [result.burst for result in results if result.block.fate == 'ok']


def expected_bursts(cases, name, passes):
    values = [int(line[0], 16) for line in data_lines(cases / ('%s.p%d.llr' % (name, passes)))]
    found = []
    while values:
        length = values.pop(0)
        found.append(values[:length])
        values = values[length:]
    return found


def command_case(args):
    stream, registers, symbol_mhz = load_case(args.cases, args.name)
    result = bursts(stream, registers, args.passes, symbol_mhz)
    for number, burst in enumerate(result):
        print('burst %d: %d LLR pairs, first %s' % (number, len(burst), ' '.join('%03x' % value for value in burst[:6])))
    if args.check:
        expected = expected_bursts(args.cases, args.name, args.passes)
        if expected != result:
            print('mismatch against %s.p%d.llr' % (args.name, args.passes))
            return 1
        print('matches %s.p%d.llr (%d bursts)' % (args.name, args.passes, len(result)))
    return 0


def command_schedule(args):
    print(schedule.report(tuple(args.passes), args.blocks, args.sustained, schedule.GRADES[args.grade]))
    return 0


def command_streams(args):
    print(schedule.stream_report(tuple(args.passes), args.count, schedule.GRADES[args.grade]))
    return 0


def main():
    parser = argparse.ArgumentParser(description='reference model of atyrau-fdeq')
    commands = parser.add_subparsers(dest='command', required=True)
    case = commands.add_parser('case', help='run the chip model on a testbench case')
    case.add_argument('name')
    case.add_argument('--passes', type=int, choices=(2, 3), default=3)
    case.add_argument('--check', action='store_true', help='compare with the expected bursts of the case')
    case.add_argument('--cases', type=pathlib.Path, default=CASES_DEFAULT)
    case.set_defaults(handler=command_case)
    timing = commands.add_parser('schedule', help='latency, margins and occupancy of the block schedule')
    timing.add_argument('--passes', type=int, nargs='+', choices=(2, 3), default=[3, 2])
    timing.add_argument('--blocks', type=int, default=24)
    timing.add_argument('--sustained', type=int, default=120,
                        help='blocks for the second drop-rate search, 0 to skip it')
    timing.add_argument('--grade', choices=sorted(schedule.GRADES), default='1.0',
                        help='speed grade: 1.0 is the release at 7.5 ns, 150 the 6.666 ns core with four more '
                             'per-bin stages')
    timing.set_defaults(handler=command_schedule)
    streams = commands.add_parser('streams', help='latency of short streams of whole blocks and a tail, a few '
                                                  'symbols apart')
    streams.add_argument('--passes', type=int, nargs='+', choices=(2, 3), default=[3, 2])
    streams.add_argument('--count', type=int, default=10)
    streams.add_argument('--grade', choices=sorted(schedule.GRADES), default='1.0')
    streams.set_defaults(handler=command_streams)
    args = parser.parse_args()
    return args.handler(args)


if __name__ == '__main__':
    sys.exit(main())
