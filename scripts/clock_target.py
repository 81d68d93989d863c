#!/usr/bin/env python3
# ============================================================================
# clock_target.py
# Latest clock sink against the insertion delay aim
# ============================================================================

import argparse
import sys

COLUMNS = ("corner", "mode", "clock", "group", "flops", "latches", "macros",
           "min_ps", "max_ps", "mean_ps", "skew_ps", "buffers")


def read_summary(path):
    rows = []
    with open(path) as summary:
        lines = summary.read().splitlines()
    if not lines or tuple(lines[0].split()) != COLUMNS:
        raise SystemExit(f"CHECK FAIL clock_target: {path} has no summary header")
    for number, line in enumerate(lines[1:], 2):
        fields = line.split()
        if not fields:
            continue
        if len(fields) != len(COLUMNS):
            raise SystemExit(f"CHECK FAIL clock_target: {path}:{number} cannot be read")
        rows.append(dict(zip(COLUMNS, fields)))
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--summary", required=True)
    parser.add_argument("--clock", required=True)
    parser.add_argument("--mode", required=True)
    parser.add_argument("--max-ps", type=float, required=True)
    arguments = parser.parse_args()

    rows = [row for row in read_summary(arguments.summary)
            if row["clock"] == arguments.clock and row["mode"] == arguments.mode and row["group"] == "all"]
    if len(rows) != 1:
        print(f"CHECK FAIL clock_target: {len(rows)} rows for {arguments.clock} in {arguments.mode}")
        return 1
    latest = float(rows[0]["max_ps"])
    print(f"FIGURE {arguments.clock}_{rows[0]['corner']}_latest_ps {latest:.1f}")
    if latest > arguments.max_ps:
        print(f"CHECK FAIL clock_target: latest {arguments.clock} sink {latest:.1f} ps, above {arguments.max_ps:.1f} ps")
        return 1
    print(f"CHECK PASS clock_target: latest {arguments.clock} sink {latest:.1f} ps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
