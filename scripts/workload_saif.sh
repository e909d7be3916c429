#!/usr/bin/env bash
# Workload activity of a netlist as SAIF: the bench's workload run on that netlist
# The core clock runs at WORKLOAD_PERIOD (ns), the period of the grade whose power is wanted; the
# power check must read the SDC at the same period (CORE_PERIOD), since the activity is counted per
# second.
set -euo pipefail

if [[ $# -ne 3 ]]; then
  echo "usage: $0 DESIGN_JSON NETLIST WORK_DIR   (simulator in VERILATE, core period in WORKLOAD_PERIOD)" >&2
  exit 2
fi
root=$(cd "$(dirname "$0")/.." && pwd)
design=$1
netlist=$2
work=$3
if [[ -z ${VERILATE:-} ]]; then
  echo "workload_saif: VERILATE is not set" >&2
  exit 1
fi
period=${WORKLOAD_PERIOD:-}
if [[ ! $period =~ ^[0-9]+(\.[0-9]+)?$ ]]; then
  echo "workload_saif: set WORKLOAD_PERIOD to the core period in ns, not '$period'" >&2
  exit 1
fi
mkdir -p "$work"
work=$(readlink -f "$work")
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog

# The bench and the package take the design file's defines
define_lines=$(python3 "$root/scripts/design_defines.py" "$design")
read -ra defines <<< "$define_lines"

# The bench may write no file, so a wrapper above it opens the dump
cat > "$work/power_top.sv" <<TOP
module power_top;
  rmd_tb bench ();
  initial begin
    \$dumpfile("$work/workload.saif");
    \$dumpvars(0, bench.dut);
  end
endmodule
TOP

# Synthesis names most cells and nets _NNNNN_, and the dump leaves out every name that begins
# with an underscore unless told otherwise, which hid more than half the pins from the power check.
$VERILATE --binary --timing --trace-saif --trace-underscore --timescale 1ns/1ps -j "${NUM_CORES:-8}" \
  -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD \
  -DFUNCTIONAL -DUNIT_DELAY= "${defines[@]}" --top-module power_top --Mdir "$work/obj" -o bench \
  "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" tb/sram_models/*.v \
  rtl/rmd_pkg.sv "$netlist" tb/rmd_tb.sv "$work/power_top.sv" > "$work/build.log" 2>&1 \
  || { tail -20 "$work/build.log"; echo "workload_saif: build failed" >&2; exit 1; }

"$work/obj/bench" +test=workload "+period_ns=$period" > "$work/run.log" 2>&1 || true
tail -3 "$work/run.log"
if ! grep -q '^BENCH PASS' "$work/run.log" || [[ ! -s $work/workload.saif ]]; then
  echo "workload_saif: the workload run did not pass on $netlist" >&2
  exit 1
fi
echo "workload_saif: $work/workload.saif, core period $period ns"
