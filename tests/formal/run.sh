#!/usr/bin/env bash
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root/tests/formal"

task=prove
case "${1:-}" in
  "") ;;
  --selftest) task=selftest ;;
  *)
    echo "usage: $0 [--selftest]"
    exit 2
    ;;
esac

out=${FORMAL_OUT:-$root/build/formal}
mkdir -p "$out"

fail() {
  echo "$1"
  echo "FORMAL FAIL ($task)"
  exit 1
}

# TOOLS
for tool in sby yosys yosys-smtbmc yices-smt2 python3; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done
yosys -p "help read_slang" > /dev/null 2>&1 || fail "yosys has no read_slang"

# DESIGN FILES
# The proof reads the design's files as design.json lists them.
listed=$(python3 -c 'import json; print(" ".join(sorted(json.load(open("../../design.json"))["files"])))')
proved=$(sed -n '/^\[files\]/,$p' packer_start.sby | grep '^\.\./\.\./rtl/' | sed 's|^\.\./\.\./||' | sort | tr '\n' ' ' | sed 's/ $//')
[ "$listed" = "$proved" ] || fail "packer_start.sby reads other files than design.json lists"

# PROOF
timeout 1800 sby -f -d "$out/$task" packer_start.sby "$task" > "$out/$task.log" 2>&1
verdict=$(sed -n 's/.*DONE (\([A-Z]*\).*/\1/p' "$out/$task.log" | tail -n 1)
grep -E 'summary|DONE' "$out/$task.log" | sed 's/^SBY [0-9:]* \[[^]]*\] //'

if [ "$task" = prove ]; then
  [ "$verdict" = PASS ] || fail "the proof ended with '${verdict:-no verdict}', see $out/$task.log"
  echo "FORMAL PASS (prove)"
else
  # The faulty packer must leave the proof open or failed, and the tools must have run.
  case "$verdict" in
    UNKNOWN|FAIL) echo "FORMAL PASS (selftest: the faulty packer ended with $verdict)" ;;
    *) fail "the faulty packer ended with '${verdict:-no verdict}', see $out/$task.log" ;;
  esac
fi
