#!/bin/bash
# Sign-off from a clean build: the layout to GDS, the whole sign-off run, the
# project's own checks with the cases that each must fail on, and the hand-off
# views. Every step runs even if an earlier one failed, and the tally is the
# last line.
set -u
cd "$(dirname "$0")/.."
threads=${THREADS:-8}
out=build/signoff-steps
mkdir -p "$out"
passed=0
failed=0
failures=""

step() {
  local name=$1
  shift
  local start=$SECONDS
  echo "== $name: $*"
  "$@" >"$out/$name.log" 2>&1
  local status=$?
  if [ "$status" -eq 0 ]; then
    passed=$((passed + 1))
    echo "PASS $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures="$failures $name"
    echo "FAIL $name ($((SECONDS - start)) s), last lines of $out/$name.log:"
    tail -n 25 "$out/$name.log" | sed 's/^/    /'
  fi
  grep -E '^(CHECK|CLOCK|LAYOUT|LAYERS|SCAN|RESET|CROSSING|[0-9.]+ ns, phase|IR|FINAL|ECO|GDS|SIGNOFF|LIBERTY|PINCHECK|PERIOD|u_)' "$out/$name.log" | sed 's/^/    /' | head -40
}

final="build/flow/final"

# Layout to GDS, and the whole sign-off run of both speed grades on it. The
# runs take the thread count as their cores, because the fault check builds a
# testbench for each fault side by side, and 15 of them at once ran out of
# 47 GB.
step final make final THREADS="$threads"
step signoff_1g signoff run signoff/spf_1g.toml -j "$threads" ${SIGNOFF_ARGS:-}
step signoff signoff run signoff/spf.toml -j "$threads" ${SIGNOFF_ARGS:-}

# Own checks on the final database and netlist
step scan_shift make scan-shift NETLIST="$final.v" THREADS=4
step scan_shift_bad make scan-shift-bad NETLIST="$final.v" THREADS=4
step scan_shift_off_chain_bad make scan-shift-off-chain-bad NETLIST="$final.v" THREADS=4
step reset_sim make reset-sim NETLIST="$final.v" THREADS=4
step reset_sim_bad make reset-sim-bad NETLIST="$final.v" THREADS=4
step macro_rates make macro-rates THREADS=4
step macro_rates_bad make macro-rates-bad THREADS=4
step crossing_sim make crossing-sim THREADS=2
step crossing_sim_bad make crossing-sim-bad THREADS=2
step floorplan_check make floorplan-check THREADS=4
step floorplan_check_bad make floorplan-check-bad THREADS=4
step clock_check make clock-check CHECK_DB="$final.odb" THREADS=4
step clock_check_bad make clock-check-bad CHECK_DB="$final.odb" THREADS=4
step layout_check make layout-check THREADS=4
step layout_check_bad make layout-check-bad THREADS=4
step macro_power_check make macro-power-check MACRO_POWER_DB="$final.odb" MACRO_POWER_OUT=build/checks THREADS=4
step macro_power_check_bad make macro-power-check-bad MACRO_POWER_DB="$final.odb" MACRO_POWER_OUT=build/checks THREADS=4
step ir_final make ir-final THREADS=4
step ir_final_bad make ir-final-bad THREADS=4
step ir_final_registrations make ir-final-registrations THREADS=4
step ir_final_registrations_bad make ir-final-registrations-bad THREADS=4

# Hand-off views from the final database, their abstract against the pin
# table, their minimum period against the 1 GHz sign-off and their port arcs
# against release 3.3's
step handoff make handoff THREADS=2
step handoff_check_bad make handoff-check-bad THREADS=2
step handoff_pin_check make handoff-pin-check
step handoff_pin_check_bad make handoff-pin-check-bad
step model_period_check make model-period-check
step model_period_check_bad make model-period-check-bad
step liberty_arcs make liberty-arcs LIBERTY_DOC=build/handoff/integration_liberty.rst
step liberty_arcs_bad make liberty-arcs-bad

[ -n "$failures" ] && echo "failed steps:$failures"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
