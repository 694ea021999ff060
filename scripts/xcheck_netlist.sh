#!/bin/sh
# Four-state reset check of the top's final netlist, with the partitions' netlists, the macro model and
# the kit's cell models. Usage: scripts/xcheck_netlist.sh [TOP_NETLIST [PARTITIONS [TB_DIR]]]
# PARTITIONS is a folder with <level>/final/<level>.v or <level>.v, or the netlists as one argument.
# The macro model is the one beside TB_DIR, in ../rtl/models. The four-state simulator is the command in
# FOUR_STATE_SIM_NETLIST (default tools/four_state_sim_netlist), the work folder XCHECK_NETLIST_WORK.
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
absolute() { echo "$(cd "$(dirname "$1")" && pwd)/$(basename "$1")"; }
top=$(absolute "${1:-$root/build/segment_lsu_eco/final/segment_lsu.v}")
partitions=${2:-$root/build}
tb=$(cd "${3:-$root/build/eco/src/tb}" && pwd)
cells=${PLATFORM_DIR:-/opt/orfs/flow/platforms/asap7}/verilog/stdcell
sim=${FOUR_STATE_SIM_NETLIST:-$root/tools/four_state_sim_netlist}
work=${XCHECK_NETLIST_WORK:-$root/build/tb/xcheck_netlist}
mkdir -p "$work"
work=$(cd "$work" && pwd)

# partition netlists
if [ -d "$partitions" ]; then
  folder=$partitions
  partitions=""
  for level in lane_slice memory_port; do
    if [ -f "$folder/$level/final/$level.v" ]; then
      partitions="$partitions $folder/$level/final/$level.v"
    else
      partitions="$partitions $folder/$level.v"
    fi
  done
fi
netlists=""
for file in $partitions "$top"; do
  if [ ! -f "$file" ]; then
    echo "xcheck_netlist: FAIL (no netlist $file)"
    exit 1
  fi
  netlists="$netlists $(absolute "$file")"
done
macro=$(absolute "$tb/../rtl/models/fakeregfile_64x64.sv")

# LVT and SLVT flavours
# The kit has Verilog models of its RVT cells only. The other flavours have the same functions, so each
# of their cells becomes a shell around its RVT twin, which is read from the kit as it stands.
awk '
  /^module [A-Za-z0-9_]+_ASAP7_75t_R[ (;]/ {
    name = $2; sub(/[(;].*/, "", name); sub(/_R$/, "", name)
    ports = ""
    if ($0 ~ /\(/) { ports = $0; sub(/^[^(]*\(/, "", ports); sub(/\).*/, "", ports); gsub(/ *, */, ", ", ports) }
    declarations = ""; header = 1; next
  }
  header && /^[ \t]*(input|output)[ \t]/ { line = $0; sub(/^[ \t]+/, "", line); declarations = declarations "  " line "\n"; next }
  header {
    header = 0
    connections = ""
    count = split(ports, port, ", ")
    for (i = 1; i <= count; i++) connections = connections (i > 1 ? ", " : "") "." port[i] "(" port[i] ")"
    for (f = 1; f <= 2; f++) {
      flavour = f == 1 ? "L" : "SL"
      if (ports == "") { printf "module %s_%s;\nendmodule\n\n", name, flavour; continue }
      printf "module %s_%s (%s);\n%s  %s_R model (%s);\nendmodule\n\n", name, flavour, ports, declarations, name, connections
    }
  }
' "$cells"/asap7sc7p5t_*.v "$cells"/empty.v > "$work/flavours.v"

# sources: cell models, macro model, netlists, then the testbench
{
  echo "$cells"/asap7sc7p5t_*.v "$cells/empty.v" | tr ' ' '\n'
  echo "$work/flavours.v"
  echo "$macro"
  echo $netlists | tr ' ' '\n'
  for file in lsu_model.sv rf_lane_model.sv l2_slice_model.sv uop_port_model.sv axi_lite_master.sv segment_lsu_tb.sv; do
    echo "$tb/$file"
  done
} > "$work/files.f"

cd "$root"
$sim -f "$work/files.f" --top segment_lsu_tb +test=reset_only +period_ns=1.06667 > "$work/xcheck_netlist.log" 2>&1
status=$?
grep -E "BENCH|unknown|not 0" "$work/xcheck_netlist.log"
if [ $status -ne 0 ] || [ "$(grep '^BENCH' "$work/xcheck_netlist.log" | tail -n 1)" != "BENCH PASS" ]; then
  echo "xcheck_netlist: FAIL (log in $work/xcheck_netlist.log)"
  exit 1
fi
echo "xcheck_netlist: PASS"
