#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# views_agreement.py : timing models against the flat block, within a bound
# ----------------------------------------------------------------------------
"""Reads the port tables of make views-check and fails where a model's
slack differs from the flat block's by more than the bound."""

import argparse
import re
import sys

CORNERS = ('SS', 'TT', 'FF')
MODES = ('func', 'shift', 'capture')

# rst_n is bounded by a path exception in the flat block and by a setup arc
# in the model. In the test modes rst_n also reaches the two handshake
# outputs through combinational gates, whose setup arcs the models hold
# pessimistic (Integration, section 5.3).
SET_ASIDE = {('rst_n', 'setup'), ('rst_n', 'hold')}
TEST_MODE_SET_ASIDE = {('s_axis_tready', 'setup'), ('m_axis_tvalid', 'setup')}

ROW = re.compile(r'^(\S+)\s+(-?[\d.]+|untimed)\s+(-?[\d.]+|untimed)\s+([+-][\d.]+)?\s*'
                 r'(-?[\d.]+|untimed)\s+(-?[\d.]+|untimed)\s*([+-][\d.]+)?\s*$')


def read_table(path):
    rows = []
    with open(path) as table:
        lines = table.read().splitlines()
    header = [n for n, line in enumerate(lines) if line.startswith('port ')]
    if len(header) != 1:
        raise ValueError(f'{path}: no port table')
    for line in lines[header[0] + 1:]:
        if not line.strip() or line.startswith('largest difference,'):
            continue
        match = ROW.match(line)
        if not match:
            raise ValueError(f'{path}: unparsed line: {line}')
        port, setup_flat, setup_model, setup_diff, hold_flat, hold_model, hold_diff = match.groups()
        for side, flat, model, diff in (('setup', setup_flat, setup_model, setup_diff),
                                        ('hold', hold_flat, hold_model, hold_diff)):
            if (flat == 'untimed') != (model == 'untimed'):
                rows.append((port, side, None))
            elif flat != 'untimed':
                rows.append((port, side, float(diff)))
    if not rows:
        raise ValueError(f'{path}: empty port table')
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('folder', help='the views-check folder, CORNER/MODE/ports_VARIANT.txt')
    parser.add_argument('--variant', default='signoff')
    parser.add_argument('--bound-ps', type=float, default=3.0)
    args = parser.parse_args()

    misses = []
    worst = 0.0
    compared = 0
    for corner in CORNERS:
        for mode in MODES:
            path = f'{args.folder}/{corner}/{mode}/ports_{args.variant}.txt'
            try:
                rows = read_table(path)
            except (OSError, ValueError) as error:
                print(f'FAIL {error}')
                return 1
            for port, side, diff in rows:
                if (port, side) in SET_ASIDE or (mode != 'func' and (port, side) in TEST_MODE_SET_ASIDE):
                    continue
                compared += 1
                if diff is None:
                    misses.append(f'{corner} {mode} {port} {side}: timed on one side only')
                    continue
                worst = max(worst, abs(diff))
                if abs(diff) > args.bound_ps:
                    misses.append(f'{corner} {mode} {port} {side}: {diff:+.1f} ps')
    for miss in misses[:20]:
        print(f'  {miss}')
    verdict = 'FAIL' if misses else 'PASS'
    print(f'{verdict} models against the flat block ({args.variant}): {compared} port checks, '
          f'largest difference {worst:.1f} ps, bound {args.bound_ps:.1f} ps, {len(misses)} beyond it')
    return 1 if misses else 0


if __name__ == '__main__':
    sys.exit(main())
