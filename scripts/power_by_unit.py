#!/usr/bin/env python3
"""Power by unit from sign-off's power check.

Reads the per-instance table that signoff's power check writes (power/instances.tsv in its
output folder: instance, cell, internal_w, switching_w, leakage_w, total_w) and sums it by the
instance's top-level unit (the first part of its hierarchical name, with generate indices
merged; the clock tree's buffers at the top level count as "clock tree", other top-level
cells as "top"). Prints an RST list-table in mW. Fails on a missing file, a
missing column or a line that does not parse.

usage: power_by_unit.py SIGNOFF_OUT [SIGNOFF_OUT ...]
"""
import csv
import re
import sys


CLOCK_TREE = ('clkbuf_', 'delaybuf_', 'kmc_clock_repeater_')


def unit_of(instance):
    # The tree builder names buffers after the nets that they drive, whose names may hold a '/'.
    if instance.startswith(CLOCK_TREE):
        return 'clock tree'
    if '/' not in instance:
        return 'top'
    # g_band[3].u_collar and its peers count together, as g_band[*].u_collar.
    return re.sub(r'\[\d+\]', '[*]', instance.split('/', 1)[0])


def main(folders):
    if not folders:
        sys.exit('usage: power_by_unit.py SIGNOFF_OUT')
    for folder in folders:
        path = folder.rstrip('/') + '/power/instances.tsv'
        sums = {}
        count = 0
        with open(path, newline='') as table:
            reader = csv.DictReader(table, delimiter='\t')
            need = ['instance', 'internal_w', 'switching_w', 'leakage_w', 'total_w']
            missing = [c for c in need if c not in (reader.fieldnames or [])]
            if missing:
                sys.exit(f'{path}: no column {", ".join(missing)}')
            for line, row in enumerate(reader, start=2):
                try:
                    values = [float(row[c]) for c in need[1:]]
                except (TypeError, ValueError):
                    sys.exit(f'{path}:{line}: unparsed line')
                unit = unit_of(row['instance'])
                old = sums.get(unit, [0.0] * 4)
                sums[unit] = [a + b for a, b in zip(old, values)]
                count += 1
        if count == 0:
            sys.exit(f'{path}: no instance')
        total = [sum(v[i] for v in sums.values()) for i in range(4)]
        print(f'Power by unit from {path} ({count} instances), mW\n')
        print('.. list-table::\n   :header-rows: 1\n')
        print('   * - unit\n     - internal\n     - switching\n     - leakage\n     - total')
        for unit, v in sorted(sums.items(), key=lambda item: -item[1][3]):
            print(f'   * - {unit}\n' + ''.join(f'     - {x * 1e3:.2f}\n' for x in v), end='')
        print('   * - all\n' + ''.join(f'     - {x * 1e3:.2f}\n' for x in total), end='')


if __name__ == '__main__':
    main(sys.argv[1:])
