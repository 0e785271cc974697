#!/usr/bin/env bash
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
out=$root/build/units
mkdir -p "$out"

# UNIT BENCHES
# The four benches build in separate folders, so they run side by side.
units=(bmu sova siso ctrl)
export PATTERNS=${PATTERNS:-4}
for unit in "${units[@]}"; do
  bash "$root/tb/unit/run_$unit.sh" > "$out/$unit.log" 2>&1 &
  echo $! > "$out/$unit.pid"
done

passed=0
failed=0
for unit in "${units[@]}"; do
  if wait "$(cat "$out/$unit.pid")"; then
    echo "PASS $unit"
    passed=$((passed + 1))
  else
    echo "FAIL $unit (see $out/$unit.log)"
    tail -n 15 "$out/$unit.log"
    failed=$((failed + 1))
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
