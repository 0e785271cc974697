#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
out=$root/build/top/unit
rtl=$root/rtl
bench=$root/tb/unit
mkdir -p "$out"

if [ -z "${FLOW_HOME:-}" ]; then
  echo "FAIL FLOW_HOME is not set, the ASAP7 cell models cannot be found"
  exit 1
fi
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
if [ ! -f "$cells" ]; then
  echo "FAIL missing $cells"
  exit 1
fi
for tool in verilator iverilog vvp; do
  if ! command -v $tool > /dev/null; then
    echo "FAIL $tool is not installed"
    exit 1
  fi
done

input_buffer_sources=("$bench/idd_input_buffer_tb.sv" "$rtl/idd_input_buffer.sv")
regs_sources=("$bench/idd_apb_regs_tb.sv" "$rtl/idd_apb_regs.sv" "$rtl/idd_apb_commit.sv"
  "$rtl/idd_status_snapshot.sv" "$rtl/idd_sync.sv" "$rtl/idd_clock_gate.sv" "$cells")

results=()
failed=0

# A run passes only with its PASS line and no FAIL line in the log.
judge() {
  local name=$1
  local log=$2
  if grep -q "^PASS" "$log" && ! grep -q "^FAIL" "$log"; then
    results+=("PASS $name")
  else
    results+=("FAIL $name (see $log)")
    failed=1
  fi
}

# VERILATOR
verilate() {
  local name=$1
  local top=$2
  shift 2
  local log=$out/$name.log
  if timeout 900 verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-SPECIFYIGN \
       --top-module "$top" -Mdir "$out/$name.obj" "$@" > "$out/$name.build.log" 2>&1 \
     && timeout 600 "$out/$name.obj/V$top" > "$log" 2>&1; then
    judge "$name" "$log"
  else
    results+=("FAIL $name (build or run error, see $out/$name.build.log and $log)")
    failed=1
  fi
}

verilate verilator_input_buffer idd_input_buffer_tb "${input_buffer_sources[@]}"
for patterns in 4 8 16; do
  verilate "verilator_regs_p$patterns" idd_apb_regs_tb -GPATTERNS=$patterns "${regs_sources[@]}"
done
verilate verilator_regs_slow_clk idd_apb_regs_tb -GCLK_PERIOD=10.1 "${regs_sources[@]}"

# ICARUS
icarus() {
  local name=$1
  local top=$2
  shift 2
  local log=$out/$name.log
  if timeout 600 iverilog -g2012 -s "$top" -o "$out/$name.vvp" "$@" > "$out/$name.build.log" 2>&1 \
     && timeout 900 vvp -n "$out/$name.vvp" > "$log" 2>&1; then
    judge "$name" "$log"
  else
    results+=("FAIL $name (build or run error, see $out/$name.build.log and $log)")
    failed=1
  fi
}

icarus icarus_input_buffer idd_input_buffer_tb "${input_buffer_sources[@]}"
icarus icarus_regs_p8 idd_apb_regs_tb "${regs_sources[@]}"
icarus icarus_regs_slow_clk idd_apb_regs_tb -Pidd_apb_regs_tb.CLK_PERIOD=10.1 "${regs_sources[@]}"

# POWER-UP VALUES IN THE COMMIT GUARD
# The self-test builds a guard that records the register-file reset's act and
# end while the presetn port is still seen low, which power-up values in its
# synchronizers can fake, and expects the bench to fail on it.
power_sources=("$rtl/idd_sync.sv" "$rtl/idd_clock_gate.sv" "$cells")
icarus icarus_commit_power idd_apb_commit_power_tb \
  "$bench/idd_apb_commit_power_tb.sv" "$rtl/idd_apb_commit.sv" "${power_sources[@]}"

# SELF-TESTS
# A self-test builds a broken design or model, checks by a pattern that the
# edit took, and passes only if the bench prints the expected FAIL line and
# no PASS line.
selftest() {
  local name=$1
  local broken=$2
  local message=$3
  local edited=$4
  local pattern=$5
  shift 5
  local log=$out/$name.log
  if ! grep -q "$pattern" "$edited"; then
    results+=("FAIL $name ($broken was not built)")
    failed=1
    return
  fi
  if timeout 600 iverilog -g2012 -o "$out/$name.vvp" "$@" > "$out/$name.build.log" 2>&1 \
     && timeout 900 vvp -n "$out/$name.vvp" > "$log" 2>&1 \
     && grep -q "^FAIL.*$message" "$log" && ! grep -q "^PASS" "$log"; then
    results+=("PASS $name ($broken fails)")
  else
    results+=("FAIL $name ($broken was not built or not caught, see $log)")
    failed=1
  fi
}

perl -0pe 's/    if \(~presetn_released\) begin\n      register_reset_seen <= 1.b0;\n      requests_open <= 1.b0;\n    end else begin\n/    begin\n/; s/assign copy = ~rst & requests_open &/assign copy = ~rst & requests_open & presetn_released &/' \
  "$rtl/idd_apb_commit.sv" > "$out/idd_apb_commit_early_act.sv"
if ! grep -q 'register_reset_seen <= 1.b0' "$out/idd_apb_commit_early_act.sv"; then
  selftest icarus_commit_power_selftest "the early-act guard" "" "$out/idd_apb_commit_early_act.sv" \
    'requests_open & presetn_released &' -s idd_apb_commit_power_tb \
    "$bench/idd_apb_commit_power_tb.sv" "$out/idd_apb_commit_early_act.sv" "${power_sources[@]}"
else
  results+=("FAIL icarus_commit_power_selftest (the early-act guard was not built)")
  failed=1
fi

# LATE SYNCHRONIZER RESOLUTION
# These runs build the benches with a synchronizer whose first flop can
# resolve one edge late. The regs bench accepts that edge only when
# IDD_SYNC_LATE is defined. A run also fails if no synchronizer resolved late,
# because the model would then not have been exercised.
late_regs_sources=("$bench/idd_apb_regs_tb.sv" "$rtl/idd_apb_regs.sv" "$rtl/idd_apb_commit.sv"
  "$rtl/idd_status_snapshot.sv" "$bench/idd_sync_late.sv" "$rtl/idd_clock_gate.sv" "$cells")
late_power_sources=("$bench/idd_apb_commit_power_tb.sv" "$rtl/idd_apb_commit.sv"
  "$bench/idd_sync_late.sv" "$rtl/idd_clock_gate.sv" "$cells")

late_run() {
  local runner=$1
  local name=$2
  shift 2
  "$runner" "$name" "$@"
  local last=$((${#results[@]} - 1))
  local count
  count=$(sed -n 's/^idd_sync_late: \([0-9][0-9]*\) late resolutions.*/\1/p' "$out/$name.log" 2> /dev/null || true)
  if [[ ${results[$last]} != PASS* ]]; then
    return
  fi
  if [ -z "$count" ] || [ "$count" -eq 0 ]; then
    results[$last]="FAIL $name (no late resolution counted, see $out/$name.log)"
    failed=1
  else
    results[$last]="PASS $name ($count late resolutions)"
  fi
}

late_run icarus icarus_regs_late idd_apb_regs_tb -DIDD_SYNC_LATE "${late_regs_sources[@]}"
late_run icarus icarus_regs_late_slow_clk idd_apb_regs_tb -DIDD_SYNC_LATE \
  -Pidd_apb_regs_tb.CLK_PERIOD=10.1 "${late_regs_sources[@]}"
late_run icarus icarus_commit_power_late idd_apb_commit_power_tb "${late_power_sources[@]}"
late_run verilate verilator_regs_late_p4 idd_apb_regs_tb -DIDD_SYNC_LATE -GPATTERNS=4 \
  "${late_regs_sources[@]}"

# The first self-test resolves late by two edges, which the reset edge checks
# must catch. The second puts a pclk flop in front of the NEED_COMMIT
# synchronizer, so NEED_COMMIT reads 1 one cycle too long after a set is taken
# again.
sed 's/localparam int      LATE_EDGES = 1;/localparam int      LATE_EDGES = 2;/' \
  "$bench/idd_sync_late.sv" > "$out/idd_sync_two_edges_late.sv"
selftest icarus_regs_late_selftest "the two-edge model" "at this p\?clk edge" \
  "$out/idd_sync_two_edges_late.sv" 'LATE_EDGES = 2;' -s idd_apb_regs_tb -DIDD_SYNC_LATE \
  "$bench/idd_apb_regs_tb.sv" "$rtl/idd_apb_regs.sv" "$rtl/idd_apb_commit.sv" \
  "$rtl/idd_status_snapshot.sv" "$out/idd_sync_two_edges_late.sv" "$rtl/idd_clock_gate.sv" "$cells"

perl -0pe 's/  idd_sync #\(\.WIDTH\(1\)\) u_need_commit_sync \(\n    \.clk \(pclk\),\n    \.d   \(need_commit\),/  logic need_commit_delayed;\n\n  always_ff \@(posedge pclk) begin\n    need_commit_delayed <= need_commit;\n  end\n\n  idd_sync #(.WIDTH(1)) u_need_commit_sync (\n    .clk (pclk),\n    .d   (need_commit_delayed),/' \
  "$rtl/idd_apb_regs.sv" > "$out/idd_apb_regs_slow_need_commit.sv"
selftest icarus_need_commit_selftest "the delayed NEED_COMMIT path" "NEED_COMMIT still 1" \
  "$out/idd_apb_regs_slow_need_commit.sv" '\.d   (need_commit_delayed)' -s idd_apb_regs_tb \
  -DIDD_SYNC_LATE "$bench/idd_apb_regs_tb.sv" "$out/idd_apb_regs_slow_need_commit.sv" \
  "$rtl/idd_apb_commit.sv" "$rtl/idd_status_snapshot.sv" "$bench/idd_sync_late.sv" \
  "$rtl/idd_clock_gate.sv" "$cells"

# SUMMARY
printf '%s\n' "${results[@]}"
exit $failed
