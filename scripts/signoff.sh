#!/usr/bin/env bash
# ============================================================================
# signoff.sh
# Full rebuild to GDS, sign-off and project checks of release 2.0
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
# Latest core_clk sink against the release aim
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

# Sign-off command, every level (one flat level), on the patched bench
step bench_sources make bench-sources
step signoff_lovebug_rxu_1g2 signoff run signoff/lovebug_rxu_1g2.toml -j "$threads" "${record[@]}" \
  --out build/signoff/lovebug_rxu_1g2

# Aims of release 2.0: setup at SS at least +10 ps and hold at least +5 ps;
# energy a core cycle at full load at most 3% above release 1.2's (45.56 mW
# at 1.1 GHz) and the clock network's no more than release 1.2's (7.862 mW);
# no global route overflow
report=build/signoff/lovebug_rxu_1g2/report.json
cycle_ratio=$(python3 -c "import sys; sys.path.insert(0, 'scripts'); import checklib; print(1000.0 / 1.1 / checklib.core_period_ps())")
step release_setup_hold  python3 scripts/release_aims.py --aim setup_hold --signoff-report "$report" \
  --baseline 0.010 0.005 --below 0 0
step release_power       python3 scripts/release_aims.py --aim power --signoff-report "$report" \
  --baseline 45.56 --scale "$cycle_ratio" --within 0.03
step release_clock_power python3 scripts/release_aims.py --aim clock_power \
  --clock-power-report build/clock_power/clock_power.rpt --baseline 7.862 --scale "$cycle_ratio" --within 0
step release_overflow    python3 scripts/release_aims.py --aim overflow \
  --route-report build/route/global_route.rpt --baseline 0

echo "signoff: $passed passed, $failed failed, $listed listed misses"
[ "$failed" -eq 0 ]
