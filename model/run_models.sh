#!/bin/sh
# Generate, compile and run every model configuration; each must end as expected.
set -eu

out=${1:-build/model}
threads=${MODEL_THREADS:-4}
mkdir -p "$out"

# variant NAME SOURCE SED-EXPRESSION...
# Writes a copy of SOURCE with its constants changed; a change that matches nothing fails.
variant() {
  name=$1
  source=$2
  shift 2
  cp "$source" "$out/$name.m"
  for expression in "$@"; do
    before=$(printf '%s\n' "$expression" | sed 's|^s/\([^/]*\)/.*|\1|')
    grep -q "$before" "$out/$name.m" || { echo "$name: '$expression' does not apply"; exit 1; }
    sed -i "$expression" "$out/$name.m"
  done
}

# check NAME EXPECTED [COVER...]
# EXPECTED is "pass", or the text of the counterexample that the run must report.
# A pass may leave unreached only the covers named after EXPECTED, which that
# configuration cannot reach.
check() {
  name=$1
  expected=$2
  shift 2
  rumur --deadlock-detection off --threads "$threads" --output "$out/$name.c" "$out/$name.m" > "$out/$name.rumur.log" 2>&1
  cc -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread
  start=$(date +%s)
  status=0
  timeout 300 "$out/$name" > "$out/$name.log" 2>&1 || status=$?
  seconds=$(( $(date +%s) - start ))
  states=$(grep -A2 '^State Space Explored' "$out/$name.log" | tail -1 | sed 's/^[[:space:]]*//')
  if [ "$status" -eq 124 ]; then
    echo "FAIL $name: no answer within 300 s"
    return 1
  fi
  if [ "$expected" = pass ]; then
    errors=$(sed -n 's/^[[:space:]]*\([0-9]*\) error(s) found.*/\1/p' "$out/$name.log")
    unreached=$(grep -c '^[[:space:]]*cover ".*" not hit' "$out/$name.log" || true)
    allowed=0
    for cover in "$@"; do
      if grep -q "cover \"$cover\" not hit" "$out/$name.log"; then
        allowed=$((allowed + 1))
      fi
    done
    if grep -q 'No error found' "$out/$name.log" ||
       { [ -n "$errors" ] && [ "$errors" -eq "$unreached" ] && [ "$unreached" -eq "$allowed" ] &&
         ! grep -q 'error trace' "$out/$name.log"; }; then
      echo "PASS $name ($seconds s): $states"
      return 0
    fi
    echo "FAIL $name: see $out/$name.log"
    return 1
  fi
  if [ "$status" -ne 0 ] && grep -q "$expected" "$out/$name.log"; then
    echo "PASS $name ($seconds s): counterexample '$expected'"
    return 0
  fi
  echo "FAIL $name: expected the counterexample '$expected', see $out/$name.log"
  return 1
}

failed=0

# message model, specified quiesce order, and the naive order
variant messages model/messages.m
check messages pass || failed=1
variant messages_naive_bist model/messages.m 's/NAIVE_BIST: false/NAIVE_BIST: true/'
check messages_naive_bist 'liveness property "returns to quiet" violated' || failed=1

# pipeline model: ordering, then with lane stalls and one snoop
variant pipeline model/pipeline.m
check pipeline pass "two snoops wait for the port" "snoop input held off" || failed=1
variant pipeline_lane_stalls model/pipeline.m 's/SNOOPS: 2;/SNOOPS: 1;/' 's/TRAIN_STALLS: false;/TRAIN_STALLS: true;/'
check pipeline_lane_stalls pass "two snoops wait for the port" "snoop input held off" || failed=1

# the snoop pipeline full, under answer stalls
variant pipeline_snoops model/pipeline.m \
  's/STORES: 2;/STORES: 0;/' 's/SNOOPS: 2;/SNOOPS: 7;/' 's/CANDIDATES: 2;/CANDIDATES: 1;/' \
  's/ANSWER_STALLS: false;/ANSWER_STALLS: true;/'
check pipeline_snoops pass "snoop released while a store waits behind it" \
  "store lookup that has waited two cycles" "grant forwarded from a store in the pipeline" || failed=1

# stores and snoops on the macro port, under answer stalls
variant pipeline_port model/pipeline.m \
  's/STORES: 2;/STORES: 1;/' 's/SNOOPS: 2;/SNOOPS: 4;/' 's/CANDIDATES: 2;/CANDIDATES: 1;/' \
  's/ANSWER_STALLS: false;/ANSWER_STALLS: true;/'
check pipeline_port pass "two snoops wait for the port" "snoop input held off" || failed=1

# each forwarding path and each reservation mark is needed
variant pipeline_no_store_forward model/pipeline.m 's/SNOOPS: 2;/SNOOPS: 1;/' 's/TRAIN_STALLS: false;/TRAIN_STALLS: true;/' \
  's/NO_STORE_FORWARD: false/NO_STORE_FORWARD: true/'
check pipeline_no_store_forward 'invariant "state equals the reference when quiet" failed' || failed=1
variant pipeline_no_grant_forward model/pipeline.m 's/SNOOPS: 2;/SNOOPS: 1;/' 's/TRAIN_STALLS: false;/TRAIN_STALLS: true;/' \
  's/NO_GRANT_FORWARD: false/NO_GRANT_FORWARD: true/'
check pipeline_no_grant_forward 'grant outcome differs from the reference' || failed=1
variant pipeline_no_stale_stores model/pipeline.m 's/SNOOPS: 2;/SNOOPS: 1;/' 's/TRAIN_STALLS: false;/TRAIN_STALLS: true;/' \
  's/NO_STALE_STORES: false/NO_STALE_STORES: true/'
check pipeline_no_stale_stores 'invariant "state equals the reference when quiet" failed' || failed=1
variant pipeline_no_reservation_resolve model/pipeline.m \
  's/STORES: 2;/STORES: 0;/' 's/SNOOPS: 2;/SNOOPS: 6;/' 's/CANDIDATES: 2;/CANDIDATES: 1;/' \
  's/ANSWER_STALLS: false;/ANSWER_STALLS: true;/' 's/NO_RESERVATION_RESOLVE: false/NO_RESERVATION_RESOLVE: true/'
check pipeline_no_reservation_resolve 'released a line that the reference still holds' || failed=1

exit $failed
