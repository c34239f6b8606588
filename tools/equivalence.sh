#!/usr/bin/env bash
# =====================================================================
# equivalence.sh   eqcheck of a layout netlist against the RTL
# =====================================================================

set -euo pipefail

top=$1
netlist=$2
folder=$3
stages=$4
libraries=$5
threads=$6
shift 6
sources=("$@")

scan_outputs=scan_out
budget_seconds=${EQUIVALENCE_BUDGET:-1200}
clocks=${EQUIVALENCE_CLOCKS:-clk_core}
constants=${EQUIVALENCE_CONSTANTS:-"scan_en: 0"}
boxes=${EQUIVALENCE_BOXES:-}

# ---------------------------------------------------------------------
# Inputs
# ---------------------------------------------------------------------
# eqcheck refuses paths through a symbolic link and inputs in its working
# folder, so it runs in the real folder with its inputs one level below.
rm -rf "$folder/in"
mkdir -p "$folder/in"
folder=$(realpath "$folder")
inputs=$folder/in

library_options=()
for library in $libraries; do
    library_options+=(--lib "$library")
done

# Modules named as boxes keep only their ports in the reference, and the
# netlist must hold them as boxes too.
box_options=()
for box in $boxes; do
    box_options+=(--blackbox "$box")
done

# The RTL ties the scan outputs low, and the chains are stitched in layout,
# so both sides are compared without them.
gatesyn ref --top "$top" "${library_options[@]}" "${box_options[@]}" --remove-port "$scan_outputs" \
    --findings "$inputs/reference.findings" --threads "$threads" \
    -o "$inputs/reference.v" "${sources[@]}"

# The scan outputs stand last in a layout netlist's header and among the
# others in a synthesized one.
perl -0pe "s/^(module\\s+$top\\s*\\([^;]*?),\\s*$scan_outputs\\b/\$1/m; s/^(\\s*)output(\\s+\\[[^\\]]*\\])?\\s+$scan_outputs\\s*;/\$1wire\$2 $scan_outputs;/m" \
    "$netlist" > "$inputs/netlist.v"
if ! grep -q -E "^\s*wire(\s+\[[^]]*\])?\s+$scan_outputs\s*;" "$inputs/netlist.v" ||
   perl -0ne "exit(/^module\\s+$top\\s*\\([^;]*\\b$scan_outputs\\b/m ? 0 : 1)" "$inputs/netlist.v"; then
    echo "equivalence: $netlist has no output $scan_outputs to take off" >&2
    exit 5
fi

cp -r "$stages" "$inputs/stages"

# ---------------------------------------------------------------------
# Job
# ---------------------------------------------------------------------
{
    echo "input_paths:"
    echo "  - ['in/reference.v', 'in/reference.v.boxes']"
    echo "  - ['in/netlist.v', 'in/reference.v.boxes']"
    echo "verilog_design1_top: '$top'"
    echo "verilog_design2_top: '$top'"
    echo "liberty_files: [$(printf "'%s', " $libraries | sed 's/, $//')]"
    echo "mode: replace"
    echo "golden_x: free"
    echo "coarse_cells: true"
    echo "clock: [$(printf "'%s', " $clocks | sed 's/, $//')]"
    echo "constants: {$constants}"
    echo "# The kit has no flop with a set, so a register that resets to 1 is a"
    echo "# reset flop holding its complement, which the control rule cannot pair."
    echo "control_rule: off"
    echo "hints: ['in/stages']"
    echo "report_json: 'report.json'"
    echo "log_file: 'eqcheck.log'"
    echo "threads: $threads"
    echo "budget_wall_s: $budget_seconds"
} > "$inputs/job.yaml"

# ---------------------------------------------------------------------
# Proof
# ---------------------------------------------------------------------
# Only exit 0 is a proof, since a real difference can also end as no answer.
cd "$folder"
status=0
eqcheck --config in/job.yaml > proof.log 2>&1 || status=$?
grep -E 'Verdict|Found difference|diagnosis' proof.log || tail -n 5 proof.log
exit $status
