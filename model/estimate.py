#!/usr/bin/env python3
"""Print the sustained grant rate and the clean return burst for each RET_QUEUE_DEPTH."""

import argparse

import fcc_cycle

LONG_BURST = 16


def rst_table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append(" ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--cycles", type=int, default=20000, help="measured cycles per seed")
    parser.add_argument("--warm", type=int, default=2000)
    parser.add_argument("--seeds", type=int, default=3)
    options = parser.parse_args()
    seeds = tuple(range(1, options.seeds + 1))

    print("Uncontended latency: %d cycles" % fcc_cycle.idle_latency())
    print()
    print("Sustained grants per cycle, saturated uniform requests on four lanes, one return per grant")
    print("after 64 cycles, %d seeds of %d cycles:" % (len(seeds), options.cycles))
    print()
    rows = []
    for depth, mean, low, drops in fcc_cycle.throughput_table(seeds=seeds, warm=options.warm, measure=options.cycles):
        rows.append((depth, "%.3f" % mean, "%.3f" % low, drops))
    print(rst_table(("depth", "grants/cycle", "lowest seed", "returns dropped"), rows))
    print()
    print("Return burst, all four lanes into one tile and one E2E macro, queues empty at the start:")
    print()
    rows = []
    for depth in range(2, 9):
        rows.append((
            depth,
            fcc_cycle.longest_clean_burst(depth),
            fcc_cycle.longest_clean_burst(depth, free_same_cycle=True),
            fcc_cycle.longest_clean_burst(depth, apply_delay=2),
            fcc_cycle.burst_drops(depth, LONG_BURST),
        ))
    print(rst_table(("depth", "clean cycles", "same-cycle free", "apply delay 2", "drops in %d cycles" % LONG_BURST),
                    rows))


if __name__ == "__main__":
    main()
