#!/usr/bin/env python3
"""Highest symbol rate: streams of whole blocks above the rate that the core sustains.

The specification (section Capture, drops and discards) states for each design the shortest symbol
period at which every block of a stream of whole blocks is decoded from its own window or dropped
whole and counted, and at which the capture's window assertions hold. This check plays random
streams of two to four whole blocks, 1 to 200 idle symbols apart, at given symbol periods through
the RTL and the testbench's run overrun_streams (checks/overrun_streams_tb.patch), and passes a run
when:

- the simulator ends with status 0, so that no assertion failed, and the run prints BENCH PASS
  and no ERROR line;
- the bench's count line is there: every complete block read out or dropped, BLOCK_CNT equal to
  the bursts;
- each printed burst equals, LLR for LLR, the reference model's output of one block, in stream
  order, where the blocks skipped between matches are taken as dropped (a dropped block changes the
  history of the next one, which the model follows); and the blocks so taken as dropped number
  what DROP_CNT counted.

    overrun_streams.py cases --out DIR [--count N]
    overrun_streams.py run --name NAME --design JSON --bench DIR --periods NS... --root DIR --work DIR
                           --simulator 'COMMAND' [--jobs N] [--time-limit S]
    overrun_streams.py test --work DIR        the judge against bad inputs
"""
import argparse
import json
import pathlib
import re
import shlex
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor, ProcessPoolExecutor

ROOT = pathlib.Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / 'model'))
sys.path.insert(0, str(ROOT / 'tests' / 'cases'))

import numpy as np  # noqa: E402

import gen_cases  # noqa: E402
import run_model  # noqa: E402
from fdeq import chip  # noqa: E402

CASE_PREFIX = 'streams_'
STREAMS = 5
COUNT_LINE = re.compile(r'^overrun_streams: case (\S+) at ([0-9.]+) ns: (\d+) blocks complete, (\d+) read out, '
                        r'(\d+) dropped$')


def case_list(count):
    channel = gen_cases.Channel(((-30, 0.05 - 0.03j), (-6, 0.04 + 0.02j), (0, 0.95 + 0.06j), (7, -0.10 + 0.06j),
                                 (23, 0.06 - 0.04j), (60, 0.03 + 0.02j)), noise=24.0)
    cases = []
    for number in range(1, count + 1):
        rng = np.random.default_rng(1000 + number)
        segments = []
        for _ in range(STREAMS):
            segments.append(gen_cases.Segment('run', int(rng.integers(2, 5)) * chip.BLOCK))
            segments.append(gen_cases.Segment('gap', int(rng.integers(1, 201))))
        segments.append(gen_cases.Segment('gap', gen_cases.TRAILING))
        cases.append(gen_cases.Case('%s%d' % (CASE_PREFIX, number), segments, channel, gen_cases.TUNED_REGISTERS,
                                    seed=100 + number))
    return cases


def command_cases(args):
    args.out.mkdir(parents=True, exist_ok=True)
    for case in case_list(args.count):
        stream = gen_cases.build_stream(case)
        gen_cases.write(args.out / ('%s.stim.hex' % case.name), gen_cases.stimulus_lines(stream))
        for passes in case.passes:
            lines, summary, _, _, last = gen_cases.expected_lines(case, stream, passes)
            gen_cases.write(args.out / ('%s.p%d.llr' % (case.name, passes)), lines)
            gen_cases.write(args.out / ('%s.p%d.last' % (case.name, passes)), last)
        gen_cases.write(args.out / ('%s.ctrl' % case.name), gen_cases.control_lines(case, stream, [], []))
        shape = ' '.join('%d' % (segment.length // chip.BLOCK) if segment.kind == 'run' else '(%d)' % segment.length
                         for segment in case.segments[:-1])
        print('%s: blocks and (idle symbols): %s' % (case.name, shape))
    return 0


def judge(text, status, cases_dir, case_name, passes):
    """Return (passed, message) for one run's output."""
    lines = text.splitlines()
    if status != 0:
        first = next((line for line in lines if 'error' in line.lower() or 'fail' in line.lower()), '')
        return False, 'simulator ended with status %s (a failed assertion ends with 1): %s' % (status, first[:200])
    errors = [line for line in lines if line.startswith('ERROR') or 'Assertion failed' in line]
    if errors:
        return False, errors[0][:200]
    verdicts = [line for line in lines if line.startswith('BENCH ')]
    if not verdicts or verdicts[-1].strip() != 'BENCH PASS':
        return False, 'no BENCH PASS'
    counts = [COUNT_LINE.match(line) for line in lines if line.startswith('overrun_streams: case')]
    if len(counts) != 1 or counts[0] is None:
        return False, 'no count line'
    _, _, complete, read_out, dropped = counts[0].groups()
    complete, read_out, dropped = int(complete), int(read_out), int(dropped)
    bursts = []
    for line in lines:
        if line.startswith('BURST '):
            fields = line.split()
            if int(fields[1]) != len(bursts) or int(fields[2]) != len(fields) - 3:
                return False, 'burst line %d unreadable' % len(bursts)
            bursts.append([int(value, 16) for value in fields[3:]])
    if len(bursts) != read_out:
        return False, '%d bursts printed for %d read out' % (len(bursts), read_out)

    stream, registers, _ = run_model.load_case(cases_dir, case_name)
    numbers = [block.number for block in chip.frame(stream, passes)]
    if len(numbers) != complete:
        return False, 'the bench counted %d complete blocks, the model frames %d' % (complete, len(numbers))
    results = {}

    def model_burst(dropped_set, number):
        key = frozenset(dropped_set)
        if key not in results:
            _, out = chip.run(stream, registers, passes, {block: 'dropped' for block in key})
            results[key] = {result.block.number: result.burst for result in out}
        return results[key].get(number)

    taken_dropped = set()
    pointer = 0
    for index, burst in enumerate(bursts):
        found = None
        for candidate in range(pointer, len(numbers)):
            if model_burst(taken_dropped | set(numbers[pointer:candidate]), numbers[candidate]) == burst:
                found = candidate
                break
        if found is None:
            return False, 'burst %d equals no block from block %d on' % (index, numbers[pointer] if pointer < len(numbers)
                                                                          else pointer)
        taken_dropped |= set(numbers[pointer:found])
        pointer = found + 1
    taken_dropped |= set(numbers[pointer:])
    if len(taken_dropped) != dropped:
        return False, 'the model needs %d blocks dropped (%s), DROP_CNT counted %d' % (
            len(taken_dropped), ' '.join(map(str, sorted(taken_dropped))), dropped)
    return True, '%d blocks, %d read out and matched, %d dropped (blocks %s)' % (
        complete, read_out, dropped, ' '.join(map(str, sorted(taken_dropped))) or 'none')


def judge_file(log, status, cases_dir, case_name, passes):
    text = log.read_text(errors='replace') if log.exists() else ''
    return judge(text, status, cases_dir, case_name, passes)


def design_files(design_path):
    design = json.loads(design_path.read_text())
    files = [str((ROOT / path).resolve()) for path in design['files']]
    clock = design['clocks'][0]['period_ns']
    passes = None
    for plusargs in design['bench']['plusargs']:
        found = re.search(r'\+passes=(\d)', plusargs)
        if found:
            passes = int(found.group(1))
            break
    if passes is None:
        raise SystemExit('%s: no +passes in the bench runs' % design_path)
    return files, clock, passes


def command_run(args):
    files, clock, passes = design_files(args.design)
    cases_dir = args.root / 'tests' / 'cases'
    names = sorted(path.name[:-len('.stim.hex')] for path in cases_dir.glob(CASE_PREFIX + '*.stim.hex'))
    if not names:
        print('high-rate %s: FAIL, no cases in %s' % (args.name, cases_dir))
        return 1
    args.work.mkdir(parents=True, exist_ok=True)
    file_list = (args.work / 'files.f').resolve()
    file_list.write_text('\n'.join(files) + '\n')
    bench = args.bench.resolve()
    runs = [(name, period) for period in args.periods for name in names]

    def simulate(run):
        name, period = run
        log = args.work / ('%s_%s.log' % (name, period))
        command = shlex.split(args.simulator) + [
            '-I', str(bench), '-f', str(file_list), str(bench / 'atyrau_fdeq_tb.sv'), '--top', 'atyrau_fdeq_tb',
            '+test=overrun_streams', '+passes=%d' % passes, '+overrun_ns=%s' % period, '+overrun_case=%s' % name,
            '+period_ns=%s' % clock]
        with open(log, 'w') as handle:
            try:
                status = subprocess.run(command, cwd=args.root, stdout=handle, stderr=subprocess.STDOUT,
                                        timeout=args.time_limit).returncode
            except subprocess.TimeoutExpired:
                status = 'time-out after %d s' % args.time_limit
        return log, status

    # the first run builds the simulator's cache alone, the others share it
    done = [simulate(runs[0])]
    with ThreadPoolExecutor(args.jobs) as pool:
        done += list(pool.map(simulate, runs[1:]))
    with ProcessPoolExecutor(args.jobs) as pool:
        verdicts = list(pool.map(judge_file, [log for log, _ in done], [status for _, status in done],
                                 [cases_dir] * len(done), [name for name, _ in runs], [passes] * len(done)))
    failed = 0
    drops = {}
    for (name, period), (passed, message) in zip(runs, verdicts):
        failed += not passed
        print('%s %s at %s ns: %s, %s' % (args.name, name, period, 'pass' if passed else 'FAIL', message))
        found = re.search(r'(\d+) read out and matched, (\d+) dropped', message)
        if found:
            total = drops.setdefault(period, [0, 0])
            total[0] += int(found.group(1))
            total[1] += int(found.group(2))
    for period in args.periods:
        if period in drops:
            print('%s at %s ns: %d bursts matched, %d blocks dropped and counted' % (args.name, period, *drops[period]))
    print('high-rate %s: %s, %d of %d runs pass (clk %s ns, %d passes)' % (
        args.name, 'PASS' if not failed else 'FAIL', len(runs) - failed, len(runs), clock, passes))
    return 1 if failed else 0


def command_test(args):
    """The judge against bad inputs, made from the model's own output for a short case."""
    cases_dir = args.work / 'tests' / 'cases'
    cases_dir.mkdir(parents=True, exist_ok=True)
    case = gen_cases.Case(CASE_PREFIX + 'test', [gen_cases.Segment('run', 3 * chip.BLOCK), gen_cases.Segment('gap', 9),
                                                 gen_cases.Segment('run', 2 * chip.BLOCK),
                                                 gen_cases.Segment('gap', gen_cases.TRAILING)],
                          gen_cases.Channel(((0, 0.95 + 0.05j), (5, 0.1 - 0.05j)), noise=12.0),
                          gen_cases.TUNED_REGISTERS, seed=7, passes=(2,))
    stream = gen_cases.build_stream(case)
    gen_cases.write(cases_dir / ('%s.stim.hex' % case.name), gen_cases.stimulus_lines(stream))
    gen_cases.write(cases_dir / ('%s.ctrl' % case.name), gen_cases.control_lines(case, stream, [], []))
    _, out = chip.run(stream, case.registers, 2, {1: 'dropped', 3: 'dropped'})
    bursts = [result.burst for result in out]

    def log(bursts, complete=5, read_out=None, dropped=2, extra=(), verdict='BENCH PASS'):
        read_out = len(bursts) if read_out is None else read_out
        lines = ['run overrun_streams', 'overrun_streams: case %s at 51.90 ns: %d blocks complete, %d read out, '
                 '%d dropped' % (case.name, complete, read_out, dropped)]
        lines += ['BURST %d %d %s' % (index, len(burst), ' '.join('%03x' % value for value in burst))
                  for index, burst in enumerate(bursts)]
        return '\n'.join(lines + list(extra) + [verdict]) + '\n'

    corrupt = [list(burst) for burst in bursts]
    corrupt[1][7] ^= 0x001
    swapped = [bursts[0], bursts[2], bursts[1]]
    trials = [
        ('the model\'s own bursts, blocks 1 and 3 dropped', log(bursts), 0, True),
        ('one LLR changed', log(corrupt), 0, False),
        ('two bursts swapped', log(swapped), 0, False),
        ('DROP_CNT one short', log(bursts, dropped=1), 0, False),
        ('a burst missing', log(bursts[:2], read_out=3), 0, False),
        ('a failed assertion', log(bursts), 1, False),
        ('an ERROR line', log(bursts, extra=['ERROR at 1.0 ns: overrun_streams: 3 blocks read out and 2 dropped of 6']),
         0, False),
        ('BENCH FAIL', log(bursts, verdict='BENCH FAIL: overrun_streams with 1 errors'), 0, False),
        ('no count line', '\n'.join(line for line in log(bursts).splitlines() if 'blocks complete' not in line), 0,
         False),
        ('complete blocks miscounted', log(bursts, complete=6), 0, False),
    ]
    failed = 0
    for label, text, status, expected in trials:
        passed, message = judge(text, status, cases_dir, case.name, 2)
        right = passed == expected
        failed += not right
        print('%s: %s (%s; %s)' % (label, 'as expected' if right else 'WRONG', 'pass' if passed else 'fail', message))
    print('high-rate tests: %s, %d of %d' % ('PASS' if not failed else 'FAIL', len(trials) - failed, len(trials)))
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    commands = parser.add_subparsers(dest='command', required=True)
    cases = commands.add_parser('cases')
    cases.add_argument('--out', type=pathlib.Path, required=True)
    cases.add_argument('--count', type=int, default=8)
    run = commands.add_parser('run')
    run.add_argument('--name', required=True)
    run.add_argument('--design', type=pathlib.Path, required=True)
    run.add_argument('--bench', type=pathlib.Path, required=True)
    run.add_argument('--periods', nargs='+', required=True)
    run.add_argument('--root', type=pathlib.Path, required=True)
    run.add_argument('--work', type=pathlib.Path, required=True)
    run.add_argument('--simulator', required=True)
    run.add_argument('--jobs', type=int, default=4)
    run.add_argument('--time-limit', type=int, default=300)
    test = commands.add_parser('test')
    test.add_argument('--work', type=pathlib.Path, required=True)
    args = parser.parse_args()
    return {'cases': command_cases, 'run': command_run, 'test': command_test}[args.command](args)


if __name__ == '__main__':
    sys.exit(main())
