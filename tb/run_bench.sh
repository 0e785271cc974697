#!/usr/bin/env bash
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

# With --late-sync the design is built with the synchronizer model whose first
# flop can resolve one edge late, in a folder of its own.
sync_model=rtl/idd_sync.sv
out=${BENCH_OUT:-build/tb}
if [ "${1:-}" = --late-sync ]; then
  sync_model=tb/unit/idd_sync_late.sv
  out=${BENCH_OUT:-build/tb_late}
fi
mkdir -p "$out"
platform=${FLOW_HOME:?FLOW_HOME must point at OpenROAD-flow-scripts}/platforms/asap7

runs=(
  "+test=workload"
  "+test=spine"
  "+test=reset_codeword"
  "+test=reset_output"
  "+test=preset_traffic"
  "+test=preset_commit"
  "+test=commit_traffic"
  "+test=framing"
  "+test=backpressure +seed=1"
  "+test=regs"
  "+test=need_commit"
  "+test=reset_commit"
  "+test=stress"
  "+test=final_reliability"
  "+test=preset_commit +slow_clk_ns=10.1"
  "+test=after_shift +seed=1"
  "+test=pclk_stop"
)

# POWER-ON RUNS
# Power-up values reach every flop here: all ones, which give a pending commit request, and
# four random starts. presetn rises after two and after eight pclk cycles.
for preset_cycles in 2 8; do
  runs+=("+test=power_on +preset_cycles=$preset_cycles +verilator+rand+reset+1")
  for seed in 1 2 3 4; do
    runs+=("+test=power_on +preset_cycles=$preset_cycles +verilator+rand+reset+2 +verilator+seed+$seed")
  done
done
period_ns=1.25

# VECTOR INDEX
# The bench takes cw0 to cw4, cw7, cw10 and cw11 as set-A codewords, cw5, cw6 as set-B codewords,
# and cw8, cw9 as codewords of the stress sets C and D.
if ! awk '
    { seen[$1] = $2 }
    END {
      split("A A A A A B B A C D A A", sets)
      for (n = 0; n < 12; n++) {
        want = sets[n + 1]
        if (seen[n] != want) { print "tests/cases/index.txt: cw" n " is set \"" seen[n] "\", the bench expects " want; bad = 1 }
      }
      exit bad
    }' tests/cases/index.txt; then
  echo "0 passed, ${#runs[@]} failed"
  exit 1
fi

# SRAM MODEL
# The kit model ORs a write into the old word. Sign-off simulates a corrected model, so the same
# correction is made here on a copy in the build folder. A changed kit file stops the build.
kit_ram="$platform/verilog/fakeram_256x64.v"
sed 's/mem\[addr_in\] <= (wd_in) | (mem\[addr_in\]);/mem[addr_in] <= wd_in;/' "$kit_ram" > "$out/fakeram_256x64.v"
if ! grep -q 'mem\[addr_in\] <= wd_in;' "$out/fakeram_256x64.v"; then
  echo "$kit_ram: the write statement was not found, the SRAM model was not corrected"
  echo "0 passed, ${#runs[@]} failed"
  exit 1
fi

# BUILD
# The design's file list comes from design.json once it exists, else every file in rtl/.
design_json=design.json
if [ -f "$design_json" ]; then
  mapfile -t sources < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$design_json")
else
  sources=(rtl/*.sv)
fi

if ! verilator --binary --timing -j 2 -Wno-fatal \
    --top-module idd_slice_tb --Mdir "$out/obj" -o idd_slice_tb \
    tb/idd_slice_tb.sv "${sources[@]/rtl\/idd_sync.sv/$sync_model}" \
    "$platform/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v" \
    "$out/fakeram_256x64.v" > "$out/build.log" 2>&1; then
  grep -E '%Error' "$out/build.log" | head -n 20
  echo "build failed, see $out/build.log"
  echo "0 passed, ${#runs[@]} failed"
  exit 1
fi

# RUNS
passed=0
failed=0
unexercised=0
start=$(date +%s%N)
for run in "${runs[@]}"; do
  name=$(echo "$run" | sed -e 's/^+//' -e 's/ +/,/g')
  log="$out/$name.log"
  run_start=$(date +%s%N)
  # shellcheck disable=SC2086
  timeout 120 "$out/obj/idd_slice_tb" $run +period_ns=$period_ns > "$log" 2>&1
  status=$?
  milliseconds=$((($(date +%s%N) - run_start) / 1000000))

  # Verilator closes every run with its own lines starting with "- ", and the
  # late model with its counts.
  last=$(grep -v -e '^- ' -e '^idd_sync_late' -e '^FAIL idd_sync_late' "$log" | tail -n 1)
  verdict=PASS
  if [ $status -ne 0 ] || [ "$last" != "BENCH PASS" ] || grep -qE 'BENCH FAIL|%Error|Assertion failed' "$log"; then
    verdict=FAIL
  fi
  echo "== $name: $verdict (exit $status, $milliseconds ms)"
  grep -v -e '^- ' -e '^idd_sync_late ' "$log" | tail -n 5 | sed 's/^/   /'
  if grep -q '^FAIL idd_sync_late' "$log"; then
    unexercised=$((unexercised + 1))
  fi
  if [ $verdict = PASS ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
done
echo "wall time of all runs: $((($(date +%s%N) - start) / 1000000)) ms"
if [ "$sync_model" != rtl/idd_sync.sv ]; then
  echo "$unexercised runs without a late resolution"
fi
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
