#!/usr/bin/env python3
"""Copy one level's figures from a sign-off run's report into runs/signoff.csv.

Usage: scripts/record_figures.py LEVEL build/signoff/LEVEL/report.json

Only the figures that the file already lists for the level are rewritten,
so the set of recorded figures stays the one that the file names. The
sign-off command's record check compares a run's figures with this file.
"""

import csv
import json
import sys

CSV = "runs/signoff.csv"


def fmt(value):
    if isinstance(value, float):
        if value == int(value) and abs(value) > 1:
            return str(int(value))
        if abs(value) < 2:
            return ("%.6f" % value).rstrip("0").rstrip(".")
        return ("%.2f" % value).rstrip("0").rstrip(".")
    return str(value)


def main():
    level, report = sys.argv[1], sys.argv[2]
    figures = json.load(open(report))["figures"]
    rows = list(csv.reader(open(CSV)))
    head, body = rows[0], rows[1:]
    keys = [row[1] for row in body if row[0] == level]
    if not keys:
        sys.exit(f"{CSV} lists no figure of {level}")
    missing = [key for key in keys if key not in figures]
    if missing:
        sys.exit(f"{report} lacks {', '.join(missing)}")
    body = [row for row in body if row[0] != level] + [[level, key, fmt(figures[key])] for key in keys]
    body.sort(key=lambda row: (row[0], row[1]))
    with open(CSV, "w", newline="") as out:
        writer = csv.writer(out, lineterminator="\n")
        writer.writerow(head)
        writer.writerows(body)


if __name__ == "__main__":
    main()
