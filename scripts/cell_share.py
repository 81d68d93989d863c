#!/usr/bin/env python3
# ============================================================================
# cell_share.py
# SLVT share and clock-gated flop share
# ============================================================================

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import checklib
import netlist as netlist_reader

SLVT_LIMIT = 0.35
GATED_LIMIT = 0.95

PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")
STANDARD_CELL = re.compile(r"_ASAP7_75t_(R|L|SL)$")
FLOP = re.compile(r"^(DFF|SDF)")
CLOCK_GATE = re.compile(r"^ICG")
CLOCK_BUFFER = re.compile(r"^(BUF|HB|INV|CKINV)")
STAGGER_GATE = re.compile(r"^u_clocks\.u_(aon|dp|reg)_stagger\d\.u_cell$")
STAGGER_GATES = 12
# The always-on and register stagger gates are open in every functional
# mode. The datapath stagger gates carry the datapath enable, so they count.
OPEN_STAGGER_GATE = re.compile(r"^u_clocks\.u_(aon|reg)_stagger\d\.u_cell$")
# Spare cells of the layout flow. Their flops have the clock pin tied low,
# so they are counted apart from the gated share.
SPARE = re.compile(r"^spare_")


def is_functional_gate(design, name):
    enable = design.pin_net(name, "ENA")
    if enable is None or re.match(r"^\d+'[bB][01]$", enable):
        return False
    driver = design.driver(enable)
    if driver is not None and design.instances[driver[0]][0].startswith("TIE"):
        return False
    return True


# Walk up the clock pin through buffers and clock gates. The walk stops at
# the test clock mux or any other cell, where the clock root is reached.
def clock_path_gated(design, flop, functional, cache):
    first = design.pin_net(flop, "CLK")
    net = first
    steps = []
    above = False
    while net is not None:
        if net in cache:
            above = cache[net]
            break
        driver = design.driver(net)
        master = design.instances[driver[0]][0] if driver else ""
        if CLOCK_GATE.match(master):
            steps.append((net, functional.get(driver[0], False)))
            net = design.pin_net(driver[0], "CLK")
        elif CLOCK_BUFFER.match(master):
            steps.append((net, False))
            net = design.pin_net(driver[0], "A")
        else:
            steps.append((net, False))
            break

    for net, gate in reversed(steps):
        above = above or gate
        cache[net] = above
    return cache.get(first, False)


def check_body(arguments, path):
    def body(report):
        checklib.stage_note(report, arguments.stage)
        design = netlist_reader.read(checklib.need_file(path, "netlist"))

        # VT share
        counts = {"R": 0, "L": 0, "SL": 0}
        physical = 0
        macros = 0
        for name, (master, _) in design.instances.items():
            match = STANDARD_CELL.search(master)
            if not match:
                macros += 1
                continue
            if PHYSICAL_ONLY.match(master):
                physical += 1
                continue
            counts[match.group(1)] += 1
        standard = sum(counts.values())
        if standard == 0:
            raise checklib.CheckFailure("no standard cells in %s" % path)
        slvt_share = counts["SL"] / standard
        report.figure("standard_cells", standard)
        report.figure("physical_only_cells", physical)
        report.figure("other_instances", macros)
        report.figure("rvt_cells", counts["R"])
        report.figure("lvt_cells", counts["L"])
        report.figure("slvt_cells", counts["SL"])
        report.figure("slvt_share", round(slvt_share, 4))
        if slvt_share > SLVT_LIMIT:
            report.miss("SLVT share %.1f%% above %.0f%%" % (100 * slvt_share, 100 * SLVT_LIMIT))

        # Clock gating
        gates = [name for name, (master, _) in design.instances.items() if CLOCK_GATE.match(master)]
        stagger = [name for name in gates if STAGGER_GATE.match(name)]
        if len(stagger) != STAGGER_GATES:
            raise checklib.CheckFailure("%d stagger gates found, expected %d" % (len(stagger), STAGGER_GATES))
        functional = {name: not OPEN_STAGGER_GATE.match(name) and is_functional_gate(design, name) for name in gates}
        flops = [name for name, (master, _) in design.instances.items()
                 if FLOP.match(master) and not SPARE.match(name)]
        spare_flops = sum(1 for name, (master, _) in design.instances.items()
                          if FLOP.match(master) and SPARE.match(name))
        if not flops:
            raise checklib.CheckFailure("no flops in %s" % path)
        cache = {}
        gated = sum(1 for flop in flops if clock_path_gated(design, flop, functional, cache))
        share = gated / len(flops)
        report.figure("clock_gates", len(gates))
        report.figure("functional_clock_gates", sum(functional.values()))
        report.figure("flops", len(flops))
        report.figure("spare_flops", spare_flops)
        report.figure("gated_flops", gated)
        report.figure("gated_flop_share", round(share, 4))
        if share < GATED_LIMIT:
            report.miss("gated flop share %.1f%% below %.0f%%" % (100 * share, 100 * GATED_LIMIT))
    return body


# Self-test netlists: every cell moved to SLVT, or every clock gate enable
# tied high
def spoil(source, target, kind):
    text = open(source).read()
    if kind == "vt":
        text, count = re.subn(r"_ASAP7_75t_(R|L) ", "_ASAP7_75t_SL ", text)
    else:
        text, count = re.subn(r"\.ENA\([^()]*\)", ".ENA(1'b1)", text)
    if count == 0:
        raise SystemExit("nothing to spoil in %s" % source)
    with open(target, "w") as handle:
        handle.write(text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--stage", default="placed")
    parser.add_argument("--work", default="build/checks/cell_share")
    parser.add_argument("--selftest", action="store_true")
    arguments = parser.parse_args()

    if arguments.selftest:
        os.makedirs(arguments.work, exist_ok=True)
        caught = True
        for kind in ("vt", "gating"):
            spoiled = os.path.join(arguments.work, "spoiled_%s.v" % kind)
            spoil(arguments.netlist, spoiled, kind)
            command = [sys.executable, os.path.abspath(__file__), "--netlist", spoiled,
                       "--stage", arguments.stage]
            reason = "SLVT share" if kind == "vt" else "gated flop share"
            caught &= checklib.expect_failure("cell_share_" + kind, command,
                                              os.path.join(arguments.work, "selftest_%s.log" % kind), 600, reason)
        checklib.exit_with(0 if caught else 1)

    checklib.exit_with(checklib.run_check("cell_share", check_body(arguments, arguments.netlist)))


if __name__ == "__main__":
    main()
