#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cases=${CASES:-$root/tests/cases}

# The pattern count follows the coefficient file: 2 + 4 * PATTERNS lines.
if [[ -z "${PATTERNS:-}" ]]; then
  lines=$(grep -c . "$cases/coeffs_A.hex")
  patterns=$(( (lines - 2) / 4 ))
else
  patterns=$PATTERNS
fi

case $patterns in
  4 | 8 | 16) ;;
  *)
    echo "BENCH FAIL no pattern count of 4, 8 or 16 fits $cases/coeffs_A.hex"
    exit 1
    ;;
esac
build=$root/build/bmu/sim_p$patterns

mkdir -p "$build"

verilator --binary --timing -j 1 --timescale 1ns/1ps \
  --top-module idd_bmu_tb -GPATTERNS="$patterns" \
  --Mdir "$build" -o idd_bmu_tb \
  "$root/rtl/idd_bmu_clamp.sv" \
  "$root/rtl/idd_bmu_predict.sv" \
  "$root/rtl/idd_bmu_scale.sv" \
  "$root/rtl/idd_bmu_radix4.sv" \
  "$root/rtl/idd_bmu.sv" \
  "$root/tb/unit/idd_bmu_tb.sv"

"$build/idd_bmu_tb" +cases="$cases" "$@" | tee "$build/run.log"

grep -q "^BENCH PASS" "$build/run.log"
