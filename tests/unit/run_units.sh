#!/usr/bin/env bash
# ============================================================================
# run_units.sh
# Lint, datapath unit testbenches and a top-level smoke run
# ============================================================================

set -euo pipefail

ROOT=$(cd "$(dirname "$0")/../.." && pwd)
BUILD=${UNIT_BUILD_DIR:-$ROOT/build/units}
THREADS=${UNIT_THREADS:-2}
SEED=1
SELF_CHECK=0

# --self-check reruns every bench with +break, which corrupts one expected
# value, and fails unless each bench then reports an error.
while [ $# -gt 0 ]; do
  case "$1" in
    --self-check) SELF_CHECK=1 ;;
    --seed)       SEED=$2; shift ;;
    *)            echo "unknown option $1" >&2; exit 2 ;;
  esac
  shift
done

mkdir -p "$BUILD"
cd "$ROOT"

RTL=rtl
PACKAGE=$RTL/rxu_pkg.sv
FAILED=0

# ----------------------------------------------------------------------------
# Lint
# ----------------------------------------------------------------------------
# The package's sizes are shared, so a unit that leaves some unused is fine.
lint() {
  local top=$1
  shift
  if verilator --lint-only -Wall -Wno-UNUSEDPARAM --top-module "$top" "$@" \
       > "$BUILD/lint_$top.log" 2>&1; then
    echo "LINT PASS $top"
  else
    echo "LINT FAIL $top (see $BUILD/lint_$top.log)"
    FAILED=1
  fi
}

lint rxu_input   $PACKAGE $RTL/rxu_input.sv
lint rxu_presort $PACKAGE $RTL/rxu_presort_network.sv $RTL/rxu_presort.sv
lint rxu_dedup   $PACKAGE $RTL/rxu_stream_fifo.sv $RTL/rxu_dedup_queue.sv $RTL/rxu_dedup.sv
lint rxu_csr     $PACKAGE $RTL/rxu_stream_fifo.sv $RTL/rxu_csr.sv
lint rxu_stream_fifo $RTL/rxu_stream_fifo.sv

# ----------------------------------------------------------------------------
# Benches
# ----------------------------------------------------------------------------
# A copy of the package with PRESORT_RUN = 4 exercises the fallback run length.
mkdir -p "$BUILD/run4"
sed 's/PRESORT_RUN *= *8;/PRESORT_RUN    = 4;/' $PACKAGE > "$BUILD/run4/rxu_pkg.sv"
grep -q 'PRESORT_RUN    = 4;' "$BUILD/run4/rxu_pkg.sv"

# Each bench's sources, for the faults below
declare -A BENCH_SOURCES

bench() {
  local name=$1
  local package=$2
  shift 2
  BENCH_SOURCES[$name]="$package $*"
  local dir=$BUILD/$name
  local log=$dir/run.log
  mkdir -p "$dir"
  if ! verilator --binary --timing --timescale 1ns/1ps --assert -Wno-fatal -Wno-lint -Wno-style \
         -Itests/unit -j "$THREADS" --top-module "${name%_run4}_tb" -Mdir "$dir" -o sim \
         "$package" "$@" > "$dir/build.log" 2>&1; then
    echo "BUILD FAIL $name (see $dir/build.log)"
    FAILED=1
    return
  fi
  if timeout 20 "$dir/sim" +verilator+seed+"$SEED" +verbose > "$log" 2>&1 \
       && grep -q '^PASS' "$log"; then
    echo "PASS $name: $(grep '^PASS' "$log")"
  else
    echo "FAIL $name (see $log)"
    FAILED=1
  fi
  if [ $SELF_CHECK = 1 ]; then
    if timeout 20 "$dir/sim" +verilator+seed+"$SEED" +break > "$dir/break.log" 2>&1; then
      echo "SELF-CHECK FAIL $name passed with a corrupted expectation"
      FAILED=1
    elif grep -q '^ERROR' "$dir/break.log"; then
      echo "SELF-CHECK PASS $name fails on a corrupted expectation"
    else
      echo "SELF-CHECK FAIL $name stopped without a check failing (see $dir/break.log)"
      FAILED=1
    fi
  fi
}

bench rxu_input        $PACKAGE          $RTL/rxu_input.sv tests/unit/rxu_input_tb.sv
bench rxu_presort      $PACKAGE          $RTL/rxu_presort_network.sv $RTL/rxu_presort.sv \
                                         tests/unit/rxu_presort_tb.sv
bench rxu_presort_run4 "$BUILD/run4/rxu_pkg.sv" $RTL/rxu_presort_network.sv $RTL/rxu_presort.sv \
                                         tests/unit/rxu_presort_tb.sv
bench rxu_dedup        $PACKAGE          $RTL/rxu_stream_fifo.sv $RTL/rxu_dedup_queue.sv \
                                         $RTL/rxu_dedup.sv tests/unit/rxu_dedup_tb.sv
bench rxu_csr          $PACKAGE          $RTL/rxu_stream_fifo.sv $RTL/rxu_csr.sv \
                                         tests/unit/rxu_csr_tb.sv
bench rxu_stream_fifo  $PACKAGE          $RTL/rxu_stream_fifo.sv tests/unit/rxu_stream_fifo_tb.sv

# The whole top, with the macro model and the kit's models of the few cells
# that the wrappers instantiate
CELLS=$FLOW_HOME/platforms/asap7/verilog/stdcell
TOP_SOURCES=$(ls $RTL/*.sv | grep -v '/rxu_pkg\.sv$')
bench rxu_top_smoke    $PACKAGE          $TOP_SOURCES sim/fakeram_256x64.sv tests/unit/kit_cells.vlt \
                                         -v "$CELLS/asap7sc7p5t_SEQ_RVT_TT_220101.v" \
                                         -v "$CELLS/asap7sc7p5t_AO_RVT_TT_201020.v" \
                                         -v "$CELLS/asap7sc7p5t_INVBUF_RVT_TT_201020.v" \
                                         tests/unit/rxu_top_smoke_tb.sv

# ----------------------------------------------------------------------------
# Benches must fail on known faults
# ----------------------------------------------------------------------------
# Each fault is a sed edit of a copy of one RTL file, built with the rest of
# a bench's sources; the bench must then fail. The faults build without C++
# optimization, which their short runs do not need.
fault() {
  local bench=$1 target=$2 name=$3 edit=$4
  local dir=$BUILD/fault_$name
  local mutant=$dir/$target
  local sources=()
  mkdir -p "$dir"
  sed "$edit" "$RTL/$target" > "$mutant"
  if cmp -s "$mutant" "$RTL/$target"; then
    echo "FAULT FAIL $name: edit did not apply"
    FAILED=1
    return
  fi
  for file in ${BENCH_SOURCES[$bench]}; do
    if [ "$file" = "$RTL/$target" ]; then
      sources+=("$mutant")
    else
      sources+=("$file")
    fi
  done
  if ! verilator --binary --timing --timescale 1ns/1ps --assert -Wno-fatal -Wno-lint -Wno-style \
         -Itests/unit -j "$THREADS" --top-module "${bench%_run4}_tb" -Mdir "$dir/obj" -o sim \
         -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
         "${sources[@]}" > "$dir/build.log" 2>&1; then
    echo "FAULT FAIL $name: build failed (see $dir/build.log)"
    FAILED=1
    return
  fi
  if timeout 20 "$dir/obj/sim" +verilator+seed+"$SEED" > "$dir/run.log" 2>&1 \
       && grep -q '^PASS' "$dir/run.log"; then
    echo "FAULT FAIL $name: $bench passed (see $dir/run.log)"
    FAILED=1
  else
    echo "FAULT PASS $name: $bench fails"
  fi
}

# Faults of the output register pair: bench|file|name|edit
stream_fifo_faults=(
  "rxu_stream_fifo|rxu_stream_fifo.sv|fill_not_toggled|s/fill         <= !fill;/fill         <= fill;/"
  "rxu_stream_fifo|rxu_stream_fifo.sv|load_a_first|s/assign load_a    = !fill \&\& !valid_a/assign load_a    = !valid_a/;s/assign load_b    = fill \&\& !valid_b/assign load_b    = valid_a \&\& !valid_b/"
  "rxu_stream_fifo|rxu_stream_fifo.sv|select_not_toggled|s/select\[group\] <= !select\[group\];/select[group] <= select[group];/"
  "rxu_stream_fifo|rxu_stream_fifo.sv|select_copy0_stuck|s/select\[group\] <= !select\[group\];/select[group] <= (group == 0) ? select[group] : !select[group];/"
  "rxu_stream_fifo|rxu_stream_fifo.sv|load_waits_for_ready|s/ \&\& stored != '0;/ \&\& stored != '0 \&\& out_ready;/g"
  "rxu_stream_fifo|rxu_stream_fifo.sv|load_waits_for_both|s/assign load_a    = !fill \&\& !valid_a/assign load_a    = !fill \&\& !valid_a \&\& !valid_b/;s/assign load_b    = fill \&\& !valid_b/assign load_b    = fill \&\& !valid_a \&\& !valid_b/"
  "rxu_stream_fifo|rxu_stream_fifo.sv|control_b_no_reset|/      control_b <= '0;/d"
  "rxu_stream_fifo|rxu_stream_fifo.sv|empty_ignores_pair|s/assign empty     = stored == '0 \&\& !valid_a \&\& !valid_b;/assign empty     = stored == '0;/"
)

# Faults of the sequencer and the top that leave the output streams intact,
# caught by the smoke run's checks inside the top: bench|file|name|edit
top_faults=(
  "rxu_top_smoke|rxu_seq.sv|column_writes_always_selected|s/assign select_c              = select_c_next;/assign select_c              = {select_c_next[3], 1'b1, select_c_next[1:0]};/"
  "rxu_top_smoke|lovebug_rxu.sv|dedup_valid_ungated|s/\.merge_valid          (merge_out_valid \&\& merge_to_dedup),/.merge_valid          (merge_out_valid),/"
)
for entry in "${stream_fifo_faults[@]}" "${top_faults[@]}"; do
  IFS='|' read -r fault_bench fault_target fault_name fault_edit <<< "$entry"
  fault "$fault_bench" "$fault_target" "$fault_name" "$fault_edit"
done

# ----------------------------------------------------------------------------
# Dedup faults
# ----------------------------------------------------------------------------
# With --self-check the dedup bench also runs on copies of the dedup RTL that
# carry one fault each (file|name|edit), and each copy must fail a check.
dedup_faults=(
  "rxu_dedup.sv|busy_without_stage|/assign scatter_active/,/;/s/scatter_valid/1'b0/"
  "rxu_dedup.sv|hit_unstaged|s/(scatter_hit\[bank\])/(place_hit[bank])/"
  "rxu_dedup.sv|rank_unstaged|s/(scatter_rank)/(place_rank)/"
  "rxu_dedup.sv|count_unstaged|s/(scatter_count\[bank\])/(place_count[bank])/"
  "rxu_dedup.sv|last_share_dropped|/slack\[bank\] *=/,/;/s/- COUNT_WIDTH'(admitted_share\[bank\])//"
  "rxu_dedup.sv|reach_too_far|s/ADMIT_REACH = 5;/ADMIT_REACH = 6;/"
  "rxu_dedup_queue.sv|draining_late|s/draining    <= occupancy_next != '0;/draining    <= occupancy != '0;/"
  "rxu_dedup_queue.sv|tail_from_count|s/<= tail + POINTER_WIDTH'(arrivals);/<= head + POINTER_WIDTH'(occupancy);/"
)

if [ $SELF_CHECK = 1 ]; then
  for entry in "${dedup_faults[@]}"; do
    IFS='|' read -r target name edit <<< "$entry"
    dir=$BUILD/dedup_fault_$name
    mkdir -p "$dir/rtl"
    cp $RTL/rxu_dedup.sv $RTL/rxu_dedup_queue.sv "$dir/rtl/"
    sed "$edit" "$RTL/$target" > "$dir/rtl/$target"
    if cmp -s "$dir/rtl/$target" "$RTL/$target"; then
      echo "FAULT FAIL $name: edit did not apply"
      FAILED=1
      continue
    fi
    if ! verilator --binary --timing --timescale 1ns/1ps --assert -Wno-fatal -Wno-lint -Wno-style \
           -Itests/unit -j "$THREADS" --top-module rxu_dedup_tb -Mdir "$dir" -o sim \
           $PACKAGE $RTL/rxu_stream_fifo.sv "$dir/rtl/rxu_dedup_queue.sv" "$dir/rtl/rxu_dedup.sv" \
           tests/unit/rxu_dedup_tb.sv > "$dir/build.log" 2>&1; then
      echo "FAULT FAIL $name: build failed (see $dir/build.log)"
      FAILED=1
      continue
    fi
    timeout 20 "$dir/sim" +verilator+seed+"$SEED" > "$dir/run.log" 2>&1 || true
    caught=$(grep -m 1 -e '^ERROR' -e 'Assertion failed in rxu_dedup_tb\.dut' "$dir/run.log" || true)
    if grep -q '^PASS' "$dir/run.log" || [ -z "$caught" ]; then
      echo "FAULT FAIL $name: no check failed (see $dir/run.log)"
      FAILED=1
    else
      echo "FAULT PASS $name: ${caught:0:100}"
    fi
  done
fi

if [ $FAILED != 0 ]; then
  echo "UNITS FAIL"
  exit 1
fi
echo "UNITS PASS"
