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

perl -0pe 's/    if \(~presetn_released\) begin\n      register_reset_seen <= 1.b0;\n      requests_open <= 1.b0;\n    end else begin\n/    begin\n/; s/assign copy = ~rst & requests_open &/assign copy = ~rst & requests_open & presetn_released &/' \
  "$rtl/idd_apb_commit.sv" > "$out/idd_apb_commit_early_act.sv"
selftest_log=$out/icarus_commit_power_selftest.log
if grep -q 'requests_open & presetn_released &' "$out/idd_apb_commit_early_act.sv" \
   && ! grep -q 'register_reset_seen <= 1.b0' "$out/idd_apb_commit_early_act.sv" \
   && iverilog -g2012 -s idd_apb_commit_power_tb -o "$out/commit_power_selftest.vvp" \
        "$bench/idd_apb_commit_power_tb.sv" "$out/idd_apb_commit_early_act.sv" "${power_sources[@]}" \
        > "$out/icarus_commit_power_selftest.build.log" 2>&1 \
   && timeout 600 vvp -n "$out/commit_power_selftest.vvp" > "$selftest_log" 2>&1 \
   && grep -q "^FAIL" "$selftest_log" && ! grep -q "^PASS" "$selftest_log"; then
  results+=("PASS icarus_commit_power_selftest (the early-act guard fails)")
else
  results+=("FAIL icarus_commit_power_selftest (the early-act guard was not built or not caught, see $selftest_log)")
  failed=1
fi

# SUMMARY
printf '%s\n' "${results[@]}"
exit $failed
