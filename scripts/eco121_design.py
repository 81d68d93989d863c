#!/usr/bin/env python3
# ============================================================================
# eco121_design.py
# The sign-off's design file of release 1.2.1
# ============================================================================
"""Writes release 1.2.1's design file from release 1.2's design.json.

The RTL, testbench and model are the patched copies in --src (make
eco121-sources); the bench gets the runs given by --plusargs after its
own. Everything else is release 1.2's.
"""

import argparse
import json
import os
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", required=True)
    parser.add_argument("--src", required=True)
    parser.add_argument("--plusargs", nargs="*", default=[])
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.design) as handle:
        design = json.load(handle)

    def patched(path):
        copy = os.path.join(args.src, path)
        if not os.path.isfile(copy):
            sys.exit(f"eco121_design: no patched copy of {path} in {args.src}")
        return copy

    design["files"] = [patched(path) for path in design["files"]]
    design["bench"]["files"] = [patched(path) for path in design["bench"]["files"]]
    design["model"] = patched(design["model"])
    for plusargs in args.plusargs:
        if plusargs in design["bench"]["plusargs"]:
            sys.exit(f"eco121_design: the bench runs {plusargs} already")
        design["bench"]["plusargs"].append(plusargs)

    with open(args.out, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
    print(f"eco121_design: wrote {args.out}, {len(design['bench']['plusargs'])} bench runs")


if __name__ == "__main__":
    main()
