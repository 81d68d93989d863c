# ============================================================================
# checklib.py
# Report lines and command runs for the checks
# ============================================================================

import os
import shlex
import subprocess
import sys


ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


def core_period_ps():
    """The speed grade's core clock period, from constraints/grade.tcl."""
    path = os.path.join(ROOT, "constraints", "grade.tcl")
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if fields[:2] == ["set", "core_period"] and len(fields) == 3:
                return float(fields[2])
    raise CheckFailure("%s sets no core_period" % path)


def period_plusarg():
    """The bench's core period for the grade, as the sign-off gives it."""
    return "+period_ns=%g" % (core_period_ps() / 1000.0)


class CheckFailure(Exception):
    pass


class Report:
    def __init__(self, name):
        self.name = name
        self.misses = []

    def figure(self, key, value):
        if isinstance(value, float):
            value = "%.4g" % value
        print("FIGURE %s %s" % (key, value), flush=True)

    def note(self, text):
        print("NOTE %s" % text, flush=True)

    def miss(self, reason):
        self.misses.append(reason)

    def finish(self):
        if self.misses:
            print("CHECK FAIL %s: %s" % (self.name, "; ".join(self.misses)), flush=True)
            return 1
        print("CHECK PASS %s" % self.name, flush=True)
        return 0


# A crash or an unreadable input ends as a failure line, never as a pass
def run_check(name, body):
    report = Report(name)
    try:
        body(report)
    except CheckFailure as error:
        report.miss(str(error))
    except Exception as error:
        report.miss("%s: %s" % (type(error).__name__, error))
    return report.finish()


def need_file(path, what):
    if not path or not os.path.isfile(path):
        raise CheckFailure("%s not found: %s" % (what, path))
    return path


def stage_note(report, stage):
    if stage != "routed":
        report.note("%s design, not the routed database: figures are estimates" % stage)


def run_command(command, log_path, timeout_s, cwd=None, env=None):
    with open(log_path, "w") as log:
        try:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT,
                                    timeout=timeout_s, cwd=cwd, env=env)
        except subprocess.TimeoutExpired:
            raise CheckFailure("time-out after %d s, see %s" % (timeout_s, log_path))
        except FileNotFoundError as error:
            raise CheckFailure("cannot start %s" % error.filename)
    return result.returncode


# The simulator command is a template with the whole words {top}, {files}
# and {plusargs}
def expand_command(template, **fields):
    if not template.strip():
        raise CheckFailure("no simulator command given")
    words = []
    for word in shlex.split(template):
        if word.startswith("{") and word.endswith("}"):
            value = fields.get(word[1:-1])
            if value is None:
                raise CheckFailure("unknown field %s in the simulator command" % word)
            words.extend(value if isinstance(value, list) else [value])
        else:
            words.append(word)
    return words


# Self-test: the check is run on a spoiled input and must fail for the
# expected reason, not merely fail to run
def expect_failure(label, command, log_path, timeout_s, reason):
    code = run_command(command, log_path, timeout_s)
    with open(log_path) as handle:
        lines = [line.rstrip("\n") for line in handle if line.strip()]
    last = lines[-1] if lines else ""
    caught = code != 0 and last.startswith("CHECK FAIL") and reason in last
    print("SELFTEST %s %s (exit %d, %s)" % (label, "caught" if caught else "MISSED", code, last),
          flush=True)
    return caught


# The kit's cell models for a netlist simulation, written into work
def write_cell_models(platform, work):
    cells = os.path.join(work, "cells.v")
    code = run_command([sys.executable, os.path.join(ROOT, "scripts", "cell_models.py"),
                        "--platform", platform, "--out", cells],
                       os.path.join(work, "cells.log"), 120)
    if code != 0:
        raise CheckFailure("cell models not written, see %s/cells.log" % work)
    return cells


# The testbench on a netlist: the sources go into work/files.f, the run's
# output into work/simulation.log. Returns the exit code and the log.
def run_bench(sim_cmd, sources, plusargs, work, timeout_s):
    files = os.path.join(work, "files.f")
    with open(files, "w") as handle:
        for path in sources:
            handle.write(need_file(path, "source") + "\n")
    log_path = os.path.join(work, "simulation.log")
    command = expand_command(sim_cmd, top="lovebug_rxu_tb", files=files,
                             plusargs=list(plusargs) + [period_plusarg()])
    return run_command(command, log_path, timeout_s, cwd=ROOT), log_path


def exit_with(code):
    sys.stdout.flush()
    sys.exit(code)
