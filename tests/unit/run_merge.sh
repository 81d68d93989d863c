#!/usr/bin/env bash
# ============================================================================
# run_merge.sh
# Build and run the merge node unit bench
# ============================================================================

set -euo pipefail

repo=$(cd "$(dirname "$0")/../.." && pwd)
out=${MERGE_BUILD_DIR:-$repo/build/merge/unit}
jobs=${MERGE_JOBS:-2}

selftest=0
if [[ ${1:-} == --selftest ]]; then
  selftest=1
  shift
fi

mkdir -p "$out"

# ----------------------------------------------------------------------------
# Lint
# ----------------------------------------------------------------------------
verilator --lint-only -Wall -Wno-UNUSEDPARAM \
  "$repo/rtl/rxu_pkg.sv" "$repo"/rtl/rxu_merge*.sv \
  --top-module rxu_merge

# The bench drives with nonblocking assignments from initial blocks and
# counts errors with blocking ones, both on purpose.
verilator --lint-only -Wall -Wno-UNUSEDPARAM -Wno-INITIALDLY -Wno-BLKSEQ --timing \
  --timescale 1ns/1ps \
  "$repo/rtl/rxu_pkg.sv" "$repo"/rtl/rxu_merge*.sv \
  "$repo/tests/unit/rxu_merge_tb.sv" --top-module rxu_merge_tb

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------
verilator --binary --timing --assert --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-INITIALDLY \
  --top-module rxu_merge_tb --threads 1 -j "$jobs" \
  -Mdir "$out/obj" -o rxu_merge_tb \
  "$repo/rtl/rxu_pkg.sv" "$repo"/rtl/rxu_merge*.sv \
  "$repo/tests/unit/rxu_merge_tb.sv" > "$out/build.log"

# ----------------------------------------------------------------------------
# Run
# ----------------------------------------------------------------------------
"$out/obj/rxu_merge_tb" "$@" | tee "$out/run.log"
grep -q '^OK merge unit bench' "$out/run.log"

# With --selftest the bench runs again on a corrupted source buffer and
# must report the mismatch.
if (( selftest )); then
  if "$out/obj/rxu_merge_tb" +corrupt +passes=40 "$@" > "$out/selftest.log" 2>&1; then
    echo "selftest: bench passed a corrupted buffer" >&2
    exit 1
  fi
  grep -q '^ERROR beat' "$out/selftest.log"
  echo "selftest: corrupted buffer detected"
fi

# ----------------------------------------------------------------------------
# Hand-made faults
# ----------------------------------------------------------------------------
# Each fault edits a copy of one merge file, and the bench built on it must
# fail with the message given: file|name|edit|message
faults=(
  "rxu_merge_reader.sv|run_last_frozen|s/run_last\[stream\] <= next_last\[stream\];/run_last[stream] <= run_last[stream];/|run end flag out of step"
  "rxu_merge_reader.sv|bounds_not_awaited|s/= bounds_pending ? second_odd_present : (run_last\[stream\] ? step_real : one_real);/= run_last[stream] ? step_real : one_real;/|limit check made ahead"
  "rxu_merge_reader.sv|step_bound_as_one|s/assign step_real   = (address\[stream\] < step_bound);/assign step_real   = (address[stream] < one_bound);/|limit check made ahead"
  "rxu_merge_reader.sv|even_first_at_start|s/used\[0\]          <= 4'd1;/used[0]          <= 4'd0;/|even stream before its bounds"
  "rxu_merge_lane.sv|fill_from_settled_heads|s/even_valid\[1\] ? even_step_less : even_fill_less;/even_valid[1] ? even_step_less : hold_less;/|^ERROR beat"
  "rxu_merge_reader.sv|source_copy_at_pass_start|s/    source_b_copy <= source_b;/    if (pass_start) source_b_copy <= source_b;/|^ERROR beat"
  "rxu_merge_lane.sv|tag_compare_dropped|s/assign even_fill_less = (even_tag < odd_head_tag)/assign even_fill_less = 1'b0/|popped an end-of-stream sentinel"
  "rxu_merge_cleaner.sv|cleaner_valid_kept|s/    if (reset .. clear) begin/    if (1'b0) begin/|after a 1-cycle reset"
)

failures=0
for entry in "${faults[@]}"; do
  IFS='|' read -r target name edit message <<< "$entry"
  dir=$out/fault_$name
  mkdir -p "$dir"
  sed "$edit" "$repo/rtl/$target" > "$dir/$target"
  if cmp -s "$dir/$target" "$repo/rtl/$target"; then
    echo "fault $name: edit did not apply"
    failures=$((failures + 1))
    continue
  fi
  sources=()
  for file in "$repo"/rtl/rxu_merge*.sv; do
    if [[ $(basename "$file") == "$target" ]]; then
      sources+=("$dir/$target")
    else
      sources+=("$file")
    fi
  done
  if ! verilator --binary --timing --assert --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-INITIALDLY \
         --top-module rxu_merge_tb --threads 1 -j "$jobs" -Mdir "$dir/obj" -o rxu_merge_tb \
         "$repo/rtl/rxu_pkg.sv" "${sources[@]}" "$repo/tests/unit/rxu_merge_tb.sv" > "$dir/build.log" 2>&1; then
    echo "fault $name: build failed (see $dir/build.log)"
    failures=$((failures + 1))
  elif "$dir/obj/rxu_merge_tb" +passes=100 > "$dir/run.log" 2>&1; then
    echo "fault $name: bench passed"
    failures=$((failures + 1))
  elif ! grep -q -e "$message" "$dir/run.log"; then
    echo "fault $name: bench failed without '$message' (see $dir/run.log)"
    failures=$((failures + 1))
  else
    echo "fault $name: caught ($message)"
  fi
done

if (( failures )); then
  echo "merge faults: $failures not caught"
  exit 1
fi
echo "merge faults: all caught"
