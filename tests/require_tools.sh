# Sourced by the Icarus checks: require_tools TOOL... stops the check when a
# tool is missing or Icarus is older than 13.
require_tools() {
  local tool
  for tool in "$@"; do
    if ! command -v "$tool" > /dev/null; then
      echo "CHECK FAIL $tool is not installed"
      exit 1
    fi
  done

  # Icarus 12 cannot build the BMU, whose coefficient offsets mix continuous
  # and clocked assignments to words of one array.
  local version
  version=$(iverilog -V 2>&1 | head -n 1)
  case "$version" in
    "Icarus Verilog version 1"[3-9]*) ;;
    *)
      echo "CHECK FAIL Icarus Verilog 13 or later is needed, $(command -v iverilog) is \"$version\""
      exit 1
      ;;
  esac
}
