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
out=build/scan/$mode
mkdir -p "$out"

# TOOLS AND INPUTS
source tests/require_tools.sh
require_tools openroad iverilog vvp python3 timeout

platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7
cells=$platform/verilog/stdcell
kit_ram=$platform/verilog/fakeram_256x64.v
kit_sequential=$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v
models=(
  "$cells/asap7sc7p5t_AO_RVT_TT_201020.v"
  "$cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v"
  "$cells/asap7sc7p5t_OA_RVT_TT_201020.v"
  "$cells/asap7sc7p5t_SIMPLE_RVT_TT_201020.v"
  "$cells/empty.v"
)
for file in "$database" "$chain_file" "$kit_ram" "$kit_sequential" "${models[@]}"; do
  if [ ! -f "$file" ]; then
    echo "CHECK FAIL missing $file"
    exit 1
  fi
done
echo "database $database"
echo "chain file $chain_file"

# KIT MODEL COPIES
# Icarus rejects the edge-sensitive path in the SRAM model's specify block, so
# that line is removed. The SRAM is never read while shifting.
ram=$out/fakeram_256x64.v
path_line='(posedge clk \*> rd_out)'
if [ "$(grep -c "$path_line" "$kit_ram")" != 1 ]; then
  echo "CHECK FAIL $kit_ram has changed, the SRAM model edit does not apply"
  exit 1
fi
sed -e "/$path_line/d" "$kit_ram" > "$ram"

# The kit's flops switch QN in zero time, so a flop whose clock passes two more
# buffers than its neighbour's captures the neighbour's new value. QN gets
# 100 ps on a copy to keep every capture ahead of the change.
sequential=$out/asap7sc7p5t_SEQ_RVT_TT_220101.v
output_line='buf (QN, int_fwire_IQN);'
output_count=$(grep -c -F "$output_line" "$kit_sequential")
sed -e "s/$output_line/buf #(0.1) (QN, int_fwire_IQN);/" "$kit_sequential" > "$sequential"
if [ "$output_count" = 0 ] || grep -q -F "$output_line" "$sequential" ||
    [ "$(grep -c -F 'buf #(0.1) (QN, int_fwire_IQN);' "$sequential")" != "$output_count" ]; then
  echo "CHECK FAIL the flop model edit did not apply to $sequential"
  exit 1
fi

# NETLIST
# The kit has RVT models only. The L and SL cells share their function, so the
# netlist copy names the RVT twin of every cell.
netlist=$out/idd_slice.v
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
sed -E 's/_ASAP7_75t_(L|SL) /_ASAP7_75t_R /' "$out/database.v" > "$netlist"

if ! python3 tests/scan/chain_include.py "$chain_file" "$netlist" "$out/scan_chain_flops.svh"; then
  exit 1
fi

# BUILD AND RUN
# Icarus reports the kit's ifnone paths as "sorry" without failing, so only
# the exit status decides.
if ! timeout 600 iverilog -g2012 -s scan_shift_tb -I "$out" -o "$out/scan_shift.vvp" \
    tests/scan/scan_shift_tb.sv "$netlist" "$ram" "$sequential" "${models[@]}" > "$out/build.log" 2>&1; then
  grep -v 'ifnone with an edge-sensitive path' "$out/build.log" | head -n 20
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
