#!/usr/bin/env python3
"""Compare a level's global-route parasitic estimates with its extraction.

Reads the two results of scripts/rc_calibration.tcl (MODE=extracted and
MODE=global) and prints, for each estimate column:
  - the median ratio of extracted to estimated wire capacitance, by the
    net's half-perimeter;
  - over the register endpoints that the extraction puts worst, the mean
    and median of (estimated slack - extracted slack) and the worst slack.

Usage: rc_calibration.py EXTRACTED GLOBAL [WORST_ENDPOINTS]
Exits 1 when a file is missing, empty or holds a line it cannot read.
"""
import statistics
import sys

BINS = [(0, 10), (10, 20), (20, 50), (50, 100), (100, 1e9)]


def read(path):
    labels, nets, ends = None, {}, {}
    with open(path) as channel:
        for number, line in enumerate(channel, 1):
            fields = line.split()
            if not fields:
                continue
            if fields[0] == '#':
                labels = fields[2:]
            elif fields[0] == 'net' and labels and len(fields) == 3 + len(labels):
                nets[fields[1]] = (float(fields[2]), fields[3:])
            elif fields[0] == 'end' and labels and len(fields) == 2 + len(labels):
                ends[fields[1]] = fields[2:]
            else:
                sys.exit(f'{path}:{number}: cannot read: {line.strip()}')
    if not labels or not nets or not ends:
        sys.exit(f'{path}: no columns, nets or endpoints')
    return labels, nets, ends


def number(text):
    return None if text == 'NA' else float(text)


def main():
    if len(sys.argv) not in (3, 4):
        sys.exit(__doc__)
    worst = int(sys.argv[3]) if len(sys.argv) == 4 else 500
    _, ext_nets, ext_ends = read(sys.argv[1])
    labels, est_nets, est_ends = read(sys.argv[2])

    print('wire capacitance, median of extracted / estimated, by half-perimeter (um)')
    print('%-14s' % 'hpwl' + ''.join('%14s' % label for label in labels) + '%8s' % 'nets')
    for low, high in BINS:
        ratios = [[] for _ in labels]
        for name, (hpwl, caps) in est_nets.items():
            if not low <= hpwl < high or name not in ext_nets:
                continue
            extracted = number(ext_nets[name][1][0])
            for column, text in enumerate(caps):
                estimated = number(text)
                if extracted and estimated and estimated > 0.05:
                    ratios[column].append(extracted / estimated)
        count = len(ratios[0])
        cells = ''.join('%14.3f' % statistics.median(r) if r else '%14s' % '-' for r in ratios)
        print('%-14s' % f'{low}-{high if high < 1e9 else ""}' + cells + '%8d' % count)

    pairs = []
    for name, values in ext_ends.items():
        extracted = number(values[0])
        if extracted is not None and name in est_ends:
            pairs.append((extracted, name))
    pairs.sort()
    pairs = pairs[:worst]
    if not pairs:
        sys.exit('no endpoint in both results')
    print(f'\nsetup slack (ps) over the {len(pairs)} worst endpoints of the extraction'
          f' (extracted worst {pairs[0][0]:.1f}, mean {statistics.mean(p[0] for p in pairs):.1f})')
    print('%-14s%12s%12s%12s' % ('estimate', 'mean diff', 'median diff', 'worst'))
    for column, label in enumerate(labels):
        diffs, slacks = [], []
        for extracted, name in pairs:
            estimated = number(est_ends[name][column])
            if estimated is not None:
                diffs.append(estimated - extracted)
                slacks.append(estimated)
        all_slacks = [number(v[column]) for v in est_ends.values() if number(v[column]) is not None]
        print('%-14s%12.1f%12.1f%12.1f' % (label, statistics.mean(diffs), statistics.median(diffs), min(all_slacks)))


if __name__ == '__main__':
    main()
