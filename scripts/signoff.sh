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
  grep -E '^(CHECK|CLOCK|LAYOUT|LAYERS|SCAN|RESET|IR|FINAL|ECO|GDS|SIGNOFF|LIBERTY|PINCHECK|u_)' "$out/$name.log" | sed 's/^/    /' | head -40
}

final="build/flow/final"

# Release 2.0: layout to GDS and the whole sign-off run
step final make final THREADS="$threads"
step signoff signoff run signoff/spf.toml ${SIGNOFF_ARGS:-}

# Own checks on the final database and netlist
step scan_shift make scan-shift NETLIST="$final.v" THREADS=4
step scan_shift_bad make scan-shift-bad NETLIST="$final.v" THREADS=4
step scan_shift_off_chain_bad make scan-shift-off-chain-bad NETLIST="$final.v" THREADS=4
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

# Hand-off views from the final database, and their abstract against the
# pin table
step handoff make handoff THREADS=2
step handoff_check_bad make handoff-check-bad THREADS=2
step handoff_pin_check make handoff-pin-check
step handoff_pin_check_bad make handoff-pin-check-bad
step liberty_arcs make liberty-arcs LIBERTY_DOC=build/handoff/integration_liberty.rst
step liberty_arcs_bad make liberty-arcs-bad

# Release 2.1: the metal-only ECO on the 2.0 database, the masks it changes
# and its sign-off run
eco="build/eco/flow/final"
step eco_synth make eco-synth THREADS="$threads"
step eco_final make eco-final THREADS="$threads"
step eco_layers make eco-layers
step eco_signoff signoff run signoff/spf_eco.toml ${SIGNOFF_ARGS:-}

# Own checks on the ECO's final database and netlist. The chains, the spare
# flops and the placement are 2.0's, so the scan checks read 2.0's placement
# log and spare table, and the floorplan check stays with 2.0.
eco_netlist="NETLIST=$eco.v SCAN_LOG=build/flow/2_place.log SPARE_TABLE=build/flow/spares.csv SIMCHECK_OUT=build/eco/checks"
eco_layout="LAYOUT_DEF=$eco.def FINAL_CHECK_OUT=build/eco/checks"
eco_ir="FINAL_DIR=build/eco/flow IR_FINAL_OUT=build/eco/ir_final IR_SIM=build/eco/ir_final/sim IR_SOURCES=signoff/spf_eco.toml BENCH_JSON=eco/design.json"
step eco_scan_shift make scan-shift $eco_netlist SCAN_RUN=eco_scan_shift THREADS=4
step eco_scan_shift_bad make scan-shift-bad $eco_netlist THREADS=4
step eco_scan_shift_off_chain_bad make scan-shift-off-chain-bad $eco_netlist THREADS=4
step eco_reset_sim make reset-sim $eco_netlist RESET_RUN=eco_reset_sim THREADS=4
step eco_reset_sim_bad make reset-sim-bad $eco_netlist THREADS=4
step eco_clock_check make eco-clock-check THREADS=4
step eco_clock_check_bad make eco-clock-check-bad THREADS=4
step eco_layout_check make layout-check $eco_layout THREADS=4
step eco_layout_check_bad make layout-check-bad $eco_layout THREADS=4
step eco_macro_power_check make macro-power-check MACRO_POWER_DB="$eco.odb" MACRO_POWER_OUT=build/eco/checks THREADS=4
step eco_macro_power_check_bad make macro-power-check-bad MACRO_POWER_DB="$eco.odb" MACRO_POWER_OUT=build/eco/checks THREADS=4
step eco_ir_final make ir-final $eco_ir THREADS=4
step eco_ir_final_bad make ir-final-bad $eco_ir THREADS=4
step eco_ir_final_registrations make ir-final-registrations $eco_ir THREADS=4
step eco_ir_final_registrations_bad make ir-final-registrations-bad $eco_ir THREADS=4

# Hand-off views of release 2.1, its abstract against the pin table and its
# port arcs against 2.0's
step eco_handoff make eco-handoff THREADS=2
step eco_handoff_pin_check make eco-handoff-pin-check
step eco_handoff_pin_check_bad make eco-handoff-pin-check-bad
step eco_liberty_arcs make eco-liberty-arcs
step eco_liberty_arcs_bad make eco-liberty-arcs-bad

[ -n "$failures" ] && echo "failed steps:$failures"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
