#!/usr/bin/env bash
# =====================================================================
# mutants.sh   stall counter mutations against both benches
# =====================================================================

set -uo pipefail

if [ $# -ne 3 ]; then
  echo "usage: mutants.sh SOURCE WORK_FOLDER MUTATION_FOLDER" >&2
  exit 2
fi
source_dir=$(realpath "$1")
work=$(realpath -m "$2")
mutation_dir=$(realpath "$3")
threads=${THREADS:-4}
table=$work/mutants.txt

for folder in rtl tb tests model designs; do
  if [ ! -d "$source_dir/$folder" ]; then
    echo "mutants: $source_dir has no $folder folder" >&2
    exit 1
  fi
done

shopt -s nullglob
mutations=("$mutation_dir"/*.patch)
if [ ${#mutations[@]} -eq 0 ]; then
  echo "mutants: no mutation in $mutation_dir" >&2
  exit 1
fi

rm -rf "$work"
mkdir -p "$work"

# ---------------------------------------------------------------------
# Both benches on one copy
# ---------------------------------------------------------------------
# Sets unit_result and top_result to pass, FAIL or "build error". A copy
# that does not build tells nothing about the benches, so it is kept apart
# from a failing run.
run_benches() {
  local copy=$1
  local out=$2
  mkdir -p "$out"

  if make --no-print-directory -C "$copy/tb/unit" OUT="$out/unit" THREADS="$threads" stall_counters \
      > "$out/unit.log" 2>&1; then
    unit_result=pass
  elif [ -x "$out/unit/stall_counters/stall_counters_tb" ]; then
    unit_result=FAIL
  else
    unit_result="build error"
  fi

  if (cd "$copy" && THREADS=$threads RTL_DIR=rtl WORK_DIR="$out/top" bash tb/run.sh decoder_stall) \
      > "$out/top.log" 2>&1; then
    top_result=pass
  elif grep -q '^build failed' "$out/top.log"; then
    top_result="build error"
  elif grep -q '^test=decoder_stall .*FAIL' "$out/top.log"; then
    top_result=FAIL
  else
    top_result="no result"
  fi
}

copy_source() {
  local copy=$1
  mkdir -p "$copy"
  cp -r "$source_dir"/rtl "$source_dir"/tb "$source_dir"/tests "$source_dir"/model "$source_dir"/designs "$copy"/
}

status=0
start=$SECONDS

# ---------------------------------------------------------------------
# Unmutated copy
# ---------------------------------------------------------------------
copy_source "$work/unmutated/source"
run_benches "$work/unmutated/source" "$work/unmutated"
printf '%-44s %-12s %-12s %s\n' "Mutation" "Unit bench" "Top case" "Outcome" | tee "$table"
printf '%-44s %-12s %-12s %s\n' "(none)" "$unit_result" "$top_result" \
  "$([ "$unit_result" = pass ] && [ "$top_result" = pass ] && echo reference || echo "reference FAILS")" | tee -a "$table"
if [ "$unit_result" != pass ] || [ "$top_result" != pass ]; then
  echo "mutants: the unmutated copy does not pass (logs in $work/unmutated)" >&2
  exit 1
fi

# ---------------------------------------------------------------------
# Mutations
# ---------------------------------------------------------------------
caught=0
survived=0
for mutation in "${mutations[@]}"; do
  name=$(basename "$mutation" .patch)
  title=$(head -n 1 "$mutation")
  copy=$work/$name/source
  copy_source "$copy"

  if ! patch -p1 --forward --no-backup-if-mismatch -s -d "$copy" < "$mutation" > "$work/$name.patch.log" 2>&1; then
    printf '%-44s %-12s %-12s %s\n' "$title" - - "does not apply" | tee -a "$table"
    status=1
    continue
  fi

  run_benches "$copy" "$work/$name"
  case "$unit_result/$top_result" in
    pass/pass)
      outcome=survived
      survived=$((survived + 1))
      status=1
      ;;
    FAIL/FAIL|FAIL/pass|pass/FAIL)
      outcome=caught
      caught=$((caught + 1))
      ;;
    *)
      outcome="no verdict"
      status=1
      ;;
  esac
  printf '%-44s %-12s %-12s %s\n' "$title" "$unit_result" "$top_result" "$outcome" | tee -a "$table"
done

echo "$caught caught, $survived survived of ${#mutations[@]} mutations in $((SECONDS - start)) s" | tee -a "$table"
exit $status
