#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cases=${CASES:-$root/tests/cases}
build=$root/build/siso/sim

rtl=(
  "$root/rtl/idd_siso.sv"
  "$root/rtl/idd_output_pack.sv"
)

mkdir -p "$build"

verilator --lint-only -Wall --top-module idd_siso "$root/rtl/idd_siso.sv"
verilator --lint-only -Wall --top-module idd_output_pack "$root/rtl/idd_output_pack.sv"

verilator --binary --timing -j 1 --timescale 1ns/1ps \
  --top-module idd_siso_tb \
  --Mdir "$build" -o idd_siso_tb \
  "${rtl[@]}" "$root/tb/unit/idd_siso_tb.sv"

"$build/idd_siso_tb" +cases="$cases" "$@" | tee "$build/run.log"

grep -q "^BENCH PASS" "$build/run.log"
