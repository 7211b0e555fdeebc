#!/bin/bash
# Sign-off from a clean build: release 1.0's layout to GDS, its whole sign-off
# run and the project's own checks with the cases that each must fail on, then
# the same for release 1.1's ECO on that database, whose hand-off views are the
# release's. Every step runs even if an earlier one failed, and the tally is
# the last line.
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
  grep -E '^(CHECK|CLOCK|LAYOUT|SCAN|RESET|IR|FINAL|GDS|SIGNOFF|u_)' "$out/$name.log" | sed 's/^/    /' | head -40
}

final="build/flow/final"
eco="build/eco/flow/final"

# Release 1.0: layout to GDS and the whole sign-off run
step final make final THREADS="$threads"
step signoff signoff run signoff/spf.toml ${SIGNOFF_ARGS:-}

# Own checks on the 1.0 final database and netlist
step scan_shift make scan-shift NETLIST="$final.v" THREADS=4
step scan_shift_bad make scan-shift-bad NETLIST="$final.v" THREADS=4
step reset_sim make reset-sim NETLIST="$final.v" THREADS=4
step reset_sim_bad make reset-sim-bad NETLIST="$final.v" THREADS=4
step macro_rates make macro-rates THREADS=4
step macro_rates_bad make macro-rates-bad THREADS=4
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

# Release 1.1: the ECO on the 1.0 database, its hand-off views and its
# sign-off run
step eco_names make eco-names THREADS="$threads"
step eco_names_bad make eco-names-bad THREADS="$threads"
step eco_final make eco-final THREADS="$threads"
step handoff make handoff THREADS=2
step handoff_check_bad make handoff-check-bad THREADS=2
step handoff_lef_check make handoff-lef-check THREADS=4
step handoff_lef_check_bad make handoff-lef-check-bad
step eco_signoff signoff run signoff/spf_eco.toml ${SIGNOFF_ARGS:-}

# Own checks on the ECO's final database and netlist. The floorplan check
# stays with 1.0's placed design, which the ECO does not touch.
eco_bench="BENCH_JSON=eco/design.json"
step eco_scan_shift make scan-shift NETLIST="$eco.v" SCAN_LOG=build/eco/flow/7_eco.log SCAN_RUN=eco_scan_shift THREADS=4
step eco_scan_shift_bad make scan-shift-bad NETLIST="$eco.v" SCAN_LOG=build/eco/flow/7_eco.log THREADS=4
step eco_reset_sim make reset-sim NETLIST="$eco.v" RESET_RUN=eco_reset_sim THREADS=4
step eco_reset_sim_bad make reset-sim-bad NETLIST="$eco.v" THREADS=4
step eco_macro_rates make macro-rates "$eco_bench" MACRO_RATES_OUT=build/eco/macro_rates THREADS=4
step eco_clock_check make clock-check CHECK_DB="$eco.odb" CLOCK_CHECK_OUT=build/eco/flow THREADS=4
step eco_clock_check_bad make clock-check-bad CHECK_DB="$eco.odb" CLOCK_CHECK_OUT=build/eco/flow THREADS=4
step eco_layout_check make layout-check LAYOUT_DEF="$eco.def" FINAL_CHECK_OUT=build/eco/checks THREADS=4
step eco_layout_check_bad make layout-check-bad LAYOUT_DEF="$eco.def" FINAL_CHECK_OUT=build/eco/checks THREADS=4
step eco_macro_power_check make macro-power-check MACRO_POWER_DB="$eco.odb" MACRO_POWER_OUT=build/eco/checks THREADS=4
step eco_macro_power_check_bad make macro-power-check-bad MACRO_POWER_DB="$eco.odb" MACRO_POWER_OUT=build/eco/checks THREADS=4
eco_ir="FINAL_DIR=build/eco/flow IR_FINAL_OUT=build/eco/ir_final IR_SOURCES=signoff/spf_eco.toml $eco_bench"
step eco_ir_final make ir-final $eco_ir THREADS=4
step eco_ir_final_bad make ir-final-bad $eco_ir THREADS=4
step eco_ir_final_registrations make ir-final-registrations $eco_ir THREADS=4
step eco_ir_final_registrations_bad make ir-final-registrations-bad $eco_ir THREADS=4

[ -n "$failures" ] && echo "failed steps:$failures"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
