#!/usr/bin/env bash
# =====================================================================
# lane_bench.sh   builds and runs the lane partition testbench
# =====================================================================

set -uo pipefail

# SIMULATOR is verilator, or the command line of a four-state simulator that
# takes -f, --top and plusargs, as the make include in tools/ gives it.
# Arguments name the tests to run, all four when none is given.
threads=${THREADS:-4}
simulator=${SIMULATOR-verilator}
if [ -z "$simulator" ]; then
  echo "FAIL  SIMULATOR is set but empty"
  exit 1
fi
rtl=${RTL_DIR:-rtl}
seed=${SEED:-1}
bench=fec_lane_tb
if [ "$simulator" = verilator ]; then
  kind=verilator
else
  kind=fourstate
fi
work=${WORK_DIR:-build/lane_bench/$kind}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref

# clk_core period of the design description, unless PERIOD_NS is given
period=${PERIOD_NS:-$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' \
  designs/stompbox_fec.json)}
if [ -z "$period" ]; then
  echo "FAIL  no clk_core period in designs/stompbox_fec.json"
  exit 1
fi

elapsed() {
  awk -v start="$1" -v end="$EPOCHREALTIME" 'BEGIN { print end - start }'
}

tests=(sweep long_shorts ready reset)
if [ $# -gt 0 ]; then
  tests=("$@")
fi

# ---------------------------------------------------------------------
# Sources
# ---------------------------------------------------------------------
# The lane's own list, as LANE_RTL in the Makefile gives it

mkdir -p "$work"
files=$work/files.f
{
  echo "+define+FUNCTIONAL"
  echo "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  echo "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_1024x64_c2_bm_bist.v"
  echo "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
  echo "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
  ls "$rtl"/lane/*.sv
  for unit in reset_synchronizer bit_synchronizer clock_gate sram_codeword_bank; do
    echo "$rtl/common/$unit.sv"
  done
  echo "tb/lane/$bench.sv"
} > "$files"
for file in $(grep -v '^+' "$files"); do
  [ -f "$file" ] || { echo "FAIL  missing source $file"; exit 1; }
done

# ---------------------------------------------------------------------
# Build
# ---------------------------------------------------------------------

if [ "$simulator" = verilator ]; then
  start=$EPOCHREALTIME
  verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style \
    --top-module "$bench" -j "$threads" --Mdir "$work/obj" ${VERILATOR_FLAGS:-} \
    -o "$bench" -f "$files" > "$work/build.log" 2>&1
  status=$?
  seconds=$(elapsed "$start")
  if [ "$status" -ne 0 ]; then
    tail -40 "$work/build.log"
    printf "%-14s FAIL  %6.1f s  (exit %d, %s)\n" build "$seconds" "$status" "$work/build.log"
    exit 1
  fi
  printf "%-14s pass  %6.1f s\n" build "$seconds"
fi

# ---------------------------------------------------------------------
# Runs
# ---------------------------------------------------------------------
# A test passes on a zero exit when its last line of its own is the pass
# line. The simulators' closing lines start with a dash.

failed=0
for test in "${tests[@]}"; do
  log=$work/$test.log
  start=$EPOCHREALTIME
  if [ "$simulator" = verilator ]; then
    timeout 600 "$work/obj/$bench" +test="$test" +seed="$seed" +period_ns="$period" > "$log" 2>&1
  else
    timeout 600 $simulator -f "$files" --top "$bench" +test="$test" +seed="$seed" +period_ns="$period" \
      > "$log" 2>&1
  fi
  status=$?
  seconds=$(elapsed "$start")
  last=$(grep -v '^- \|^$' "$log" | tail -1)
  if [ "$status" -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' "$log"; then
    printf "%-14s pass  %6.1f s\n" "$test" "$seconds"
  else
    printf "%-14s FAIL  %6.1f s  (exit %d, %s)\n" "$test" "$seconds" "$status" "$log"
    failed=$((failed + 1))
  fi
done

echo "lane bench, $kind, $period ns, seed $seed: $((${#tests[@]} - failed)) passed, $failed failed"
[ "$failed" -eq 0 ]
