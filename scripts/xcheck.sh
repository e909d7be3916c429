#!/usr/bin/env bash
# Four-state simulation of the RTL, checking that control outputs stay known after reset, a ring load and one CTU
set -euo pipefail

if [[ $# -lt 1 || $# -gt 2 ]]; then
  echo "usage: $0 DESIGN_JSON [WORK_DIR]" >&2
  exit 2
fi
root=$(cd "$(dirname "$0")/.." && pwd)
design=$(realpath "$1")
work=${2:-$root/build/xcheck}
case_dir=${XCHECK_CASE:-$root/tests/cases/narrow}
if [[ ! -f $design ]]; then
  echo "xcheck: $design is missing" >&2
  exit 1
fi

if [[ -z ${SIM:-} ]]; then
  echo "xcheck: SIM is not set" >&2
  exit 2
fi
cells=${PDK_ROOT:?PDK_ROOT is not set}/sky130A/libs.ref/sky130_fd_sc_hd/verilog

# Sources: the RTL in design order, macro models, the kit's cell models for the clock gate
mapfile -t rtl < <(python3 -c '
import json, sys
design = json.load(open(sys.argv[1]))
for path in design["inc"]:
    print("+incdir+" + sys.argv[2] + "/" + path)
for path in design["files"]:
    print(sys.argv[2] + "/" + path)
' "$design" "$root")
define_lines=$(python3 "$root/scripts/design_defines.py" "$design")
read -ra defines <<< "$define_lines"
sources=("$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" "$root"/tb/sram_models/*.v "${rtl[@]}"
         "$root/tests/xcheck/xcheck_tb.sv" "$case_dir/beats.hex" "$case_dir/config.hex")
for file in "${sources[@]}"; do
  if [[ $file != +* && ! -f $file ]]; then
    echo "xcheck: $file is missing" >&2
    exit 1
  fi
done

mkdir -p "$work"
cd "$work"
printf '%s\n' "${sources[@]}" | grep -v '\.hex$' > files.f

set +e
# shellcheck disable=SC2086
$SIM -f files.f --top xcheck_tb --timescale 1ns/1ps -DFUNCTIONAL '-DUNIT_DELAY=#1' "${defines[@]}" \
  "+beats=$case_dir/beats.hex" "+config=$case_dir/config.hex" > xcheck.log 2>&1
status=$?
set -e
grep "^xcheck:" xcheck.log || true
if [[ $status -ne 0 ]] || ! grep -q "^XCHECK PASS" xcheck.log; then
  echo "xcheck: FAILED (exit $status), see $work/xcheck.log" >&2
  exit 1
fi
echo "xcheck: passed"
