#!/usr/bin/env bash
# ============================================================================
# run_bench.sh
# Builds the testbench and runs every run
# ============================================================================

set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------
# The runs, the bench files and the core period are the sign-off's, from
# design.json. The bench is the patched copy that make bench-sources writes.
make -s bench-sources || exit 1

design_field() {
  python3 -c "import json; design = json.load(open('design.json')); print($1)"
}

period_ns=${PERIOD_NS:-$(design_field "[c['period_ns'] for c in design['clocks'] if c['port'] == 'core_clk'][0]")}
bench_files=($(design_field "' '.join(design['bench']['files'])"))
mapfile -t runs < <(design_field "'\\n'.join(design['bench']['plusargs'])")
jobs=${BENCH_JOBS:-2}
build=${BENCH_BUILD:-build/bench/obj}
logs=${BENCH_LOGS:-build/bench/logs}

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------
# BENCH_DUT replaces the design files, for example with a behavioural model.
if [ -n "${BENCH_DUT:-}" ]; then
  design=(${BENCH_DUT})
else
  design=(rtl/rxu_pkg.sv $(ls rtl/*.sv | grep -v '/rxu_pkg\.sv$') sim/*.sv)
fi

# The kit's Verilog cell models clock only through their specify blocks,
# which Verilator drops, so the few cells that the wrappers instantiate get
# behavioural models here, outside the repository.
mkdir -p "$build" "$logs"
cells="$build/kit_cells.v"
cat > "$cells" <<'CELLS'
module ICGx1_ASAP7_75t_R (output GCLK, input ENA, input SE, input CLK);
  logic enable;
  always_latch if (!CLK) enable = ENA | SE;
  assign GCLK = CLK & enable;
endmodule
module INVx1_ASAP7_75t_R (output Y, input A);
  assign Y = ~A;
endmodule
module AO22x2_ASAP7_75t_R (output Y, input A1, input A2, input B1, input B2);
  assign Y = (A1 & A2) | (B1 & B2);
endmodule
CELLS

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------
verilator --binary --timing -j "$jobs" --threads 1 \
  --top-module lovebug_rxu_tb --timescale 1ns/1ps \
  -Wno-fatal -Wno-lint -Wno-style \
  -Mdir "$build" -o lovebug_rxu_tb \
  "$cells" "${design[@]}" "${bench_files[@]}" \
  > "$logs/build.log" 2>&1
status=$?
if [ $status -ne 0 ]; then
  tail -40 "$logs/build.log"
  echo "bench build failed, see $logs/build.log"
  exit 1
fi

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------
failed=0
total_start=$EPOCHREALTIME
for run in "${runs[@]}"; do
  name=$(echo "$run" | sed -e 's/+//g' -e 's/ /,/g')
  log="$logs/$name.log"
  start=$EPOCHREALTIME
  timeout 120 "$build/lovebug_rxu_tb" $run ${BENCH_PLUSARGS:-} "+period_ns=$period_ns" > "$log" 2>&1
  code=$?
  seconds=$(awk -v from="$start" -v to="$EPOCHREALTIME" 'BEGIN { print to - from }')
  last=$(grep -v -e "^- " -e "^\s*$" "$log" | tail -1)
  if [ $code -eq 0 ] && [ "$last" = "BENCH PASS" ] && \
     ! grep -q -e 'BENCH FAIL' -e '%Error' -e 'Assertion failed' "$log"; then
    verdict=pass
  else
    verdict=FAIL
    failed=$((failed + 1))
  fi
  printf '%-32s %-5s %6.1f s  %s\n' "$name" "$verdict" "$seconds" "$last"
done
total=$(awk -v from="$total_start" -v to="$EPOCHREALTIME" 'BEGIN { print to - from }')
printf 'total %.1f s, %d of %d runs failed\n' "$total" "$failed" "${#runs[@]}"
[ $failed -eq 0 ]
