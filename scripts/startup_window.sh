#!/usr/bin/env bash
# =====================================================================
# startup_window.sh   bounded proof of a lane's idle start-up window
# =====================================================================

set -uo pipefail

work=${1:-build/scripts/startup_window}
rtl=${RTL_DIR:-rtl}
lane=${LANE:-2}
window=${WINDOW:-30}
depth=$((window + 4))

# ---------------------------------------------------------------------
# Band logic with the property
# ---------------------------------------------------------------------

# The register bridge, the registers with the map banks, the monitor and
# the lanes are cut out, so their outputs are free in every cycle. That
# covers any configuration, map content, credit return and test input.
rm -rf "$work"
mkdir -p "$work"
sources="common/reset_synchronizer common/clocked_reset_synchronizer top/input_skid_buffer top/marker_correlator top/burst_aligner
         top/realign_shifter top/lane_dispatcher top/process_monitor"
for name in $sources top/stompbox_fec top/control_registers top/register_bridge \
            top/monitor_control lane/fec_lane; do
  [ -f "$rtl/$name.sv" ] || { echo "FAIL  no $rtl/$name.sv"; exit 1; }
done
for name in $sources; do
  cp "$rtl/$name.sv" "$work/"
done

python3 - "$rtl" "$work" "$lane" "$window" <<'EOF'
import sys

rtl, work, lane, window = sys.argv[1:5]

stubs = []
for path, module in (("top/control_registers", "control_registers"),
                     ("top/register_bridge", "register_bridge"),
                     ("top/monitor_control", "monitor_control"),
                     ("lane/fec_lane", "fec_lane")):
    text = open("%s/%s.sv" % (rtl, path)).read()
    start = text.index("module %s" % module)
    end = text.index(");", start) + 2
    stubs.append("(* blackbox *)\n" + text[start:end] + "\nendmodule\n")
open(work + "/stubs.sv", "w").write("\n".join(stubs))

# functions of the kit cells that the reset synchronizers place
open(work + "/kit_cells.sv", "w").write("""
module sg13g2_mux2_1 (output X, input A0, input A1, input S);
  assign X = S ? A1 : A0;
endmodule

module sg13g2_nand2b_1 (output Y, input A_N, input B);
  assign Y = ~(~A_N & B);
endmodule
""")

text = open(rtl + "/top/stompbox_fec.sv").read()
end = text.rstrip().rfind("endmodule")
property_text = """
  logic       proof_started = 1'b0;
  logic [5:0] proof_cycles;

  always_ff @(posedge clk_core) begin
    proof_started <= 1'b1;
  end

  always_comb begin
    if (!proof_started) assume (!rst_core_n);
  end

  always_ff @(posedge clk_core) begin
    if (!rst_core_n || !core_reset_n) begin
      proof_cycles <= 6'd0;
    end else if (proof_cycles != 6'd63) begin
      proof_cycles <= proof_cycles + 6'd1;
    end
  end

  always_comb begin
    if (proof_started && rst_core_n && core_reset_n && proof_cycles < 6'd%s)
      assert (!lane_request[%s] && !lane_valid[%s]);
  end

""" % (window, lane, lane)
open(work + "/stompbox_fec.sv", "w").write(text[:end] + property_text + text[end:])
EOF
[ $? -eq 0 ] || { echo "FAIL  property not added"; exit 1; }

# ---------------------------------------------------------------------
# Bounded model check
# ---------------------------------------------------------------------

# Only the added property is checked. The design's own assertions assume
# the cut-out units and would fail on their free outputs.
files="stubs.sv kit_cells.sv process_monitor.sv reset_synchronizer.sv clocked_reset_synchronizer.sv input_skid_buffer.sv marker_correlator.sv
       burst_aligner.sv realign_shifter.sv lane_dispatcher.sv stompbox_fec.sv"
property_line=$(grep -n "assert (!lane_request" "$work/stompbox_fec.sv" | cut -d: -f1)
{
  echo "[options]"
  echo "mode bmc"
  echo "depth $depth"
  echo
  echo "[engines]"
  echo "abc bmc3"
  echo
  echo "[script]"
  echo "read_slang $(echo $files) --top stompbox_fec"
  echo "hierarchy -top stompbox_fec"
  echo "flatten"
  echo "delete t:control_registers t:register_bridge t:monitor_control t:fec_lane t:process_monitor"
  echo "chformal -assert -remove t:\$check a:src=stompbox_fec.sv:$property_line.* %d"
  echo "setundef -undriven -anyseq"
  echo
  echo "[files]"
  for file in $files; do echo "$work/$file"; done
} > "$work/window.sby"

start=$(date +%s)
timeout 3000 sby -f "$work/window.sby" > "$work/sby.log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))

if [ $status -eq 0 ] && grep -q "DONE (PASS" "$work/sby.log"; then
  echo "pass  lane $lane takes no word for $window cycles after a core reset, depth $depth, $seconds s"
  exit 0
fi
grep -E "asserted in frame|summary" "$work/sby.log" | tail -4
echo "FAIL  lane $lane window not proved (sby exit $status, $seconds s, $work/sby.log)"
exit 1
