#!/usr/bin/env python3
# ============================================================================
# status_netlist.py
# The status test of release 1.2.1's testbench on a netlist
# ============================================================================
"""Runs the patched testbench's +test=status on a netlist.

With --expect pass the run must end in BENCH PASS with every step of the
test reported. With --expect fail it must end in BENCH FAIL and its first
failure must contain --reason: release 1.2's netlist fails so, since a
START alone leaves DONE set there.
"""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import checklib

ROOT = checklib.ROOT

# Steps of the status test that a passing run reports
EXPECTED_STEPS = (
    "status: first block, START with CLEAR",
    "status: START alone after DONE",
    "status: START alone after TRUNCATED",
    "status: a START refused during BIST leaves DONE and TRUNCATED",
    "status: START alone keeps REFUSED",
    "status: START with CLEAR after DONE and REFUSED",
    "status: a START refused during a block",
    "status: core reset during a block, START first after it",
    "status: register reset with DONE and TRUNCATED set, START first after it",
)


def check_body(arguments):
    def body(report):
        netlist = os.path.abspath(checklib.need_file(arguments.netlist, "netlist"))
        bench = os.path.abspath(checklib.need_file(arguments.bench, "patched testbench"))
        package = os.path.abspath(checklib.need_file(arguments.package, "RTL package"))
        sram = os.path.abspath(checklib.need_file(arguments.sram_model, "SRAM model"))
        work = os.path.abspath(arguments.work)
        os.makedirs(work, exist_ok=True)

        cells = os.path.join(work, "cells.v")
        code = checklib.run_command([sys.executable, os.path.join(ROOT, "scripts", "cell_models.py"),
                                     "--platform", arguments.platform, "--out", cells],
                                    os.path.join(work, "cells.log"), 120)
        if code != 0:
            raise checklib.CheckFailure("cell models not written, see %s/cells.log" % work)

        files = os.path.join(work, "files.f")
        with open(files, "w") as handle:
            for path in (cells, package, sram, netlist, bench):
                handle.write(path + "\n")

        log_path = os.path.join(work, "simulation.log")
        command = checklib.expand_command(arguments.sim_cmd, top="lovebug_rxu_tb", files=files,
                                          plusargs=["+test=status", "+seed=1"])
        code = checklib.run_command(command, log_path, arguments.timeout, cwd=ROOT)

        steps = set()
        failures = []
        verdicts = []
        with open(log_path) as handle:
            for line in handle:
                text = line.strip()
                for step in EXPECTED_STEPS:
                    if text == step or text.startswith(step + ", "):
                        steps.add(step)
                if text == "BENCH PASS" or text.startswith("BENCH FAIL"):
                    verdicts.append(text)
                if text.startswith("BENCH FAIL") or re.match(r"^(ERROR|%Error)", text):
                    failures.append(text)
        verdict = verdicts[-1] if verdicts else "missing"
        report.figure("status_steps", len(steps))
        report.figure("bench_failures", len(failures))

        if arguments.expect == "pass":
            if code != 0:
                report.miss("simulator exit %d, see %s" % (code, log_path))
            for step in EXPECTED_STEPS:
                if step not in steps:
                    report.miss("step '%s' not reported" % step)
            if failures:
                report.miss(failures[0])
            if verdict != "BENCH PASS":
                report.miss("bench verdict %s" % verdict)
        else:
            if not verdict.startswith("BENCH FAIL"):
                report.miss("expected a failing run, bench verdict %s" % verdict)
            elif arguments.reason not in failures[0]:
                report.miss("first failure is not the expected one: %s" % failures[0])
            else:
                report.note("fails as expected: %s" % failures[0])
    return body


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--bench", required=True)
    parser.add_argument("--package", default=os.path.join(ROOT, "rtl", "rxu_pkg.sv"))
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR", ""))
    parser.add_argument("--sram-model", default=os.path.join(ROOT, "sim", "fakeram_256x64.sv"))
    parser.add_argument("--sim-cmd", default=os.environ.get("SIM_RUN_CMD", ""))
    parser.add_argument("--work", required=True)
    parser.add_argument("--expect", choices=("pass", "fail"), default="pass")
    parser.add_argument("--reason", default="right after the START's ack")
    parser.add_argument("--timeout", type=int, default=1800)
    arguments = parser.parse_args()
    name = "status_netlist" if arguments.expect == "pass" else "status_netlist_fails"
    checklib.exit_with(checklib.run_check(name, check_body(arguments)))


if __name__ == "__main__":
    main()
