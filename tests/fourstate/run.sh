#!/usr/bin/env bash
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

mode=short
case "${1:-}" in
  "") ;;
  --long) mode=long ;;
  --selftest) mode=selftest ;;
  *)
    echo "usage: $0 [--long | --selftest]"
    exit 2
    ;;
esac

out=build/fourstate
mkdir -p "$out"

# TOOLS AND KIT FILES
source tests/require_tools.sh
require_tools iverilog vvp timeout python3

platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7
cells=$platform/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
kit_ram=$platform/verilog/fakeram_256x64.v
for file in "$cells" "$kit_ram"; do
  if [ ! -f "$file" ]; then
    echo "CHECK FAIL missing $file"
    exit 1
  fi
done

# SRAM MODEL
# Icarus rejects the edge-sensitive path in the kit model's specify block, and
# the model ORs a write into the old word. Both lines are changed on a copy.
ram=$out/fakeram_256x64.v
path_line='(posedge clk \*> rd_out)'
write_line='mem\[addr_in\] <= (wd_in) | (mem\[addr_in\]);'
if [ "$(grep -c "$path_line" "$kit_ram")" != 1 ] || [ "$(grep -c "$write_line" "$kit_ram")" != 1 ]; then
  echo "CHECK FAIL $kit_ram has changed, the SRAM model edit does not apply"
  exit 1
fi
sed -e "/$path_line/d" -e "s/$write_line/mem[addr_in] <= wd_in;/" "$kit_ram" > "$ram"
if grep -q -e "$path_line" -e "$write_line" "$ram" || ! grep -q 'mem\[addr_in\] <= wd_in;' "$ram"; then
  echo "CHECK FAIL the SRAM model edit did not apply to $ram"
  exit 1
fi

# SOURCES
if [ -f design.json ]; then
  mapfile -t sources < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' design.json)
else
  sources=(rtl/*.sv)
fi
for file in "${sources[@]}"; do
  if [ ! -f "$file" ]; then
    echo "CHECK FAIL missing $file"
    exit 1
  fi
done

# BUILD AND RUN
# Icarus reports unsupported sensitivity details and specify paths as "sorry"
# without failing, so only the exit status decides.
build() {
  local name=$1
  shift
  if ! timeout 120 iverilog -g2012 -s idd_slice_reset_tb -o "$out/$name.vvp" \
      tests/fourstate/idd_slice_reset_tb.sv "$@" "$cells" "$ram" > "$out/$name.build.log" 2>&1; then
    grep -v -e 'constant selects in always_\* processes' -e 'ifnone with an edge-sensitive path' \
      "$out/$name.build.log" | head -n 20
    echo "compile error, see $out/$name.build.log"
    return 1
  fi
}

# Returns 0 on CHECK PASS. The verdict goes to the terminal, the log keeps the
# bench output only.
simulate() {
  local name=$1
  local limit=$2
  shift 2
  local start
  start=$(date +%s)
  timeout "$limit" vvp -n "$out/$name.vvp" "$@" > "$out/$name.log" 2>&1
  local status=$?
  echo "$name: $(($(date +%s) - start)) s of simulation, see $out/$name.log"
  if [ $status -eq 124 ]; then
    echo "CHECK FAIL time-out after $limit s"
    return 1
  fi
  if ! grep -m 1 -E '^CHECK (PASS|FAIL)' "$out/$name.log"; then
    echo "CHECK FAIL no verdict, vvp exit $status"
    return 1
  fi
  grep -q '^CHECK PASS' "$out/$name.log" && ! grep -q '^CHECK FAIL' "$out/$name.log"
}

# The short check adds two power-ons whose compute reset ends 0.2 ns after the
# second clk cycle, with presetn released after 2 and after 8 pclk cycles.
if [ $mode != selftest ]; then
  build $mode "${sources[@]}" || { echo "CHECK FAIL compile error"; exit 1; }
  if [ $mode = long ]; then
    simulate $mode 3600 +long
    exit $?
  fi
  status=0
  simulate $mode 120 || status=1
  for preset_cycles in 2 8; do
    cp "$out/$mode.vvp" "$out/early_$preset_cycles.vvp"
    simulate early_$preset_cycles 120 +early_release=$preset_cycles || status=1
  done
  exit $status
fi

# SELF-TEST
# Each mutant is a copy of the RTL with one reset taken away, which must give
# CHECK FAIL. The output FIFO loses the reset of its count (dec_valid), and the
# TAPS gate loses the register-file reset from its enable.
names=(fifo_count_reset taps_gate_reset)
files=(idd_output_fifo.sv idd_apb_regs.sv)
edits=(
  "/^      count <= 3'd0;\$/d"
  "s/\.enable    ((write_ok & hit_taps) | prst),/.enable    (write_ok \& hit_taps),/"
)

failed=0
for index in "${!names[@]}"; do
  name=${names[$index]}
  file=${files[$index]}
  copy=$out/selftest/$name
  rm -rf "$copy"
  mkdir -p "$copy"
  cp rtl/*.sv "$copy/"
  sed -i -e "${edits[$index]}" "$copy/$file"
  if cmp -s "rtl/$file" "$copy/$file"; then
    echo "SELFTEST FAIL $name: the edit did not apply to rtl/$file"
    failed=1
    continue
  fi

  mutant_sources=()
  for source in "${sources[@]}"; do
    mutant_sources+=("$copy/${source#rtl/}")
  done
  if ! build "$name" "${mutant_sources[@]}"; then
    echo "SELFTEST FAIL $name: compile error instead of CHECK FAIL"
    failed=1
    continue
  fi
  # Only an unknown output counts. A time-out or a protocol failure does not.
  simulate "$name" 120
  if grep -q '^CHECK FAIL .* is unknown' "$out/$name.log"; then
    echo "SELFTEST PASS $name"
  else
    echo "SELFTEST FAIL $name: the check did not find an unknown output"
    failed=1
  fi
done
exit $failed
