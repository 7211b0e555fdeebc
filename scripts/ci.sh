#!/bin/bash
# Runs every CI step, counts them and prints the tally as the last line.
# The function checks of both speed grades run beside the layout steps, on
# six and three cores against the layout's eight.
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

# the 1 GHz grade's lock, design and bench, in the background
grade_start=$SECONDS
signoff run signoff/spf_1g.toml -j 3 --only lock,design,bench --out build/signoff/ci-function-1g \
  >build/ci/function_1g.log 2>&1 &
grade_pid=$!

# flow through placement, with its own checks
step synth make synth
step place make place
step equivalence make equivalence
step early make early
step early_1g make early EARLY_CONFIG=signoff/spf_1g.toml EARLY_OUT=build/early-1g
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

# four-state crossings of clk and pclk on the RTL, and the reload they must catch
step crossing_sim make crossing-sim THREADS=2
step crossing_sim_bad make crossing-sim-bad THREADS=2

wait "$function_pid"
report function $? $((SECONDS - function_start))
wait "$grade_pid"
report function_1g $? $((SECONDS - grade_start))

[ -n "$failures" ] && echo "failed steps:$failures"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
