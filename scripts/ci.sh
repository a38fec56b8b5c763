#!/usr/bin/env bash
# Runs each integration step, keeps going after a failure, and counts them.
set -u
passed=0
failed=0
failures=()

step() {
  local name="$1"
  shift
  echo "=== $name"
  local start=$SECONDS
  if "$@"; then
    passed=$((passed + 1))
    echo "=== $name passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "=== $name FAILED in $((SECONDS - start)) s"
  fi
}

signoff_function() {
  signoff run signoff/rdc.toml --only "$SIGNOFF_CHECKS" --out build/signoff-ci
}

eco_function() {
  make eco-source && signoff run signoff/rdc_eco.toml --only "$SIGNOFF_CHECKS" --out build/signoff-ci-eco
}

eco12_function() {
  make eco12-source && signoff run signoff/rdc_eco_1_2.toml --only "$SIGNOFF_CHECKS" --out build/signoff-ci-eco12
}

SIGNOFF_CHECKS="${SIGNOFF_CHECKS:-lock,design,bench,coverage,mutants}"

step "reference model self-test" make model-selftest
step "sign-off $SIGNOFF_CHECKS" signoff_function
step "sign-off $SIGNOFF_CHECKS of the 1.1 ECO" eco_function
step "sign-off $SIGNOFF_CHECKS of the 1.2 ECO" eco12_function
step "proofs of the surviving mutants" make mutant-proofs
step "the mutant proofs fail without their assumptions" make mutant-proofs-bad
step "synthesis to global placement" make ci-flow
step "floorplan check refuses a bad layout" make check-floorplan-bad
step "scan shift through every chain" make scan-shift
step "scan shift refuses a cut chain and a tied output gate" make scan-shift-bad
step "four-state reset simulation" make reset-x
step "four-state reset simulation refuses a gate left off" make reset-x-bad
step "equivalence of the placed netlist" make ci-equivalence
step "early sign-off of the placed layout" make signoff-early

for name in "${failures[@]}"; do
  echo "failed: $name"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
