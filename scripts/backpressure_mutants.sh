#!/usr/bin/env bash
# =====================================================================
# backpressure_mutants.sh   back-pressure bit mutations against both benches
# =====================================================================

set -uo pipefail

if [ $# -ne 3 ]; then
  echo "usage: backpressure_mutants.sh SOURCE WORK_FOLDER MUTATION_FOLDER" >&2
  exit 2
fi
source_dir=$(realpath "$1")
work=$(realpath -m "$2")
mutation_dir=$(realpath "$3")
threads=${THREADS:-4}
table=$work/mutants.txt
folders=(rtl tb tests model designs)

for folder in "${folders[@]}"; do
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
# Sets unit_result and top_result to pass, FAIL or "build error", and
# top_failed to the top runs that failed. A run that prints no line of its
# own has no verdict, so a misspelt run name cannot pass.
run_benches() {
  local copy=$1
  local out=$2
  shift 2
  local runs=("$@")
  local name
  local line
  mkdir -p "$out"

  if make --no-print-directory -C "$copy/tb/unit" OUT="$out/unit" THREADS="$threads" input_backpressure \
      > "$out/unit.log" 2>&1; then
    unit_result=pass
  elif [ -x "$out/unit/input_backpressure/input_backpressure_tb" ]; then
    unit_result=FAIL
  else
    unit_result="build error"
  fi

  (cd "$copy" && THREADS=$threads RTL_DIR=rtl WORK_DIR="$out/top" bash tb/run.sh "${runs[@]}") \
    > "$out/top.log" 2>&1
  top_failed=""
  top_result=pass
  if grep -q '^build failed' "$out/top.log"; then
    top_result="build error"
    return
  fi
  for name in "${runs[@]}"; do
    line=$(grep -E "^test=$name(,| )" "$out/top.log")
    if [ -z "$line" ]; then
      top_result="no result"
    elif echo "$line" | grep -q ' FAIL '; then
      top_failed="$top_failed $name"
      [ "$top_result" = pass ] && top_result=FAIL
    fi
  done
}

copy_source() {
  local copy=$1
  local folder
  mkdir -p "$copy"
  for folder in "${folders[@]}"; do
    cp -r "$source_dir/$folder" "$copy"/
  done
}

# top runs named on a mutation's second line
top_runs_of() {
  sed -n '2s/^Top runs: *//p' "$1"
}

row() {
  printf '%-52s %-12s %-12s %s\n' "$@" | tee -a "$table"
}

status=0
start=$SECONDS

# ---------------------------------------------------------------------
# Unmutated copy
# ---------------------------------------------------------------------
# The reference runs every top run that any mutation names.
reference_runs=$(for mutation in "${mutations[@]}"; do top_runs_of "$mutation"; done | tr ' ' '\n' | sed '/^$/d' | sort -u)
copy_source "$work/unmutated/source"
run_benches "$work/unmutated/source" "$work/unmutated" $reference_runs
: > "$table"
row "Mutation" "Unit bench" "Top runs" "Outcome"
if [ "$unit_result" = pass ] && [ "$top_result" = pass ]; then
  row "(none)" "$unit_result" "$top_result" "reference, runs: $(echo $reference_runs)"
else
  row "(none)" "$unit_result" "$top_result" "reference FAILS"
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
  runs=$(top_runs_of "$mutation")
  copy=$work/$name/source

  if [ -z "$runs" ]; then
    row "$title" - - "names no top run"
    status=1
    continue
  fi

  # Patches apply with no fuzz, so that one written for other wiring fails.
  copy_source "$copy"
  if ! patch -p1 --forward --batch --fuzz=0 --no-backup-if-mismatch -s -d "$copy" < "$mutation" \
      > "$work/$name.patch.log" 2>&1; then
    row "$title" - - "does not apply"
    status=1
    continue
  fi

  run_benches "$copy" "$work/$name" $runs
  case "$unit_result/$top_result" in
    pass/pass)
      outcome="survived"
      survived=$((survived + 1))
      status=1
      ;;
    FAIL/FAIL)
      outcome="caught by unit bench and$top_failed"
      caught=$((caught + 1))
      ;;
    pass/FAIL)
      outcome="caught by$top_failed"
      caught=$((caught + 1))
      ;;
    FAIL/pass)
      outcome="caught by unit bench"
      caught=$((caught + 1))
      ;;
    *)
      outcome="no verdict"
      status=1
      ;;
  esac
  row "$title" "$unit_result" "$top_result" "$outcome"
done

echo "$caught caught, $survived survived of ${#mutations[@]} mutations in $((SECONDS - start)) s" | tee -a "$table"
exit $status
