#!/usr/bin/env bash
# Checks of every landing: bench, mutants and coverage, reference model, the
# flow at full size as far as it goes, early sign-off and the floorplan targets.
set -u
cd "$(dirname "$0")/.."

THREADS=${THREADS:-4}
LOGS=build/ci
mkdir -p "$LOGS"
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  local start=$(date +%s)
  if "$@" > "$LOGS/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS $name ($(( $(date +%s) - start )) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL $name ($(( $(date +%s) - start )) s), last lines of $LOGS/$name.log:"
    tail -15 "$LOGS/$name.log" | sed 's/^/    /'
  fi
}

# a check that must fail on a bad input
step_fails() {
  local name=$1
  shift
  if "$@" > "$LOGS/$name.log" 2>&1; then
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL $name: passed on a bad input"
  else
    passed=$((passed + 1))
    echo "PASS $name (fails on the bad input as it must)"
  fi
}


# FUNCTION
step lint make lint
step ref_model python3 -m pytest -q tests
step lanes make lanes

# Bench, coverage and mutants at both levels, side by side
signoff run signoff/ldr_slice.toml --only lock,design,bench,coverage,mutants -j 4 \
  --out build/signoff/ci_slice > "$LOGS/signoff_slice_function.log" 2>&1 &
slice_job=$!
step signoff_top_function signoff run signoff/ldr_top.toml --only lock,design,bench,coverage,mutants \
  -j 4 --out build/signoff/ci_top
if wait $slice_job; then
  passed=$((passed + 1))
  echo "PASS signoff_slice_function"
else
  failed=$((failed + 1))
  failures+=("signoff_slice_function")
  echo "FAIL signoff_slice_function:"
  tail -15 "$LOGS/signoff_slice_function.log" | sed 's/^/    /'
fi

# LAYOUT, AT FULL SIZE
step flow_slice make THREADS=$THREADS place-slice views-slice
step flow_top make THREADS=$THREADS place-top
step early_slice signoff run signoff/ldr_slice.toml --early build/slice/placed.def --out build/signoff/ci_slice_early
step early_top signoff run signoff/ldr_top.toml --early build/ldr_top/placed.def --out build/signoff/ci_top_early
step floorplan make check-floorplan
step_fails floorplan_bad_input python3 scripts/check_floorplan.py \
  --top tests/cases/floorplan_top_bad/ldr_top.def --lef tests/cases/floorplan_top_bad/ldr_slice.lef

echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
