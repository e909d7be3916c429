#!/usr/bin/env bash
# Tables of the integration notes from a finished build and its hand-off views
set -euo pipefail

if [[ $# -ne 4 ]]; then
  echo "usage: $0 BUILD_DIR OUT_DIR WORK_DIR BUILD_LABEL   (router command in ROUTER_CMD)" >&2
  exit 2
fi
build=$(realpath -m "$1")
out=$(realpath -m "$2")
work=$(realpath -m "$3")
label=$4
root=$(cd "$(dirname "$0")/.." && pwd)
if [[ -z ${ROUTER_CMD:-} ]]; then
  echo "integration_tables: ROUTER_CMD is not set" >&2
  exit 2
fi
lib_dir=${PDK_ROOT:?PDK_ROOT is not set}/sky130A/libs.ref/sky130_fd_sc_hd/lib
tech_lef=${TECH_LEF:-${FLOW_HOME:-/opt/orfs/flow}/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef}
corners=${CORNERS:-ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95}

# The tables are of one grade. Its limits file (LIMITS, by default the standard grade's) gives the
# SRAM power estimates and the shift clock, and its functional core period is the constraints'
# CORE_PERIOD in the timing sessions, which give the SRAM paths' slacks.
limits=$(realpath -m "${LIMITS:-$root/signoff/rmd.limits.toml}")
if [[ ! -f $limits ]]; then
  echo "integration_tables: $limits is missing" >&2
  exit 1
fi
CORE_PERIOD=$(python3 -c '
import sys, tomllib
clocks = tomllib.load(open(sys.argv[1], "rb")).get("timing", {}).get("clock", [])
print(*[clock["period_ns"] for clock in clocks if "core_clk" in clock["name"] and "func" in clock["modes"]])
' "$limits")
if [[ ! $CORE_PERIOD =~ ^[0-9]+(\.[0-9]+)?$ ]]; then
  echo "integration_tables: $limits gives core_clk no one functional period ('$CORE_PERIOD')" >&2
  exit 1
fi
export CORE_PERIOD

# Inputs
# The SRAM views are the run-time copies in the build's views folder, and the block's own hand-off
# views are in the part's folder below it (HANDOFF_DIR, views/rmd unless set).
layout=$build/layout
views=$build/views
handoff=$(realpath -m "${HANDOFF_DIR:-$views/rmd}")
inputs=("$layout/6_final.def" "$layout/6_final.odb" "$layout/reports/scan_chains.txt" "$handoff/rmd.lef"
  "$tech_lef")
for corner in $corners; do
  inputs+=("$handoff/rmd_$corner.spef" "$lib_dir/sky130_fd_sc_hd__$corner.lib")
done
shopt -s nullglob
sram_lefs=("$views"/sky130_sram_*.lef)
sram_libs=("$views"/sky130_sram_*.lib)
shopt -u nullglob
if [[ ${#sram_lefs[@]} -eq 0 || ${#sram_libs[@]} -eq 0 ]]; then
  echo "integration_tables: no SRAM views in $views" >&2
  exit 1
fi
for file in "${inputs[@]}"; do
  if [[ ! -f $file ]]; then
    echo "integration_tables: $file is missing" >&2
    exit 1
  fi
done
# The tables go to OUT_DIR only once every one of them is made
tables=$work/tables
rm -rf "$tables"
mkdir -p "$out" "$tables"

# Geometry
cd "$root/scripts"
python3 pin_table.py "$handoff/rmd.lef" "$layout/6_final.def" "$tech_lef" "$tables/pins.rst" "$tables/keepout.rst" "$label"
python3 supply_table.py "$layout/6_final.def" "$tables/supply.rst" "$label"
python3 track_table.py "$layout/6_final.def" "$tech_lef" "$handoff/rmd.lef" "$tables/tracks.rst" "$label" "${sram_lefs[@]}"

# Clocks and SRAM paths, one corner per router session
reports=()
for corner in $corners; do
  report=$work/timing_$corner.txt
  rm -f "$report"
  # shellcheck disable=SC2086
  if ! ROUTED_DESIGN=$layout/6_final.odb CORNER_LIB=$lib_dir/sky130_fd_sc_hd__$corner.lib \
    SRAM_LIB_FILES="${sram_libs[*]}" SPEF_FILE=$handoff/rmd_$corner.spef CORNER_REPORT=$report \
    $ROUTER_CMD timing_corner.tcl > "$work/timing_$corner.log" 2>&1; then
    tail -n 5 "$work/timing_$corner.log" >&2
    echo "integration_tables: timing at $corner failed, see $work/timing_$corner.log" >&2
    exit 1
  fi
  reports+=("$corner=$report")
done
python3 corner_tables.py "$limits" "$tables/clocks.rst" "$tables/sram_paths.rst" "$label" "${reports[@]}"

# Scan
python3 scan_table.py "$layout/reports/scan_chains.txt" "$handoff/rmd.lef" "$limits" \
  "$tables/scan.rst" "$label"

cp "$tables"/*.rst "$out"/
echo "integration_tables: $(ls "$tables" | wc -l) tables in $out, of the grade of $limits (core period $CORE_PERIOD ns)"
