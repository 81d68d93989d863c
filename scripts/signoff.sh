#!/usr/bin/env bash
# ============================================================================
# signoff.sh
# Full rebuild to GDS, sign-off and project checks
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

final=build/final/lovebug_rxu

# Rebuild from RTL to GDS, the ECO round included
step build_synthesis make synth
step build_placement make place
step power_sources   python3 flow/bump_sources.py --bumps build/layout/bumps.csv --out signoff/power_sources.toml
step build_route     make finish
step build_eco       make eco
step build_views     make views
step build_picture   make final-picture

# Sign-off command, every level (one flat level)
step signoff_lovebug_rxu signoff run signoff/lovebug_rxu.toml -j "$threads" "${record[@]}" --out build/signoff/lovebug_rxu

# Project checks on the final database
step floorplan_targets python3 scripts/check_floorplan.py --settings flow/settings.tcl \
  --floorplan build/layout/2_pdn.def --placed "$final.def" --stage routed \
  --chains build/layout/scan_chains.txt --groups build/layout/stagger_groups.txt
step project_checks make -k checks CHECK_STAGE=routed CHECK_NETLIST="$final.v" \
  CHECK_DEF="$final.def" CHECK_SPEF="$final.spef"
step scan_enable_gap make check-scan-enable

echo "signoff: $passed passed, $failed failed, $listed listed misses"
[ "$failed" -eq 0 ]
