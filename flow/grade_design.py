#!/usr/bin/env python3
"""Write a speed grade's or a derivative's design.json: revision B's file list and bench, with the sources moved
to the derivative's patched copies where it has them, its own version of each module that it changes in place
of the released one, its core clock period and its number of passes."""
import argparse
import json
import pathlib
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--base', type=pathlib.Path, required=True, help="revision B's design.json")
    parser.add_argument('--modules', type=pathlib.Path, help="folder of the grade's or derivative's own modules")
    parser.add_argument('--move-sources', metavar='FROM=TO',
                        help="take every source and bench file under folder FROM from folder TO instead")
    parser.add_argument('--clock', default='clk')
    parser.add_argument('--period', type=float, help='core clock period, if it differs from the base')
    parser.add_argument('--passes', type=int, help='the number of passes of every bench run')
    parser.add_argument('--join-test', action='append', default=[], metavar='TEST=ADDED',
                        help='run test ADDED in the same run as TEST, after it')
    parser.add_argument('--sdc', nargs='+', required=True, help="the grade's constraints of its main mode")
    parser.add_argument('--add-plusarg', action='append', default=[], metavar='TEST=PLUSARG',
                        help='append a plusarg to the run of a test')
    parser.add_argument('--check', action='store_true', help='compare with the output file instead of writing it')
    parser.add_argument('-o', '--output', type=pathlib.Path, required=True)
    args = parser.parse_args()

    design = json.loads(args.base.read_text())
    if args.move_sources:
        source, _, target = args.move_sources.partition('=')
        source, target = source.rstrip('/') + '/', target.rstrip('/') + '/'
        moved = 0

        def move(name):
            nonlocal moved
            if name.startswith(source):
                moved += 1
                return target + name[len(source):]
            if name.rstrip('/') + '/' == source:
                moved += 1
                return target.rstrip('/')
            return name
        design['files'] = [move(name) for name in design['files']]
        design['bench']['files'] = [move(name) for name in design['bench']['files']]
        design['bench']['inc'] = [move(name) for name in design['bench']['inc']]
        if not moved:
            raise SystemExit('--move-sources %s: no file of %s lies under %s' % (args.move_sources, args.base, source))
    own = {path.name: path for path in sorted(args.modules.glob('*.sv'))} if args.modules else {}
    names = [pathlib.Path(name).name for name in design['files']]
    unknown = sorted(set(own) - set(names))
    if unknown:
        raise SystemExit('%s: no released file of the same name for %s' % (args.modules, ', '.join(unknown)))
    design['files'] = [str(own[pathlib.Path(name).name]) if pathlib.Path(name).name in own else name
                       for name in design['files']]

    clocks = [clock for clock in design['clocks'] if clock['port'] == args.clock]
    if len(clocks) != 1 or design['clocks'][0] is not clocks[0]:
        raise SystemExit('%s: %s is not the first and only clock of its name' % (args.base, args.clock))
    if args.period is not None:
        clocks[0]['period_ns'] = args.period
        clocks[0]['target_ns'] = args.period

    design['flow']['sdc'] = args.sdc

    runs = design['bench']['plusargs']
    if args.passes is not None:
        for index, run in enumerate(runs):
            words = run.split()
            counts = [word for word in words if word.startswith('+passes=')]
            if len(counts) != 1:
                raise SystemExit('--passes: run "%s" of %s has no single +passes' % (run, args.base))
            runs[index] = ' '.join('+passes=%d' % args.passes if word.startswith('+passes=') else word for word in words)
    for joined in args.join_test:
        test, _, added = joined.partition('=')
        matches = [index for index, run in enumerate(runs) if '+test=%s' % test in run.split()]
        if len(matches) != 1 or not added or any(added in run for run in runs):
            raise SystemExit('--join-test %s: %d runs of test %s, or %s is run already' % (joined, len(matches), test, added))
        runs[matches[0]] = runs[matches[0]].replace('+test=%s' % test, '+test=%s,%s' % (test, added))
    for addition in args.add_plusarg:
        test, _, plusarg = addition.partition('=')
        matches = [index for index, run in enumerate(runs) if '+test=%s' % test in run.split()]
        if len(matches) != 1 or not plusarg.startswith('+'):
            raise SystemExit('--add-plusarg %s: %d runs of test %s, or no plusarg' % (addition, len(matches), test))
        runs[matches[0]] += ' ' + plusarg

    text = json.dumps(design, indent=1) + '\n'
    if args.check:
        if not args.output.exists() or args.output.read_text() != text:
            print('%s is not what %s writes today' % (args.output, pathlib.Path(__file__).name))
            return 1
        return 0
    args.output.write_text(text)
    return 0


if __name__ == '__main__':
    sys.exit(main())
