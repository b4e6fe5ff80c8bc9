#!/usr/bin/env bash
# Checks of every landing: function at both levels, the flow at full size through
# detailed routing, sign-off's layout and timing checks on the routed levels, and the
# project's own checks, each with its bad input. The 1.10 GHz grade gets its lock, design and
# bench checks.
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

# a job started in the background, judged when it ends
finish_job() {
  local name=$1
  local job=$2
  if wait "$job"; then
    passed=$((passed + 1))
    echo "PASS $name"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL $name, last lines of $LOGS/$name.log:"
    tail -15 "$LOGS/$name.log" | sed 's/^/    /'
  fi
}

# FUNCTION
step lint make lint
step ref_model python3 -m pytest -q tests
step lanes make lanes
step reg_reset_slice make reg-reset-slice
step reg_reset_slice_bad_input make reg-reset-slice-bad
step xprop make xprop
step xprop_bad_input make xprop-bad
step state_cone make state-cone
step state_cone_bad_input make state-cone-bad
step stamp_proof make stamp-proof
step stamp_proof_bad_input make stamp-proof-bad

# ECO REVISION: PATCHED SOURCES, ITS MODEL AND ITS BENCH
# The revision's layout is an ECO on the routed base and runs in make signoff, not here.
step eco_sources make eco-rtl
step eco_model make model-eco
step state_cone_eco make state-cone-eco
step xprop_eco make xprop-eco
step lanes_eco make lanes-eco
step lanes_eco_bad_input make lanes-eco-bad
step reg_reset_eco make reg-reset-eco
step frozen_bad_input make check-frozen-bad
signoff run signoff/ldr_slice.toml -D variant=eco --only lock,design,bench -j 2 \
  --out build/signoff/ci_slice_eco > "$LOGS/signoff_slice_eco_function.log" 2>&1 &
eco_function=$!

# Bench, coverage and mutants run beside the layout. The top's configuration reads the bump
# list that its floorplan writes, so its run starts once the top is built.
signoff run signoff/ldr_slice.toml --only lock,design,bench,coverage,mutants -j 3 \
  --out build/signoff/ci_slice > "$LOGS/signoff_slice_function.log" 2>&1 &
slice_function=$!

# LAYOUT AT FULL SIZE, THROUGH DETAILED ROUTING
step flow_slice make THREADS=$THREADS eco-slice views-slice image-slice

# EARLY SIGN-OFF ON EACH PLACED LEVEL
# Constraints in every mode and corner, and the tap rule, on the placement that this run built.
# The bad input is the same placement without its taps, and it must fail on them.
step early_slice make EARLY_SLICE_OUT=build/signoff/ci_slice_early early-slice
step early_bad_case python3 tests/cases/early_no_taps/generate.py build/slice/placed.def \
  build/cases/early_no_taps/placed.def
step_fails early_bad_input signoff run signoff/ldr_slice.toml --early build/cases/early_no_taps/placed.def \
  --out build/signoff/ci_slice_early_bad
step early_bad_input_taps grep -q '^FAIL  placement' "$LOGS/early_bad_input.log"

# THE ECO'S HAND PATCH ON THE SPARE CELLS
# Taps, mapping and the random-word check against the ECO's netlist; the bad input is the base's
# own synthesized netlist, which lacks the change, and the check must fail on it.
step eco_patch make THREADS=$THREADS eco-patch
step_fails eco_patch_bad_input make eco-patch-bad

step flow_top make THREADS=$THREADS eco-top image-top
step early_top make EARLY_TOP_OUT=build/signoff/ci_top_early early-top

signoff run signoff/ldr_top.toml --only lock,design,bench,coverage,mutants -j 3 \
  --out build/signoff/ci_top > "$LOGS/signoff_top_function.log" 2>&1 &
top_function=$!

# SIGN-OFF ON THE ROUTED LEVELS
# An unconstrained endpoint, a constraint that matches nothing, an illegal macro, an
# unconnected supply, an unrouted net, a router violation or negative slack fails here
# unless signoff/pending lists it.
LAYOUT_CHECKS=placement,macros,grid,routing,sdc,constrained,exceptions,slack
step signoff_slice_layout signoff run signoff/ldr_slice.toml --only $LAYOUT_CHECKS -j 4 \
  --out build/signoff/ci_slice_layout
step signoff_top_layout signoff run signoff/ldr_top.toml --only $LAYOUT_CHECKS -j 4 \
  --out build/signoff/ci_top_layout

# OWN CHECKS ON THE ROUTED LEVELS
step equiv_slice make equiv-slice
step equiv_top make equiv-top
step equiv_bad_input make equiv-slice-bad
step scan_shift make scan-shift
step scan_shift_bad_input make scan-shift-bad
step flat_timing make THREADS=$THREADS flat-timing
step_fails flat_timing_bad_input make flat-timing-bad
step floorplan make check-floorplan
step_fails floorplan_bad_input python3 scripts/check_floorplan.py \
  --top tests/cases/floorplan_top_bad/ldr_top.def --lef tests/cases/floorplan_top_bad/ldr_slice.lef

# SPEED GRADE 1.10 GHZ: LOCK, DESIGN AND BENCH
# The grade's layouts and their sign-off run in make signoff. The top's configuration reads the
# bump list of its floorplan, which here stands on the views of the placed slice.
signoff run signoff/ldr_slice_fast.toml --only lock,design,bench -j 2 \
  --out build/signoff/ci_slice_fast > "$LOGS/signoff_slice_fast_function.log" 2>&1 &
slice_fast_function=$!
step floorplan_top_fast make THREADS=$THREADS SLICE_VIEW_SOURCE=placed fast-floorplan-top
signoff run signoff/ldr_top_fast.toml --only lock,design,bench -j 2 \
  --out build/signoff/ci_top_fast > "$LOGS/signoff_top_fast_function.log" 2>&1 &
top_fast_function=$!

finish_job signoff_slice_function $slice_function
finish_job signoff_top_function $top_function
finish_job signoff_slice_eco_function $eco_function
finish_job signoff_slice_fast_function $slice_fast_function
finish_job signoff_top_fast_function $top_fast_function
step targets make check-targets "TARGET_BENCH_LOGS=build/signoff/ci_top/bench/run.*.log"
step_fails targets_bad_input make check-targets-bad
step_fails targets_outline_bad_input make check-targets-outline-bad
step_fails targets_twins_bad_input make check-targets-twins-bad

echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
