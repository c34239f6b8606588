#!/usr/bin/env bash
# =====================================================================
# scanshift.sh   scan shift simulation of a stitched netlist
# =====================================================================

set -uo pipefail

level=$1
work=$2
threads=$3
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
platform=$FLOW_HOME/platforms/ihp-sg13g2
lane_dir=${LANE_DIR:-build/fec_lane}
top_dir=${TOP_BUILD:-build/stompbox_fec}
# A change in metal keeps the chains of the layout it starts from, whose
# stitching report then gives the lengths.
top_chains=${TOP_SCAN_REPORT:-$top_dir/reports/scan_chains.rpt}
mkdir -p "$work"

fail() {
  echo "FAIL  $*"
  exit 1
}

# ---------------------------------------------------------------------
# Netlists
# ---------------------------------------------------------------------
# The chains are stitched at global placement. The final netlist is taken
# where the level is routed, else one is written from its latest layout.
netlist_of() {
  local name=$1 dir=$2 stage
  if [ -f "$dir/final.v" ]; then
    echo "$dir/final.v"
    return
  fi
  for stage in routed cts placed global; do
    if [ -f "$dir/$stage.def" ]; then
      LEVEL=$name LAYOUT=$dir/$stage.def NETLIST=$work/$name.v \
        openroad -no_init -no_splash -threads "$threads" -exit scripts/write_netlist.tcl \
        > "$work/write_$name.log" 2>&1 || fail "cannot write a netlist from $dir/$stage.def"
      echo "$work/$name.v"
      return
    fi
  done
  fail "no stitched layout of $name in $dir"
}

# chain lengths from the flow's scan report: chain, clock (top only), flops
lengths_of() {
  local report=$1 offset=$2
  [ -f "$report" ] || fail "cannot read $report"
  awk -v offset="$offset" '$1 ~ /^[0-9]+$/ {
      flops = ($2 ~ /^[0-9]+$/) ? $2 : $3
      printf " +length%d=%d", $1 + offset, flops
      if ($2 == "clk_reg") printf " +clock%d=clk_reg", $1 + offset
    }' "$report"
}

lane_netlist=$(netlist_of fec_lane "$lane_dir") || exit 1
case "$level" in
  fec_lane)
    netlists=("$lane_netlist")
    plusargs=$(lengths_of "$lane_dir/reports/scan_chains.rpt" 0) || exit 1
    ;;
  stompbox_fec)
    top_netlist=$(netlist_of stompbox_fec "$top_dir") || exit 1
    netlists=("$top_netlist" "$lane_netlist")
    plusargs=$(lengths_of "$top_chains" 0) || { echo "$plusargs"; exit 1; }
    # the lanes' chains follow the top's own on the scan ports
    top_count=$(awk '$1 ~ /^[0-9]+$/' "$top_chains" | wc -l)
    lane_count=$(awk '$1 ~ /^[0-9]+$/' "$lane_dir/reports/scan_chains.rpt" | wc -l)
    [ "$top_count" -gt 0 ] && [ "$lane_count" -gt 0 ] || fail "no chains in the scan reports"
    for lane in 0 1 2 3; do
      plusargs+=$(lengths_of "$lane_dir/reports/scan_chains.rpt" $((top_count + lane_count * lane))) || exit 1
    done
    ;;
  *)
    fail "LEVEL must be fec_lane or stompbox_fec, not '$level'"
    ;;
esac
[ -n "$plusargs" ] || fail "no chains in the scan reports"
echo "info  $level: ${netlists[*]}"

# ---------------------------------------------------------------------
# Cell models
# ---------------------------------------------------------------------
# The cells' functions come from the platform's Liberty, the one that the
# flow and sign-off time with. Its clock gate has no function there, so the
# project's model stands in for it.
cells=$work/cells.v
yosys -q -p "read_liberty -ignore_miss_func -ignore_miss_dir $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib; \
             proc; write_verilog -noattr $cells.liberty" > "$work/cells.log" 2>&1 \
  || fail "cannot write cell models ($work/cells.log)"
awk '/^module sg13g2_slgcp_1\(/ {skip = 1} !skip {print} /^endmodule/ {skip = 0}' "$cells.liberty" > "$cells"
cat tb/scanshift/sg13g2_slgcp_1.v >> "$cells"

# ---------------------------------------------------------------------
# Build
# ---------------------------------------------------------------------
bench=${level}_scanshift_tb
files=(
  "$cells"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_1024x64_c2_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v"
  tb/models/process_monitor_model.sv
  "${netlists[@]}"
  tb/scanshift/scan_chain_checker.sv
  "tb/scanshift/$bench.sv"
)
for file in "${files[@]}"; do
  [ -f "$file" ] || fail "missing source $file"
done
timeout 1800 verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
  --top-module "$bench" -j "$threads" --Mdir "$work/obj" -o "$bench" \
  "${files[@]}" > "$work/build.log" 2>&1 \
  || { tail -20 "$work/build.log"; fail "build failed ($work/build.log)"; }

# ---------------------------------------------------------------------
# Run
# ---------------------------------------------------------------------
# Every flop starts from a random value.
log=$work/run.log
# shellcheck disable=SC2086
timeout 1800 "$work/obj/$bench" +verilator+rand+reset+2 +verilator+seed+1 $plusargs > "$log" 2>&1
status=$?
grep -E '^(pass|ERROR) ' "$log"
figure=$(grep -m1 "^FIGURE scanshift_${level}_flops " "$log")
[ -n "$figure" ] || { tail -20 "$log"; fail "the simulation printed no figure (exit $status, $log)"; }
echo "$figure"
if [ "$status" -ne 0 ] || ! grep -q '^BENCH PASS$' "$log" || grep -q '^BENCH FAIL' "$log"; then
  fail "scan shift of $level (exit $status, $log)"
fi
echo "pass  every $level chain shifts its length"
