#!/usr/bin/env python3
# ============================================================================
# release_aims.py
# Release figures against the previous release's
# ============================================================================

import argparse
import json
import re
import sys


def signoff_figure(report, name):
    with open(report) as handle:
        figures = json.load(handle).get("figures", {})
    if name not in figures:
        raise ValueError("%s has no figure %s" % (report, name))
    return float(figures[name])


def clock_network_mw(report):
    """Full-load network power of the clock power report, dump activity."""
    with open(report) as handle:
        for line in handle:
            fields = line.split()
            if fields[:1] == ["network"] and len(fields) >= 6:
                return float(fields[5])
    raise ValueError("%s has no network row" % report)


def route_overflow(report):
    """Overflowing gcell edges of the first global route and its repair."""
    counts = []
    with open(report) as handle:
        for line in handle:
            if line.startswith("overflowing"):
                # The router writes an edge report only where edges overflow
                value = line.split(":", 1)[1].strip()
                counts.append(0 if value == "no report written" else int(value))
    if not counts:
        raise ValueError("%s has no overflow lines" % report)
    return max(counts)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--aim", required=True, choices=("power", "clock_power", "setup_hold", "overflow"))
    parser.add_argument("--signoff-report", help="report.json of the sign-off command")
    parser.add_argument("--clock-power-report")
    parser.add_argument("--route-report", help="overflow: the global route report")
    parser.add_argument("--scale", type=float, default=1.0,
                        help="power aims: the baseline's factor, the ratio of the clock frequencies for energy per cycle")
    parser.add_argument("--baseline", type=float, nargs="+",
                        help="the previous release's figure (setup and hold in ns for setup_hold)")
    parser.add_argument("--baseline-report",
                        help="setup_hold: the previous release's report.json, whose figures are the baseline")
    parser.add_argument("--figures", nargs="+", default=["setup_slack_ns", "hold_slack_ns"],
                        help="setup_hold: the figures to judge, in the order of --baseline and --below")
    parser.add_argument("--within", type=float, help="allowed rise over the baseline, as a fraction")
    parser.add_argument("--below", type=float, nargs="*", default=[],
                        help="allowed loss of setup and hold against the baseline, ns")
    arguments = parser.parse_args()

    try:
        if arguments.baseline_report:
            arguments.baseline = [signoff_figure(arguments.baseline_report, name) for name in arguments.figures]
            for name, value in zip(arguments.figures, arguments.baseline):
                print("FIGURE baseline_%s %.4f" % (name, value))
        if not arguments.baseline:
            raise ValueError("no baseline: give --baseline or --baseline-report")
        if arguments.aim == "overflow":
            value = route_overflow(arguments.route_report)
            print("FIGURE route_overflow %d" % value)
            failures = ["%d overflowing gcell edges, above %d" % (value, arguments.baseline[0])] \
                if value > arguments.baseline[0] else []
        elif arguments.aim == "power":
            value = signoff_figure(arguments.signoff_report, "power_mw")
            limit = arguments.baseline[0] * arguments.scale * (1 + arguments.within)
            print("FIGURE full_load_power_mw %.3f" % value)
            failures = ["full-load power %.3f mW, above %.3f mW" % (value, limit)] if value > limit else []
        elif arguments.aim == "clock_power":
            value = clock_network_mw(arguments.clock_power_report)
            limit = arguments.baseline[0] * arguments.scale * (1 + arguments.within)
            print("FIGURE clock_network_mw %.3f" % value)
            failures = ["clock network %.3f mW, above %.3f mW" % (value, limit)] if value > limit else []
        else:
            failures = []
            if len(arguments.baseline) != len(arguments.figures) or len(arguments.below) != len(arguments.figures):
                raise ValueError("give a baseline and an allowed loss for each of %s" % ", ".join(arguments.figures))
            for name, baseline, loss in zip(arguments.figures, arguments.baseline, arguments.below):
                value = signoff_figure(arguments.signoff_report, name)
                print("FIGURE %s %.4f" % (name, value))
                if value < baseline - loss:
                    failures.append("%s %.4f ns, below %.4f ns" % (name, value, baseline - loss))
    except (OSError, ValueError, TypeError, json.JSONDecodeError) as error:
        print("CHECK FAIL release_aims: %s" % error)
        return 1
    for failure in failures:
        print("CHECK FAIL release_aims: %s" % failure)
    if not failures:
        print("CHECK PASS release_aims: %s" % arguments.aim)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
