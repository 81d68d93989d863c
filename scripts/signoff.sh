#!/usr/bin/env bash
# ============================================================================
# signoff.sh
# Full rebuild to GDS, sign-off and project checks of release 1.2 and of
# its metal-only ECO, release 1.2.1
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

log_dir=build/signoff_run
mkdir -p "$log_dir"
threads=${SIGNOFF_THREADS:-6}

# SIGNOFF_RECORD=1 renews runs/signoff.csv from this run's figures
record=()
if [ "${SIGNOFF_RECORD:-0}" = 1 ]; then
  record=(--record)
fi

source scripts/steps.sh

# Every program and module of the run, before the first stage
make -s prerequisites || exit 1

final=build/final/lovebug_rxu

# Rebuild from RTL to GDS, the ECO round included
step build_synthesis make synth
step build_placement make place
step power_sources   python3 flow/bump_sources.py --bumps build/layout/bumps.csv --out signoff/power_sources.toml
step build_route     make finish
step build_eco       make eco
step build_views     make views
step build_picture   make final-picture

# Project checks on the final database
step floorplan_targets python3 scripts/check_floorplan.py --settings flow/settings.tcl \
  --floorplan build/layout/2_pdn.def --placed "$final.def" --stage routed \
  --chains build/layout/scan_chains.txt --groups build/route/stagger_groups.txt \
  --spares build/layout/spares.rpt
step project_checks make -k checks CHECK_STAGE=routed CHECK_NETLIST="$final.v" \
  CHECK_DEF="$final.def" CHECK_SPEF="$final.spef"
step scan_enable_gap make check-scan-enable
step clock_report    make clock-report
step clock_slew      make clock-slew
step clock_selftest  make clock-selftest
# Latest core_clk sink against the release 1.1 aim
step core_clk_insertion_delay python3 scripts/clock_target.py --summary build/route/clock_tree_slow.summary \
  --clock core_clk --mode func --max-ps 350
step margins         make margins
# The port tables of the documents come from the recorded run only
if [ "${SIGNOFF_RECORD:-0}" = 1 ]; then
  step port_tables   make port-tables PORT_TABLES_RUN="${SIGNOFF_RUN_NAME:-make signoff}"
else
  step port_rows     make build/route/port_rows.csv
fi
step clock_power     make clock-power CLOCK_POWER_LABEL="${SIGNOFF_RUN_NAME:-make signoff}"

# Hand-off views, which the sign-off compares with the committed ones. The
# IR maps reuse the full-load activity of the power check.
step handoff         make handoff HANDOFF_RUN="${SIGNOFF_RUN_NAME:-make signoff}" \
  HANDOFF_ACTIVITY=build/checks/power/full_load.vcd
step ir_pictures     make ir-pictures HANDOFF_ACTIVITY=build/checks/power/full_load.vcd

# Sign-off command, every level (one flat level)
step signoff_lovebug_rxu signoff run signoff/lovebug_rxu.toml -j "$threads" "${record[@]}" --out build/signoff/lovebug_rxu

# Aims of release 1.2 against release 1.1 (sign-off run 7)
report=build/signoff/lovebug_rxu/report.json
step release_setup_hold  python3 scripts/release_aims.py --aim setup_hold --signoff-report "$report" \
  --baseline 0.04018 0.0048 --below 0.005 0
step release_power       python3 scripts/release_aims.py --aim power --signoff-report "$report" \
  --baseline 44.9298 --within 0.01
step release_clock_power python3 scripts/release_aims.py --aim clock_power \
  --clock-power-report build/clock_power/clock_power.rpt --baseline 7.312 --within 0.02

# ----------------------------------------------------------------------------
# Release 1.2.1: the metal-only ECO on release 1.2's final database
# ----------------------------------------------------------------------------
eco=build/eco121/final/lovebug_rxu
step eco121_sources   make eco121-sources eco121-model
step eco121_synthesis make eco121-synth build/eco121/design.json
step eco121_layout    make eco121-layout eco121-gds
# Layers of the GDS that differ from release 1.2's, against M1 to M4 and
# their vias, with the comparison's self-test
step eco121_layers    make eco121-layers
# The patched bench's status test fails on release 1.2's netlist and passes
# on release 1.2.1's
step eco121_status    make eco121-status
step eco121_floorplan python3 scripts/check_floorplan.py --settings flow/settings.tcl \
  --floorplan build/layout/2_pdn.def --placed "$eco.def" --stage routed \
  --chains build/layout/scan_chains.txt --groups build/route/stagger_groups.txt \
  --spares build/layout/spares.rpt --used-spares build/eco121/final/eco.rpt
step eco121_checks    make -k checks CHECK_STAGE=routed CHECK_NETLIST="$eco.v" \
  CHECK_DEF="$eco.def" CHECK_SPEF="$eco.spef" CHECKS_DIR=build/eco121/checks
step eco121_margins   make eco121-margins
# The changed status registers and the loaded registers, both releases
step eco121_paths     make eco121-paths
step eco121_clock_report make eco121-clock-report
step eco121_clock_slew   make eco121-clock-slew
step eco121_handoff   make eco121-handoff HANDOFF_RUN="${SIGNOFF_RUN_NAME:-make signoff}, release 1.2.1" \
  HANDOFF_ACTIVITY=build/eco121/checks/power/full_load.vcd

step signoff_lovebug_rxu_eco121 signoff run signoff/lovebug_rxu_eco121.toml -j "$threads" "${record[@]}" \
  --out build/signoff/lovebug_rxu_eco121

# Aims of release 1.2.1: setup at SS at most 2 ps below release 1.2's in this
# run, and hold at FF at least +4.8 ps
eco_report=build/signoff/lovebug_rxu_eco121/report.json
step eco121_setup python3 scripts/release_aims.py --aim setup_hold --signoff-report "$eco_report" \
  --baseline-report "$report" --figures setup_slack_ns --below 0.002
step eco121_hold  python3 scripts/release_aims.py --aim setup_hold --signoff-report "$eco_report" \
  --figures hold_slack_ns --baseline 0.0048 --below 0

echo "signoff: $passed passed, $failed failed, $listed listed misses"
[ "$failed" -eq 0 ]
