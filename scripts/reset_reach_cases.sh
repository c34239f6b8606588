#!/usr/bin/env bash
# =====================================================================
# reset_reach_cases.sh   reset reach check on hand-made netlists
# =====================================================================

set -uo pipefail

work=${1:?work folder}
shift
check=("$@")
good=tests/cases/reset_reach/good.v

rm -rf "$work"
mkdir -p "$work"
passed=0
failed=0

# ---------------------------------------------------------------------
# One case
# ---------------------------------------------------------------------
# Each bad case is the good netlist with one line edited. The check must
# fail on it with lines of the expected rule alone, or, for an element
# that it cannot classify, with no rule at all.
run_case() {
  local name=$1 expected=$2 edit=$3
  local netlist=$work/$name.v log=$work/$name.log status verdict

  case $name in
    good) cp "$good" "$netlist" ;;
    missing_file) netlist=$work/absent.v ;;
    *)
      sed "$edit" "$good" > "$netlist"
      if [ "$(diff "$good" "$netlist" | grep -c '^>')" -ne 1 ]; then
        echo "FAIL  $name: the edit does not change exactly one line"
        failed=$((failed + 1))
        return
      fi
      ;;
  esac

  "${check[@]}" --netlist "$netlist" --banks 1 > "$log" 2>&1
  status=$?

  verdict=pass
  case $expected in
    pass)
      [ $status -eq 0 ] && grep -q '^pass ' "$log" || verdict=FAIL ;;
    unclassified)
      [ $status -eq 1 ] && grep -q '^FAIL ' "$log" && ! grep -qE '^(pass |FAIL  R[0-9] )' "$log" || verdict=FAIL ;;
    *)
      [ $status -eq 1 ] && grep -q "^FAIL  $expected " "$log" \
        && ! grep -E '^FAIL ' "$log" | grep -qv "^FAIL  $expected " || verdict=FAIL ;;
  esac

  echo "$verdict  $name: exit $status, expected $expected"
  grep -E '^FAIL ' "$log" | sed 's/^/      /'
  if [ $verdict = pass ]; then passed=$((passed + 1)); else failed=$((failed + 1)); fi
}

# ---------------------------------------------------------------------
# Cases
# ---------------------------------------------------------------------
run_case good           pass ''
run_case r1_register    R1 's/\.D(port_write), \.RESET_B(high)/.D(port_write), .RESET_B(rst_core_sync_n)/'
run_case r1_reset_net   R1 's/\.B(bank_write_n)/.B(rst_core_sync_n)/'
run_case r2_decision    R2 's/\.D(access_valid_next), \.RESET_B(high)/.D(access_valid_next), .RESET_B(rst_core_sync_n)/'
run_case r2_address     R2 's/\.D(access_address_next), \.RESET_B(high)/.D(access_address_next), .RESET_B(rst_core_sync_n)/'
run_case r2_data        R2 's/\.D(access_wdata_next), \.RESET_B(high)/.D(access_wdata_next), .RESET_B(rst_core_sync_n)/'
run_case r3_acknowledge R3 's/\.D(acknowledge_stage1_next), \.RESET_B(rst_reg_sync_n)/.D(acknowledge_stage1_next), .RESET_B(core_reg_run)/'
run_case r3_synchronizer R3 's/\.D(rst_core_n), \.RESET_B(high)/.D(high), .RESET_B(rst_core_n)/'
run_case r4_read_hold   R4 's/\.D(read_hold_next), \.RESET_B(high)/.D(read_hold_next), .RESET_B(rst_core_sync_n)/'
run_case r4_first_stage R4 's/\.A(request_level), \.B(acknowledge_seen)/.A(request_level), .B(acknowledge_stage1)/'
run_case unknown_cell   unclassified 's/sg13g2_and2_1 u_port_write/sg13g2_and2_9 u_port_write/'
run_case unread_line    unclassified 's/\.D(access_wdata), \.RESET_B(high)/.D(access_wdata | low), .RESET_B(high)/'
run_case missing_file   unclassified ''

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
