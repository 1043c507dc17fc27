#!/usr/bin/env python3
"""The setup budget of a macro read at one period, from the slow-corner Liberty of the macros and of the
flop that takes the read data: access, setup, uncertainty and derate, and what remains for wire, skew and
the tree."""
import argparse
import bisect
import pathlib
import re
import sys


def numbers(text):
    return [float(value) for value in re.findall(r'-?[0-9.]+(?:e-?[0-9]+)?', text)]


def group_body(text, start):
    """Text between the brace that opens at or after start and the brace that closes it."""
    opening = text.index('{', start)
    depth = 0
    for index in range(opening, len(text)):
        if text[index] == '{':
            depth += 1
        elif text[index] == '}':
            depth -= 1
            if depth == 0:
                return text[opening + 1:index]
    raise ValueError('unbalanced braces')


def table(body, name):
    match = re.search(r'\b%s\s*\([^)]*\)\s*\{' % name, body)
    if not match:
        raise ValueError('no %s table' % name)
    content = group_body(body, match.start())
    index_1 = numbers(re.search(r'index_1\s*\(([^)]*)\)', content).group(1))
    second = re.search(r'index_2\s*\(([^)]*)\)', content)
    values = numbers(re.search(r'values\s*\((.*?)\)\s*;', content, re.S).group(1))
    if not second:
        # a table of one variable, held as two equal rows
        return [0.0, 1.0], index_1, [values, values]
    index_2 = numbers(second.group(1))
    if len(values) != len(index_1) * len(index_2):
        raise ValueError('%s: %d values for a %d x %d table' % (name, len(values), len(index_1), len(index_2)))
    rows = [values[row * len(index_2):(row + 1) * len(index_2)] for row in range(len(index_1))]
    return index_1, index_2, rows


def interpolate(index, x):
    position = min(max(bisect.bisect_right(index, x) - 1, 0), len(index) - 2)
    low, high = index[position], index[position + 1]
    return position, (x - low) / (high - low)


def lookup(tab, first, second):
    index_1, index_2, rows = tab
    row, row_part = interpolate(index_1, first)
    column, column_part = interpolate(index_2, second)
    top = rows[row][column] + (rows[row][column + 1] - rows[row][column]) * column_part
    bottom = rows[row + 1][column] + (rows[row + 1][column + 1] - rows[row + 1][column]) * column_part
    return top + (bottom - top) * row_part


def timing_groups(body, related, kinds):
    groups = []
    for match in re.finditer(r'\btiming\s*\(\s*\)\s*\{', body):
        content = group_body(body, match.start())
        if re.search(r'related_pin\s*:\s*"%s"' % related, content) and \
                re.search(r'timing_type\s*:\s*(%s)\s*;' % '|'.join(kinds), content):
            groups.append(content)
    return groups


def macro_access(path, port, clock_slew, load):
    text = path.read_text()
    match = re.search(r'\b(?:bus|pin)\s*\(\s*"?%s_DOUT[^)]*\)\s*\{' % port, text)
    if not match:
        raise SystemExit('%s: no %s_DOUT pin' % (path, port))
    groups = timing_groups(group_body(text, match.start()), '%s_CLK' % port, ['rising_edge'])
    if not groups:
        raise SystemExit('%s: no rising-edge arc from %s_CLK to %s_DOUT' % (path, port, port))
    delay = max(lookup(table(group, kind), clock_slew, load) for group in groups for kind in ('cell_rise', 'cell_fall'))
    slew = max(lookup(table(group, kind), 0.0, load) for group in groups
               for kind in ('rise_transition', 'fall_transition'))
    return delay, slew


def flop_setup(path, cell, data_slew, clock_slew):
    text = path.read_text()
    match = re.search(r'\bcell\s*\(\s*"?%s"?\s*\)\s*\{' % cell, text)
    if not match:
        raise SystemExit('%s: no cell %s' % (path, cell))
    body = group_body(text, match.start())
    pin = re.search(r'\bpin\s*\(\s*"?D"?\s*\)\s*\{', body)
    groups = timing_groups(group_body(body, pin.start()), 'CLK', ['setup_rising'])
    if not groups:
        raise SystemExit('%s: %s has no setup arc on D' % (path, cell))
    # constraint tables: constrained (D) transition first, then the clock's
    return max(lookup(table(group, kind), data_slew, clock_slew) for group in groups
               for kind in ('rise_constraint', 'fall_constraint'))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--macro', nargs=3, action='append', required=True, metavar=('NAME', 'PORT', 'LIBERTY'))
    parser.add_argument('--cells', type=pathlib.Path, required=True, help='standard cells, slow corner')
    parser.add_argument('--flop', required=True)
    parser.add_argument('--period', type=float, required=True)
    parser.add_argument('--uncertainty', type=float, required=True)
    parser.add_argument('--derate', type=float, required=True, help='late derate on cell delays, 1.05 for 5 %')
    parser.add_argument('--clock-slew', type=float, required=True)
    parser.add_argument('--load', type=float, required=True, help='pF on each data output')
    parser.add_argument('--wire', type=float, required=True, help='ns from the pin to a flop beside it')
    args = parser.parse_args()

    rows = []
    for name, port, liberty in args.macro:
        access, slew = macro_access(pathlib.Path(liberty), port, args.clock_slew, args.load)
        setup = flop_setup(args.cells, args.flop, slew, args.clock_slew)
        left = args.period - args.uncertainty - access * args.derate - setup - args.wire
        rows.append((name, port, access, access * args.derate, slew, setup, left))

    header = ('macro', 'port', 'access', 'derated', 'out slew', 'setup', 'left, ns')
    cells = [header] + [(name, port) + tuple('%.3f' % value for value in values) for name, port, *values in rows]
    widths = [max(len(row[column]) for row in cells) for column in range(len(header))]
    rule = '  '.join('=' * width for width in widths)
    print(rule)
    print('  '.join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip())
    print(rule)
    for row in cells[1:]:
        print('  '.join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    print(rule)
    print('period %.3f ns, uncertainty %.2f ns, derate %.2f, clock slew %.2f ns, load %.4f pF, wire %.2f ns, flop %s'
          % (args.period, args.uncertainty, args.derate, args.clock_slew, args.load, args.wire, args.flop))
    return 0


if __name__ == '__main__':
    sys.exit(main())
