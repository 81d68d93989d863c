#!/usr/bin/env bash
# ============================================================================
# ci.sh
# Continuous integration steps and their verdicts
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

log_dir=build/ci
mkdir -p "$log_dir"

source scripts/steps.sh

threads=${CI_THREADS:-8}

# Reference model
step model_unit      python3 -m unittest discover -s model
step model_cases     python3 model/rxu_model.py check tests/cases/*.hex

# Unit benches, each seen to fail on its hand-made faults
step unit_datapath   bash tests/unit/run_units.sh --self-check
step unit_merge      bash tests/unit/run_merge.sh
step unit_infra      bash tests/unit/run_infra.sh

# Function: the patched bench, coverage and mutants
step bench_sources    make bench-sources
step signoff_function signoff run signoff/lovebug_rxu_1g2.toml -j "$threads" \
  --only lock,design,bench,coverage,mutants --out "$log_dir/signoff_function"

# Synthesis and the flow through placement
step synthesis       make synth
step placement       make place flow-ci
# The floorplan check runs its own self-test on spoiled copies as well
step floorplan_check make place-check

# Constraints and taps on the placed design
step signoff_early   signoff run signoff/lovebug_rxu_1g2.toml -j "$threads" \
  --early build/layout/5_place.def --out "$log_dir/signoff_early"

# Equivalence of the placed netlist with the RTL
step equivalence_place make eq-place EQUIV_WALL_S=600

echo "ci: $passed passed, $failed failed, $listed listed misses"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
