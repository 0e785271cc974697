#!/usr/bin/env bash
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

mode=check
if [ "${1:-}" = "--selftest" ]; then
  mode=selftest
  shift
fi
case "${1:-}" in
  -*)
    echo "usage: $0 [--selftest] [database [chain file]]"
    exit 2
    ;;
esac

database=${1:-${SCAN_DATABASE:-build/flow/results/asap7/idd_slice/base/6_final.odb}}
chain_file=${2:-${SCAN_CHAIN_FILE:-$(dirname "$database")/scan_chains.txt}}
out=${SCAN_BUILD:-build/scan}/$mode
mkdir -p "$out"

# TOOLS AND INPUTS
source tests/require_tools.sh
require_tools openroad iverilog vvp python3 timeout

models=tests/scan/cell_models.v
stubs=tests/scan/stub_cells.txt
for file in "$database" "$chain_file" "$models" "$stubs"; do
  if [ ! -f "$file" ]; then
    echo "CHECK FAIL missing $file"
    exit 1
  fi
done
echo "database $database"
echo "chain file $chain_file"

# NETLIST
if [ $mode = selftest ]; then
  broken_chain=2
  broken_position=$(awk -v chain=$broken_chain '!/^#/ && $1 == chain {count++} END {print int(count / 2)}' "$chain_file")
  SCAN_BREAK_FLOP=$(awk -v chain=$broken_chain -v position="$broken_position" \
    '!/^#/ && $1 == chain && $2 == position {print $3}' "$chain_file")
  SCAN_BREAK_SOURCE=$(awk -v chain=$broken_chain -v position=$((broken_position - 2)) \
    '!/^#/ && $1 == chain && $2 == position {print $3}' "$chain_file")
  if [ "$broken_position" -lt 2 ] || [ -z "$SCAN_BREAK_FLOP" ] || [ -z "$SCAN_BREAK_SOURCE" ]; then
    echo "SELFTEST FAIL chain $broken_chain is too short to break at position $broken_position"
    exit 1
  fi
  export SCAN_BREAK_FLOP SCAN_BREAK_SOURCE
  echo "selftest: SI of chain $broken_chain position $broken_position ($SCAN_BREAK_FLOP) takes QN of position $((broken_position - 2))"
fi

if ! SCAN_DATABASE=$database SCAN_NETLIST=$out/database.v \
    timeout 300 openroad -no_init -no_splash -exit tests/scan/write_netlist.tcl > "$out/openroad.log" 2>&1 ||
    [ ! -s "$out/database.v" ]; then
  tail -n 20 "$out/openroad.log"
  echo "CHECK FAIL OpenROAD did not write the netlist, see $out/openroad.log"
  exit 1
fi
grep '^selftest' "$out/openroad.log"

# Every master must have a model or be on the stub list, and no stub may drive
# a net that the shift depends on.
netlist=$out/shift_netlist.v
if ! python3 tests/scan/shift_netlist.py "$out/database.v" "$models" "$stubs" "$netlist" "$out/masters.txt"; then
  exit 1
fi

if ! python3 tests/scan/chain_include.py "$chain_file" "$out/database.v" "$out/scan_chain_flops.svh"; then
  exit 1
fi

# BUILD AND RUN
if ! timeout 600 iverilog -g2012 -s scan_shift_tb -I "$out" -o "$out/scan_shift.vvp" \
    tests/scan/scan_shift_tb.sv "$netlist" "$models" > "$out/build.log" 2>&1; then
  head -n 20 "$out/build.log"
  echo "CHECK FAIL compile error, see $out/build.log"
  exit 1
fi

start=$(date +%s)
timeout 1200 vvp -n "$out/scan_shift.vvp" > "$out/scan_shift.log" 2>&1
status=$?
echo "$(($(date +%s) - start)) s of simulation, see $out/scan_shift.log"
if [ $status -eq 124 ]; then
  echo "CHECK FAIL time-out after 1200 s"
  exit 1
fi
grep -E '^chain [0-9]+ ' "$out/scan_shift.log"
if ! grep -m 1 -E '^CHECK (PASS|FAIL)' "$out/scan_shift.log"; then
  echo "CHECK FAIL no verdict, vvp exit $status"
  exit 1
fi

# VERDICT
if [ $mode = check ]; then
  if [ "$(grep -c -E '^chain [0-9]+ ' "$out/scan_shift.log")" = 8 ] &&
      grep -q '^CHECK PASS' "$out/scan_shift.log" && ! grep -q '^CHECK FAIL' "$out/scan_shift.log"; then
    exit 0
  fi
  exit 1
fi

# Only the broken chain may fail, and it must measure one flop short.
length=$(awk -v chain=$broken_chain '!/^#/ && $1 == chain {count++} END {print count}' "$chain_file")
selftest=pass
if ! grep -q '^CHECK FAIL' "$out/scan_shift.log"; then
  selftest=fail
fi
line_pattern='length ([0-9]+), .* ([0-9]+) mismatches, .*measured length ([0-9a-z]+), flop order errors ([0-9]+)'
for chain in 0 1 2 3 4 5 6 7; do
  line=$(grep -E "^chain $chain " "$out/scan_shift.log")
  if [[ ! $line =~ $line_pattern ]]; then
    echo "SELFTEST FAIL no result line for chain $chain"
    exit 1
  fi
  clean=no
  if [ "${BASH_REMATCH[2]}" = 0 ] && [ "${BASH_REMATCH[3]}" = "${BASH_REMATCH[1]}" ] && [ "${BASH_REMATCH[4]}" = 0 ]; then
    clean=yes
  fi
  if [ $chain = $broken_chain ]; then
    if [ $clean = yes ] || [ "${BASH_REMATCH[3]}" != $((length - 1)) ]; then
      selftest=fail
    fi
  elif [ $clean = no ]; then
    selftest=fail
  fi
done
if [ $selftest = pass ]; then
  echo "SELFTEST PASS chain $broken_chain fails and measures $((length - 1)) of $length flops, the other chains pass"
  exit 0
fi
echo "SELFTEST FAIL the broken link on chain $broken_chain was not found as expected"
exit 1
