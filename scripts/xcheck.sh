#!/bin/sh
# Four-state reset check: runs the testbench's reset-only test and fails if a control output of
# segment_lsu is unknown once its resets have acted. Usage: scripts/xcheck.sh [RTL_DIR [TB_DIR]]
# The four-state simulator is the command in FOUR_STATE_SIM (default tools/four_state_sim).
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
rtl=$(cd "${1:-$root/rtl}" && pwd)
tb=$(cd "${2:-$root/tb}" && pwd)
sim=${FOUR_STATE_SIM:-$root/tools/four_state_sim}
work=$root/build/tb/xcheck
mkdir -p "$work"

# sources: package first, the macro model, then the testbench
{
  echo "$rtl/lsu_pkg.sv"
  for file in "$rtl"/*.sv; do
    [ "$(basename "$file")" = lsu_pkg.sv ] || echo "$file"
  done
  echo "$rtl/models/fakeregfile_64x64.sv"
  for file in models/ICGx1_ASAP7_75t_R.sv lsu_model.sv rf_lane_model.sv l2_slice_model.sv \
              uop_port_model.sv axi_lite_master.sv segment_lsu_tb.sv; do
    echo "$tb/$file"
  done
} > "$work/files.f"

cd "$root"
$sim -f "$work/files.f" --top segment_lsu_tb +test=reset_only +period_ns=1.06667 > "$work/xcheck.log" 2>&1
status=$?
grep -E "BENCH|unknown|not 0" "$work/xcheck.log"
if [ $status -ne 0 ] || [ "$(grep '^BENCH' "$work/xcheck.log" | tail -n 1)" != "BENCH PASS" ]; then
  echo "xcheck: FAIL (log in $work/xcheck.log)"
  exit 1
fi
echo "xcheck: PASS"
