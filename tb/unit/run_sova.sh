#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cases=${CASES:-$root/tests/cases}
build=$root/build/sova/sim

rtl=(
  "$root/rtl/idd_sova_prefix_adder.sv"
  "$root/rtl/idd_sova_acs.sv"
  "$root/rtl/idd_sova_best.sv"
  "$root/rtl/idd_sova_update.sv"
  "$root/rtl/idd_sova_final_reliability.sv"
  "$root/rtl/idd_sova_extrinsic.sv"
  "$root/rtl/idd_sova.sv"
)

mkdir -p "$build"

verilator --lint-only -Wall --top-module idd_sova "${rtl[@]}"

# FOUR-STATE RUN
# 'run_sova.sh icarus' runs the same bench in Icarus, which takes about
# eight minutes and shows any unknown value that reaches a checked word.
if [ "${1:-}" = icarus ]; then
  shift
  iverilog -g2012 -s idd_sova_tb -o "$build/idd_sova_tb.vvp" "${rtl[@]}" "$root/tb/unit/idd_sova_tb.sv"
  vvp -n "$build/idd_sova_tb.vvp" +cases="$cases" "$@" | tee "$build/run_icarus.log"
  grep -q "^BENCH PASS" "$build/run_icarus.log"
  exit
fi

# TWO-STATE RUN
verilator --binary --timing -j 1 --timescale 1ns/1ps \
  --top-module idd_sova_tb \
  --Mdir "$build" -o idd_sova_tb \
  "${rtl[@]}" "$root/tb/unit/idd_sova_tb.sv"

"$build/idd_sova_tb" +cases="$cases" "$@" | tee "$build/run.log"

grep -q "^BENCH PASS" "$build/run.log"
