#!/usr/bin/env bash
# Idle checks inside the RTL: every run of the testbench under tests/idle/idle_top.sv
set -euo pipefail

if [[ $# -lt 1 || $# -gt 2 ]]; then
  echo "usage: $0 DESIGN_JSON [WORK_DIR]" >&2
  exit 2
fi
root=$(cd "$(dirname "$0")/.." && pwd)
design=$(realpath "$1")
work=${2:-$root/build/idle}
rtl_root=${IDLE_RTL_ROOT:-$root}
if [[ ! -f $design ]]; then
  echo "idle_check: $design is missing" >&2
  exit 1
fi

if [[ -z ${SIM:-} ]]; then
  echo "idle_check: SIM is not set" >&2
  exit 2
fi
cells=${PDK_ROOT:?PDK_ROOT is not set}/sky130A/libs.ref/sky130_fd_sc_hd/verilog

# Sources: kit models for the clock gates, macro models, the RTL in design order, bench and probes.
# IDLE_RTL_ROOT takes the RTL from another tree, such as a copy with a fault put in by hand.
mapfile -t rtl < <(python3 -c '
import json, sys
for path in json.load(open(sys.argv[1]))["files"]:
    print(sys.argv[2] + "/" + path)
' "$design" "$rtl_root")
mapfile -t runs < <(python3 -c '
import json, sys
for plusargs in json.load(open(sys.argv[1]))["bench"]["plusargs"]:
    print(plusargs)
' "$design")
period=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' "$design")

# Defines of the RTL and the bench
define_lines=$(python3 "$root/scripts/design_defines.py" "$design")
read -ra defines <<< "$define_lines"

sources=("$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" "$root"/tb/sram_models/*.v "${rtl[@]}"
         "$root/tb/rmd_tb.sv" "$root/tests/idle/idle_top.sv")
for file in "${sources[@]}"; do
  if [[ ! -f $file ]]; then
    echo "idle_check: $file is missing" >&2
    exit 1
  fi
done
if [[ ${#runs[@]} -eq 0 ]]; then
  echo "idle_check: $design lists no runs" >&2
  exit 1
fi

mkdir -p "$work"
cd "$root"
printf '%s\n' "${sources[@]}" > "$work/files.f"

# The bench reads its cases from the project root
failed=0
for plusargs in "${runs[@]}"; do
  name=$(echo "$plusargs" | tr -d '+' | tr ' ' ',')
  log=$work/$name.log
  set +e
  # shellcheck disable=SC2086
  $SIM -f "$work/files.f" --top idle_top --timescale 1ns/1ps -DFUNCTIONAL -DUNIT_DELAY= "${defines[@]}" \
    $plusargs "+period_ns=$period" > "$log" 2>&1
  status=$?
  set -e
  summary=$(grep -m1 "^idle: " "$log" || true)
  if [[ $status -ne 0 ]] || grep -q "IDLE FAIL\|BENCH FAIL" "$log" || ! grep -q "^BENCH PASS" "$log" \
     || [[ -z $summary ]]; then
    echo "idle_check: $name FAILED (exit $status), see $log"
    grep -m2 "IDLE FAIL\|BENCH FAIL" "$log" || true
    failed=1
  else
    echo "$summary"
  fi
done

if [[ $failed -ne 0 ]]; then
  echo "IDLE FAIL"
  exit 1
fi
echo "IDLE PASS"
