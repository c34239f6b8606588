#!/usr/bin/env bash
# =====================================================================
# fourstate.sh   four-state simulation of the top from reset
# =====================================================================

set -uo pipefail

work=$1
shift
rtl=${RTL_DIR:-rtl}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
bench=stompbox_fec_fourstate_tb

# ---------------------------------------------------------------------
# Sources
# ---------------------------------------------------------------------
mkdir -p "$work"
files=$work/files.f
{
  echo "+define+FUNCTIONAL"
  echo "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  echo "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_1024x64_c2_bm_bist.v"
  echo "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v"
  echo "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
  echo "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
  ls "$rtl"/common/*.sv "$rtl"/lane/*.sv
  ls "$rtl"/top/*.sv | grep -v '/process_monitor\.sv$'
  echo "tb/models/process_monitor_model.sv"
  echo "tb/fourstate/$bench.sv"
} > "$files"
for file in $(grep -v '^+' "$files"); do
  [ -f "$file" ] || { echo "FAIL  missing source $file"; exit 1; }
done

# ---------------------------------------------------------------------
# Run
# ---------------------------------------------------------------------
log=$work/run.log
period=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' \
  designs/stompbox_fec.json)
if [ -z "$period" ]; then
  echo "FAIL  no clk_core period in designs/stompbox_fec.json"
  exit 1
fi
timeout 600 "$@" -f "$files" --top "$bench" +period_ns=$period > "$log" 2>&1
status=$?

# ---------------------------------------------------------------------
# Verdict
# ---------------------------------------------------------------------
# Only a run that ends on its own pass line, with a zero exit, passes.
grep '^ERROR at' "$log" | head -20
figure=$(grep -m1 '^FIGURE fourstate_unknown_edges ' "$log")
if [ -z "$figure" ]; then
  tail -20 "$log"
  echo "FAIL  the simulation printed no figure (exit $status, $log)"
  exit 1
fi
echo "$figure"
assertions=$(grep -c '^ERROR: rtl/' "$log")
if [ "$status" -ne 0 ] || [ "$(grep -v '^$' "$log" | grep -c '^BENCH PASS$')" -ne 1 ] || grep -q '^BENCH FAIL' "$log"; then
  echo "FAIL  unknown control outputs after reset, $assertions RTL assertion messages (exit $status, $log)"
  exit 1
fi
echo "pass  no control output unknown after reset"
