#!/usr/bin/env python3
# ============================================================================
# clock_selftest.py
# Clock report and clock slew checks on spoiled inputs
# ============================================================================

import argparse
import os
import re
import shlex
import shutil
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import checklib

ROOT = checklib.ROOT
TIMEOUT_S = 1800

# The clock buffer with the most loads is swapped for this weak one, which
# puts its loads far over any clock slew limit
WEAK_BUFFER = "BUFx2_ASAP7_75t_R"

WEAKEN_TCL = """\
read_db {odb}
set best ""
set most 0
foreach inst [[ord::get_db_block] getInsts] {{
  if {{![string match clkbuf_* [$inst getName]]}} continue
  set loads [llength [[[$inst findITerm Y] getNet] getITerms]]
  if {{$loads > $most}} {{
    set most $loads
    set best $inst
  }}
}}
$best swapMaster [[ord::get_db] findMaster {weak}]
puts "weakened [$best getName], [expr {{$most - 1}}] loads"
write_db {out}
"""


def spef_without(source, target, pattern):
    """Copy of a SPEF without the D_NET sections of nets that match."""
    names = {}
    dropped = 0
    with open(source) as handle, open(target, "w") as out:
        skipping = False
        for line in handle:
            if line.startswith("*NAME_MAP"):
                out.write(line)
                continue
            match = re.match(r"^\*(\d+) (\S+)$", line)
            if match and not skipping:
                names["*" + match.group(1)] = match.group(2)
            if line.startswith("*D_NET"):
                net = line.split()[1]
                skipping = re.search(pattern, names.get(net, net)) is not None
                dropped += skipping
            if not skipping:
                out.write(line)
            if skipping and line.startswith("*END"):
                skipping = False
    return dropped


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--router", required=True)
    parser.add_argument("--final-dir", required=True)
    parser.add_argument("--top", default="lovebug_rxu")
    parser.add_argument("--out", required=True)
    parser.add_argument("--env", nargs="*", default=[], help="NAME=VALUE pairs of the route stages")
    arguments = parser.parse_args()

    router = shlex.split(arguments.router)
    work = os.path.abspath(arguments.out)
    if os.path.exists(work):
        shutil.rmtree(work)
    os.makedirs(work)
    base_env = dict(os.environ)
    for pair in arguments.env:
        name, value = pair.split("=", 1)
        base_env[name] = value
    final_odb = os.path.abspath(os.path.join(arguments.final_dir, arguments.top + ".odb"))
    final_spef = os.path.abspath(os.path.join(arguments.final_dir, arguments.top + ".spef"))
    for path in (final_odb, final_spef):
        if not os.path.exists(path):
            print("clock self-test: %s is missing" % path)
            return 1

    def final_copy(name, odb=final_odb, spef=final_spef):
        folder = os.path.join(work, name, "final")
        os.makedirs(folder)
        os.symlink(odb, os.path.join(folder, arguments.top + ".odb"))
        if spef:
            os.symlink(spef, os.path.join(folder, arguments.top + ".spef"))
        return folder

    # Cases: name, script, final folder, constraint folder, expected message
    cases = []
    cases.append(("parasitics missing", "clock_report", final_copy("no_spef", spef=None), None, "FLW-0161"))

    folder = final_copy("gated_unannotated", spef=None)
    dropped = spef_without(final_spef, os.path.join(folder, arguments.top + ".spef"), r"gated_clock")
    print("clock self-test: %d gated clock nets dropped from the parasitics" % dropped)
    cases.append(("gated clock nets unannotated", "clock_report", folder, None, "FLW-0162"))

    sdc_dir = os.path.join(work, "test_mode_held", "constraints")
    shutil.copytree(os.path.join(ROOT, "constraints"), sdc_dir)
    with open(os.path.join(sdc_dir, "func.sdc")) as handle:
        text = handle.read()
    spoiled, count = re.subn(r"set_case_analysis 0 \[get_ports test_mode\]",
                             "set_case_analysis 1 [get_ports test_mode]", text)
    if count != 1:
        print("clock self-test: func.sdc holds test_mode at 0 in %d places, expected 1" % count)
        return 1
    with open(os.path.join(sdc_dir, "func.sdc"), "w") as handle:
        handle.write(spoiled)
    cases.append(("func with test_mode held at 1", "clock_report", final_copy("test_mode_held"), sdc_dir,
                  "FLW-0163"))

    weak_dir = os.path.join(work, "weak_buffer")
    os.makedirs(weak_dir)
    weak_odb = os.path.join(weak_dir, arguments.top + ".odb")
    script = os.path.join(weak_dir, "weaken.tcl")
    with open(script, "w") as handle:
        handle.write(WEAKEN_TCL.format(odb=final_odb, out=weak_odb, weak=WEAK_BUFFER))
    code = checklib.run_command(router + ["-exit", script], os.path.join(weak_dir, "weaken.log"), TIMEOUT_S,
                                env=base_env)
    if code != 0 or not os.path.exists(weak_odb):
        print("clock self-test: the weakened database was not written (weak_buffer/weaken.log)")
        return 1
    cases.append(("clock buffer weakened", "clock_slew", final_copy("weak_final", odb=weak_odb), None,
                  "FLW-0263"))

    escaped = 0
    for name, script_name, final_dir, case_sdc, message in cases:
        folder = os.path.dirname(final_dir)
        env = dict(base_env)
        env.update(FINAL_DIR=final_dir, CLOCK_REPORT_DIR=folder, CLOCK_SLEW_DIR=folder,
                   CLOCK_CORNER="slow", CLOCK_SLEW_CORNER="slow", CLOCK_SLEW_MODES="func")
        if case_sdc:
            env["SDC_DIR"] = case_sdc
        log = os.path.join(folder, script_name + ".log")
        code = checklib.run_command(router + ["-exit", "-log", log, os.path.join(ROOT, "flow", script_name + ".tcl")],
                                    os.path.join(folder, "console.log"), TIMEOUT_S, cwd=ROOT, env=env)
        with open(log) as handle:
            text = handle.read()
        caught = code != 0 and message in text
        print("clock self-test %-32s %s" % (name, "rejected (%s)" % message if caught else "ACCEPTED"))
        escaped += not caught
    print("clock self-test: %s" % ("FAIL" if escaped else "PASS"))
    return 1 if escaped else 0


if __name__ == "__main__":
    sys.exit(main())
