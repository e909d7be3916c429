#!/usr/bin/env bash
# Scan shift simulation of a stitched netlist
set -euo pipefail

if [[ $# -lt 3 || $# -gt 4 ]]; then
  echo "usage: $0 DESIGN_JSON NETLIST CHAIN_REPORT [WORK_DIR]   (simulator command in SIM)" >&2
  exit 2
fi
root=$(cd "$(dirname "$0")/.." && pwd)
cells=${PDK_ROOT:?PDK_ROOT is not set}/sky130A/libs.ref/sky130_fd_sc_hd/verilog
if [[ -z ${SIM:-} ]]; then
  echo "scan_shift: SIM is not set" >&2
  exit 2
fi
for file in "$1" "$2" "$3" "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v"; do
  if [[ ! -f $file ]]; then
    echo "scan_shift: $file is missing" >&2
    exit 2
  fi
done
design=$(realpath "$1")
netlist=$(realpath "$2")
report=$(realpath "$3")
work=${4:-$root/build/scan_shift}

# The bench takes its chain count from the package, under the design file's defines, and fails
# on a chain without a length and on a length for a chain that the ports lack
define_lines=$(python3 "$root/scripts/design_defines.py" "$design")
read -ra defines <<< "$define_lines"

# Chain lengths
mapfile -t lengths < <(awk '!/^#/ && NF >= 3 { print "+length" $1 "=" $3 }' "$report")
if [[ ${#lengths[@]} -eq 0 ]]; then
  echo "scan_shift: $report lists no chain" >&2
  exit 1
fi

# File list
mkdir -p "$work"
cd "$work"
{
  echo "$cells/primitives.v"
  echo "$cells/sky130_fd_sc_hd.v"
  ls "$root"/tb/sram_models/*.v
  echo "$root/rtl/rmd_pkg.sv"
  echo "$netlist"
  echo "$root/tests/scan/scan_shift_tb.sv"
} > files.f

# SIM compiles and runs in one call and exits non-zero on a failure. The cell
# models run in their functional form with a unit delay, so that Q changes
# just after the clock edge.
set +e
# shellcheck disable=SC2086
$SIM -f files.f --top scan_shift_tb -DFUNCTIONAL '-DUNIT_DELAY=#1' "${defines[@]}" "${lengths[@]}" > scan_shift.log 2>&1
status=$?
set -e
grep "^scan_shift:" scan_shift.log || true
if [[ $status -ne 0 ]] || ! grep -q "^scan_shift: ${#lengths[@]} passed, 0 failed" scan_shift.log; then
  echo "scan_shift: FAILED, see $work/scan_shift.log" >&2
  exit 1
fi
