#!/usr/bin/env python3
# ============================================================================
# bist_netlist.py
# March BIST run of the testbench on a netlist
# ============================================================================

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import checklib

ROOT = checklib.ROOT

# Runs of the testbench's BIST test that must all be reported
EXPECTED_RUNS = (
    "all banks, mask fff",
    "all banks, bank 5 injected, mask fff",
    "banks 4, 5, 10, 11, bank 10 injected, mask c30",
    "all banks, bank 11 injected, mask fff",
)
WRITE_LINE = "mem[addr_in] <= wd_in;"


# Self-test memory: data bit 5 is stuck at 0 on every write
def spoil_memory(source, target):
    text = open(source).read()
    if WRITE_LINE not in text:
        raise checklib.CheckFailure("cannot spoil %s: write line not found" % source)
    with open(target, "w") as handle:
        handle.write(text.replace(WRITE_LINE, "mem[addr_in] <= wd_in & ~64'h20;"))


def check_body(arguments):
    def body(report):
        checklib.stage_note(report, arguments.stage)
        netlist = os.path.abspath(checklib.need_file(arguments.netlist, "netlist"))
        sram = os.path.abspath(checklib.need_file(arguments.sram_model, "SRAM model"))
        bench = os.path.join(ROOT, "tb", "lovebug_rxu_tb.sv")
        package = os.path.join(ROOT, "rtl", "rxu_pkg.sv")
        work = os.path.abspath(arguments.work)
        os.makedirs(work, exist_ok=True)

        cells = checklib.write_cell_models(arguments.platform, work)
        if arguments.spoil:
            spoiled = os.path.join(work, "fakeram_256x64_stuck.sv")
            spoil_memory(sram, spoiled)
            sram = spoiled

        code, log_path = checklib.run_bench(arguments.sim_cmd, (cells, package, sram, netlist, bench),
                                            ["+test=bist", "+seed=%d" % arguments.seed], work,
                                            arguments.timeout)

        runs = {}
        verdicts = []
        failures = []
        with open(log_path) as handle:
            for line in handle:
                text = line.strip()
                match = re.match(r"^bist: (.*), about (\d+) cycles, BIST_STATUS checked$", text)
                if match:
                    runs[match.group(1)] = int(match.group(2))
                if text in ("BENCH PASS",) or text.startswith("BENCH FAIL"):
                    verdicts.append(text)
                if text.startswith("BENCH FAIL") or re.match(r"^(ERROR|%Error)", text):
                    failures.append(text)

        report.figure("bist_runs", len(runs))
        if runs:
            report.figure("bist_cycles_max", max(runs.values()))
        report.figure("bench_failures", len(failures))
        if code != 0:
            report.miss("simulator exit %d, see %s" % (code, log_path))
        for label in EXPECTED_RUNS:
            if label not in runs:
                report.miss("BIST run '%s' not reported" % label)
        if failures:
            report.miss(failures[0])
        if not verdicts or verdicts[-1] != "BENCH PASS":
            report.miss("bench verdict %s" % (verdicts[-1] if verdicts else "missing"))
    return body


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR", ""))
    parser.add_argument("--sram-model", default=os.path.join(ROOT, "sim", "fakeram_256x64.sv"))
    parser.add_argument("--sim-cmd", default=os.environ.get("SIM_RUN_CMD", ""))
    parser.add_argument("--work", default="build/checks/bist")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--stage", default="placed")
    parser.add_argument("--spoil", action="store_true")
    parser.add_argument("--selftest", action="store_true")
    arguments = parser.parse_args()

    if arguments.selftest:
        work = os.path.join(arguments.work, "selftest")
        os.makedirs(work, exist_ok=True)
        command = [sys.executable, os.path.abspath(__file__), "--netlist", arguments.netlist,
                   "--platform", arguments.platform, "--sram-model", arguments.sram_model,
                   "--sim-cmd", arguments.sim_cmd, "--work", work, "--stage", arguments.stage,
                   "--timeout", str(arguments.timeout), "--spoil"]
        caught = checklib.expect_failure("bist_netlist_stuck_bit", command,
                                         os.path.join(work, "check.log"), arguments.timeout + 60,
                                         "result: register 0c reads")
        checklib.exit_with(0 if caught else 1)

    checklib.exit_with(checklib.run_check("bist_netlist", check_body(arguments)))


if __name__ == "__main__":
    main()
