#!/usr/bin/env python3
"""Setup endpoints below a placed slack, by unit and kind, from flow/endpoint_count.tcl's list."""
import argparse
import collections
import pathlib
import re
import sys

UNITS = [
    ('u_core.u_bin.', 'per-bin unit'),
    ('u_core.u_engine.', 'transform engine'),
    ('u_core.u_siso.', 'SISO decoder'),
    ('u_core.u_capture.', 'symbol capture'),
    ('u_core.u_sequencer.', 'pass sequencer'),
    ('u_core.u_formatter.', 'LLR formatter'),
    ('u_core.u_regs.', 'SPI register file'),
    ('u_core.u_mbist.', 'memory BIST'),
]

# registers that take a product, and those that take the engine's crossbar or butterfly
MULTIPLIER = re.compile(r'u_pipeline\.(estimate|gradient|chan_out|power|denominator|reciprocal|gain|unbiased|z_out|weight_pipe)'
                        r'|u_bin\.(ratio_full|signal)\b|u_bin\.(ratio_full|signal)\['
                        r'|u_twiddle_mult\..*u_mult\.(shared|real_part|imag_part|product)')
CROSSBAR = re.compile(r'u_engine\.(sum_re|sum_im|crossbar_re|crossbar_im|bank_wdata|bank_waddr)'
                      r'|u_bank[0-3]\.(b_|wdata|waddr)|u_bin\.(xb_|points_next|pair_)')
KINDS = ['macro read', 'multiplier', 'crossbar', 'control']


def unit_of(endpoint):
    for prefix, name in UNITS:
        if endpoint.startswith(prefix):
            return name
    return 'other'


def kind_of(endpoint, master):
    if master.startswith('RM_IHPSG13_'):
        return 'macro read'
    if MULTIPLIER.search(endpoint):
        return 'multiplier'
    if CROSSBAR.search(endpoint):
        return 'crossbar'
    return 'control'


def read_endpoints(path):
    rows = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip() or line.startswith('#'):
            continue
        fields = line.split()
        if len(fields) != 4:
            raise SystemExit('%s:%d: unreadable line: %s' % (path, number, line))
        endpoint, startpoint, master, slack = fields
        rows.append((endpoint, startpoint, master, float(slack)))
    if not any(line.startswith('#') for line in path.read_text().splitlines()[:1]):
        raise SystemExit('%s: no heading line, so not a list from the endpoint count' % path)
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('endpoints', type=pathlib.Path)
    parser.add_argument('--below', type=float, required=True)
    args = parser.parse_args()

    rows = read_endpoints(args.endpoints)
    counts = collections.Counter()
    worst = {}
    for endpoint, startpoint, master, slack in rows:
        # the timer's slack_max takes its bound too
        if slack > args.below:
            raise SystemExit('%s: slack %.4f ns is over %.3f ns' % (endpoint, slack, args.below))
        key = (unit_of(endpoint), kind_of(endpoint, master))
        counts[key] += 1
        worst[key] = min(worst.get(key, slack), slack)

    units = sorted({unit for unit, _ in counts}, key=lambda unit: -sum(counts[(unit, kind)] for kind in KINDS))
    header = ['unit'] + KINDS + ['all', 'worst, ns']
    table = [header]
    for unit in units:
        cells = [counts[(unit, kind)] for kind in KINDS]
        table.append([unit] + [str(cell) if cell else '' for cell in cells] + [str(sum(cells)),
                     '%+.3f' % min(worst[(unit, kind)] for kind in KINDS if (unit, kind) in worst)])
    totals = [sum(counts[(unit, kind)] for unit in units) for kind in KINDS]
    table.append(['all'] + [str(total) for total in totals] + [str(sum(totals)),
                 '%+.3f' % min(worst.values()) if worst else ''])
    widths = [max(len(row[column]) for row in table) for column in range(len(header))]
    rule = '  '.join('=' * width for width in widths)
    print(rule)
    for index, row in enumerate(table):
        print('  '.join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
        if index == 0 or index == len(table) - 2:
            print(rule)
    print(rule)
    return 0


if __name__ == '__main__':
    sys.exit(main())
