#!/usr/bin/env bash
# =====================================================================
# stage3_masking.sh   proof that stage 3 flags imply stage3_valid
# =====================================================================

set -uo pipefail

work=${1:-build/scripts/stage3_masking}
rtl=${RTL_DIR:-rtl}
depth=${DEPTH:-8}

# ---------------------------------------------------------------------
# Module with the property
# ---------------------------------------------------------------------

# Every use of step3 is ANDed with one of these four flags, so while the
# property holds, step3 may drop its stage3_valid term without a change.
# The proof starts in reset and leaves every input free, resets included.
rm -rf "$work"
mkdir -p "$work"
source=$rtl/top/marker_correlator.sv
[ -f "$source" ] || { echo "FAIL  no $source"; exit 1; }

python3 - "$source" "$work/marker_correlator.sv" <<'EOF'
import sys

text = open(sys.argv[1]).read()
end = text.rstrip().rfind("endmodule")
if end < 0 or "assign step3 = advance & stage3_valid;" not in text:
    sys.exit("marker_correlator.sv has no step3 of the expected form")

property_text = """
  logic proof_started = 1'b0;

  always_ff @(posedge clk) begin
    proof_started <= 1'b1;
  end

  always_comb begin
    if (!proof_started) assume (!rst_n);
  end

  always_comb begin
    assert (!(stage3_start_member || stage3_start_last || stage3_end_member || stage3_end_last)
            || stage3_valid);
  end

"""
open(sys.argv[2], "w").write(text[:end] + property_text + text[end:])
EOF
[ $? -eq 0 ] || { echo "FAIL  property not added"; exit 1; }

# ---------------------------------------------------------------------
# k-induction
# ---------------------------------------------------------------------

# multiclock lets a reset rise and fall between two clock edges
cat > "$work/stage3.sby" <<EOF
[options]
mode prove
depth $depth
multiclock on

[engines]
smtbmc yices

[script]
read_slang marker_correlator.sv --top marker_correlator
prep -top marker_correlator

[files]
$work/marker_correlator.sv
EOF

start=$(date +%s)
timeout 600 sby -f "$work/stage3.sby" > "$work/sby.log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))

if [ $status -eq 0 ] && grep -q "DONE (PASS" "$work/sby.log"; then
  echo "pass  stage 3 flags imply stage3_valid, k-induction depth $depth, $seconds s"
  exit 0
fi
grep -E "summary|ERROR" "$work/sby.log" | tail -6
echo "FAIL  stage 3 property not proved (sby exit $status, $seconds s, $work/sby.log)"
exit 1
