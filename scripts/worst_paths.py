#!/usr/bin/env python3
# ============================================================================
# worst_paths.py
# Worst setup and hold paths of a sign-off run
# ============================================================================
"""Prints the worst setup paths at SS and hold paths at FF of each mode of a
sign-off run's folder as a table for a run record. A mode without both
reports, or a report with fewer paths than asked, fails."""

import argparse
import os
import re
import sys

PATH_START = re.compile(r"^Startpoint: (\S+)")
PATH_END = re.compile(r"^Endpoint: (\S+)")
SLACK = re.compile(r"^\s*(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)")


def read_paths(report):
    paths = []
    start = end = None
    with open(report) as lines:
        for line in lines:
            match = PATH_START.match(line)
            if match:
                start, end = match.group(1), None
                continue
            match = PATH_END.match(line)
            if match:
                end = match.group(1)
                continue
            match = SLACK.match(line)
            if match:
                if start is None or end is None:
                    raise ValueError("%s: slack line without its start and end" % report)
                paths.append((start, end, float(match.group(1)) * 1000.0))
                start = end = None
    return paths


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("run", help="a sign-off run's folder")
    parser.add_argument("--count", type=int, default=3)
    args = parser.parse_args()

    timing = os.path.join(args.run, "timing")
    modes = sorted(os.listdir(timing)) if os.path.isdir(timing) else []
    if not modes:
        sys.exit("worst_paths: %s holds no timing reports" % args.run)

    rows = []
    faults = []
    for mode in modes:
        for check, corner in (("setup", "SS"), ("hold", "FF")):
            report = os.path.join(timing, mode, corner, check + ".rpt")
            if not os.path.isfile(report):
                faults.append("%s %s: no %s" % (mode, check, report))
                continue
            paths = read_paths(report)
            if len(paths) < args.count:
                faults.append("%s %s: %d paths in %s" % (mode, check, len(paths), report))
            paths.sort(key=lambda path: path[2])
            for start, end, slack in paths[:args.count]:
                rows.append((mode, "%s %s" % (check, corner), start, end, "%+.1f" % slack))

    header = ("Mode", "Check", "Start", "End", "Slack (ps)")
    cells = [(mode, check, "``%s``" % start, "``%s``" % end, slack) for mode, check, start, end, slack in rows]
    widths = [max(len(row[i]) for row in cells + [header]) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    for row in [header, None] + cells + [None]:
        print(rule if row is None else "  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    if faults:
        sys.exit("worst_paths: " + "; ".join(faults))


if __name__ == "__main__":
    main()
