#!/bin/bash
# ============================================================================
# run_infra.sh
# Lint and unit benches of clocks, resets, registers and banks
# ============================================================================
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
work=${WORK_DIR:-$root/build/infra/unit}
jobs=${JOBS:-2}
seeds=${SEEDS:-"1 2 3"}
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell
mkdir -p "$work"

kit_cells=(
  -v "$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v"
  -v "$cells/asap7sc7p5t_AO_RVT_TT_201020.v"
  -v "$cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v"
)
rtl=(
  "$root/rtl/rxu_icg.sv" "$root/rtl/rxu_clock_mux.sv" "$root/rtl/rxu_sync.sv"
  "$root/rtl/rxu_reset_sync.sv" "$root/rtl/rxu_sram.sv" "$root/rtl/rxu_clocks.sv"
  "$root/rtl/rxu_mbist.sv" "$root/rtl/rxu_bank.sv" "$root/rtl/rxu_regs.sv"
)
model="$root/sim/fakeram_256x64.sv"
failures=0

# ----------------------------------------------------------------------------
# Lint
# ----------------------------------------------------------------------------
for top in rxu_clocks rxu_regs rxu_bank rxu_reset_sync; do
  if verilator --lint-only -Wall --timescale-override 1ps/1ps "$root/tests/unit/kit_cells.vlt" \
       --top-module "$top" "${rtl[@]}" "$model" "${kit_cells[@]}" > "$work/lint_$top.log" 2>&1; then
    echo "lint $top: PASS"
  else
    echo "lint $top: FAIL (see $work/lint_$top.log)"
    failures=$((failures + 1))
  fi
done

# ----------------------------------------------------------------------------
# Build and run
# ----------------------------------------------------------------------------

# build NAME BENCH SOURCES...
build() {
  local name=$1 bench=$2
  shift 2
  rm -rf "$work/$name"
  verilator --binary --timing -j "$jobs" --build-jobs "$jobs" -Wno-fatal -Wno-lint -Wno-style \
    --x-assign unique --x-initial unique --timescale-override 1ps/1ps \
    "$root/tests/unit/kit_cells.vlt" --top-module "$bench" -Mdir "$work/$name" -o sim \
    "$@" "${kit_cells[@]}" "$root/tests/unit/$bench.sv" > "$work/$name.build.log" 2>&1
}

# run NAME SEED EXPECT (pass or fail)
run() {
  local name=$1 seed=$2 expect=$3 log="$work/$1.seed$2.log" status=fail
  if timeout 60 "$work/$name/sim" +seed="$seed" +verilator+seed+"$seed" +verilator+rand+reset+2 \
       > "$log" 2>&1 && grep -q '^PASS' "$log"; then
    status=pass
  fi
  if [ "$status" = "$expect" ]; then
    echo "$name seed $seed: $status as expected"
  else
    echo "$name seed $seed: $status, expected $expect (see $log)"
    failures=$((failures + 1))
  fi
}

for bench in rxu_regs_tb rxu_bank_tb rxu_clocks_tb rxu_reset_sync_tb; do
  if build "$bench" "$bench" "${rtl[@]}" "$model"; then
    for seed in $seeds; do
      run "$bench" "$seed" pass
    done
  else
    echo "$bench: build FAIL (see $work/$bench.build.log)"
    failures=$((failures + 1))
  fi
done

# ----------------------------------------------------------------------------
# Benches must fail on known faults
# ----------------------------------------------------------------------------

# The kit's own macro model ORs each write into the old word.
if build bank_kit_model rxu_bank_tb "${rtl[@]}" "$FLOW_HOME/platforms/asap7/verilog/fakeram_256x64.v"; then
  run bank_kit_model 1 fail
else
  echo "bank_kit_model: build FAIL"
  failures=$((failures + 1))
fi

# Faults, each applied to a copy of one source file: bench|file|name|edit
mutants=(
  "rxu_regs_tb|rxu_regs.sv|no_core_reset_hold|s/assign reg_handshake_reset = reg_reset || core_in_reset;/assign reg_handshake_reset = reg_reset;/"
  "rxu_regs_tb|rxu_regs.sv|no_reg_reset_hold|s/assign core_handshake_reset = core_reset || reg_in_reset;/assign core_handshake_reset = core_reset;/"
  "rxu_regs_tb|rxu_regs.sv|no_skip_cycle|s/assign accept = request_q \&\& !ack_q \&\& !skip_q \&\& !pending_q;/assign accept = request_q \&\& !ack_q \&\& !pending_q;/"
  "rxu_regs_tb|rxu_regs.sv|no_taken_delay|s/snapshot_q.taken          <= taken_delay_q;/snapshot_q.taken          <= command_seen_q;/"
  "rxu_regs_tb|rxu_regs.sv|resend_after_core_reset|s/cut_off_q <= 1'b1;/cut_off_q <= 1'b0;/"
  "rxu_bank_tb|rxu_bank.sv|read_one_cycle_early|s/assign read_data = read_data_q;/assign read_data = macro_read_data;/"
  "rxu_bank_tb|rxu_bank.sv|reset_copy_on_gated_clock|s/always_ff @(posedge aon_clock) begin/always_ff @(posedge clock) begin/"
  "rxu_bank_tb|rxu_mbist.sv|no_compare|s/byte_mismatch_q\[index\] <= |difference\[8\*index +: 8\];/byte_mismatch_q[index] <= 1'b0;/"
  "rxu_bank_tb|rxu_mbist.sv|last_address_stale|s/        last_address_q <= next_last_address;/        last_address_q <= descending ? address_q == 8'd0 : address_q == 8'd255;/"
  "rxu_bank_tb|rxu_mbist.sv|last_address_kept|/^        last_address_q <= 1'b0;$/d"
  "rxu_clocks_tb|rxu_clocks.sv|dp_stagger2_always_on|/u_dp_stagger2/s/\.enable(datapath_stagger_enable\[2\])/.enable(1'b1)/"
  "rxu_clocks_tb|rxu_clocks.sv|dp_stagger1_no_datapath_enable|/u_dp_stagger1/s/\.enable(datapath_stagger_enable\[1\])/.enable(shift ? slot_q == 2'd1 : core_reset)/"
  "rxu_clocks_tb|rxu_clocks.sv|dp_stagger3_test_enable_shift|/u_dp_stagger3/s/\.test_enable(1'b0)/.test_enable(shift)/"
  "rxu_clocks_tb|rxu_clocks.sv|dp_stagger0_without_latch|s/^  rxu_icg u_dp_stagger0 (.*$/  assign dp_group_clock[0] = core_root_clock \&\& datapath_stagger_enable[0];/"
  "rxu_clocks_tb|rxu_clocks.sv|stagger_enable_slot_only|s/stagger_enable\[group\]          = !shift || /stagger_enable[group]          = /"
  "rxu_reset_sync_tb|rxu_reset_sync.sv|test_reset_held_low|s/assign reset = test_mode ? !reset_n : stage_q\[1\];/assign reset = test_mode ? 1'b0 : stage_q[1];/"
)
for entry in "${mutants[@]}"; do
  IFS='|' read -r bench target name edit <<< "$entry"
  mutant="$work/mutant_$name.sv"
  sed "$edit" "$root/rtl/$target" > "$mutant"
  if cmp -s "$mutant" "$root/rtl/$target"; then
    echo "mutant $name: edit did not apply"
    failures=$((failures + 1))
    continue
  fi
  others=()
  for file in "${rtl[@]}"; do
    [ "$(basename "$file")" = "$target" ] || others+=("$file")
  done
  if build "mutant_$name" "$bench" "${others[@]}" "$mutant" "$model"; then
    run "mutant_$name" 1 fail
  else
    echo "mutant $name: build FAIL"
    failures=$((failures + 1))
  fi
done

if [ "$failures" -eq 0 ]; then
  echo "run_infra: PASS"
else
  echo "run_infra: FAIL ($failures)"
  exit 1
fi
