#!/bin/bash
# Runs every CI step, counts them and prints the tally as the last line.
# The function checks run beside the layout steps, on six cores against eight,
# and release 2.1's bench on three more.
set -u
cd "$(dirname "$0")/.."
mkdir -p build/ci
passed=0
failed=0
failures=""

report() {
  local name=$1
  local status=$2
  local seconds=$3
  local log=build/ci/$name.log
  if [ "$status" -eq 0 ]; then
    passed=$((passed + 1))
    echo "PASS $name ($seconds s)"
  else
    failed=$((failed + 1))
    failures="$failures $name"
    echo "FAIL $name ($seconds s), last lines of $log:"
    tail -n 25 "$log" | sed 's/^/    /'
  fi
}

step() {
  local name=$1
  shift
  local start=$SECONDS
  echo "== $name: $*"
  "$@" >"build/ci/$name.log" 2>&1
  report "$name" $? $((SECONDS - start))
}

# function: lock, design, bench, mutants and coverage, in the background
function_start=$SECONDS
signoff run signoff/spf.toml -j 6 --only lock,design,bench,mutants,coverage --out build/signoff/ci-function \
  >build/ci/function.log 2>&1 &
function_pid=$!

# release 2.1's bench on the patched RTL, in the background
make eco-sources >build/ci/eco_sources.log 2>&1
eco_sources_status=$?
eco_bench_start=$SECONDS
signoff run signoff/spf_eco.toml -j 3 --only bench --out build/signoff/ci-eco-bench \
  >build/ci/eco_bench.log 2>&1 &
eco_bench_pid=$!

# flow through placement, with its own checks
step synth make synth
step place make place
step equivalence make equivalence
step early make early
step floorplan_check make floorplan-check
step floorplan_check_bad make floorplan-check-bad

# netlist checks on the placed netlist, and the GDS merge's failing cases
step scan_shift make scan-shift
step scan_shift_bad make scan-shift-bad
step scan_shift_off_chain_bad make scan-shift-off-chain-bad
step place_check_bad make place-check-bad
step reset_sim make reset-sim
step reset_sim_bad make reset-sim-bad
step gds_check_bad make gds-check-bad

# table rates at the register files' own enables, and the fault they must catch
step macro_rates make macro-rates
step macro_rates_bad make macro-rates-bad

wait "$function_pid"
report function $? $((SECONDS - function_start))
report eco_sources $eco_sources_status 0
wait "$eco_bench_pid"
report eco_bench $? $((SECONDS - eco_bench_start))

[ -n "$failures" ] && echo "failed steps:$failures"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
