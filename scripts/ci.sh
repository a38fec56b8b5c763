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

eco18_function() {
  make eco18-source && signoff run signoff/rdc_eco_1_8.toml --only "$SIGNOFF_CHECKS" --out build/signoff-ci-eco18
}

# The 1.2 GHz grade runs the 1.8 RTL and bench at 833 ps. Its function
# checks and its flow to global placement run in the background beside the
# other steps, and are counted at the end. Both need the patched 1.8
# sources, which are made once before they start.
rdc1200_function() {
  signoff run signoff/rdc1200.toml --only lock,design,bench --out build/signoff-ci-rdc1200
}

rdc1200_flow() {
  make rdc1200-place && make check-floorplan FLOW_DIR=flow/rdc1200 FLOORPLAN_DEF=build/rdc1200/3_place.def \
    && signoff run signoff/rdc1200.toml --early build/rdc1200/3_place.def --out build/signoff-early-rdc1200
}

# The compact derivative runs the same RTL and bench at 941 ps in its own
# outline, in the background in the same way.
compact_function() {
  signoff run signoff/rdc-compact.toml --only lock,design,bench --out build/signoff-ci-rdc-compact
}

compact_flow() {
  make rdc-compact-place && make check-floorplan FLOW_DIR=flow/rdc-compact FLOORPLAN_DEF=build/rdc-compact/3_place.def \
    && signoff run signoff/rdc-compact.toml --early build/rdc-compact/3_place.def --out build/signoff-early-rdc-compact
}

# The parity derivative runs its own RTL and bench, patched from 1.8, so its
# mutants run here too.
parity_function() {
  signoff run signoff/rdc-parity.toml --only lock,design,bench,mutants --out build/signoff-ci-rdc-parity
}

parity_flow() {
  make rdc-parity-place && make check-floorplan FLOW_DIR=flow/rdc-parity FLOORPLAN_DEF=build/rdc-parity/3_place.def \
    && signoff run signoff/rdc-parity.toml --early build/rdc-parity/3_place.def --out build/signoff-early-rdc-parity
}

# The power-recovered derivative runs its own RTL, patched from 1.8, with the
# 1.8 bench and its own added cases, so its mutants run here too.
lowpower_function() {
  signoff run signoff/rdc-lowpower.toml --only lock,design,bench,mutants --out build/signoff-ci-rdc-lowpower
}

lowpower_flow() {
  make rdc-lowpower-place && make check-floorplan FLOW_DIR=flow/rdc-lowpower FLOORPLAN_DEF=build/rdc-lowpower/3_place.def \
    && signoff run signoff/rdc-lowpower.toml --early build/rdc-lowpower/3_place.def --out build/signoff-early-rdc-lowpower
}

background_step() {
  local tag="$1"
  shift
  ( "$@" > "build/ci-$tag.log" 2>&1; echo $? > "build/ci-$tag.status" ) &
}

collect_step() {
  local tag="$1" name="$2"
  wait
  echo "=== $name"
  cat "build/ci-$tag.log"
  if [ "$(cat "build/ci-$tag.status" 2>/dev/null)" = "0" ]; then
    passed=$((passed + 1))
    echo "=== $name passed"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "=== $name FAILED"
  fi
}

SIGNOFF_CHECKS="${SIGNOFF_CHECKS:-lock,design,bench,coverage,mutants}"

mkdir -p build
rm -f build/ci-rdc1200-*.status build/ci-rdc-compact-*.status build/ci-rdc-parity-*.status build/ci-rdc-lowpower-*.status
make eco18-source > /dev/null
make rdc-parity-source > /dev/null
make rdc-lowpower-source > /dev/null
background_step rdc1200-function rdc1200_function
background_step rdc1200-flow rdc1200_flow
background_step rdc-compact-function compact_function
background_step rdc-compact-flow compact_flow
background_step rdc-parity-function parity_function
background_step rdc-parity-flow parity_flow
background_step rdc-lowpower-function lowpower_function
background_step rdc-lowpower-flow lowpower_flow

step "reference model self-test" make model-selftest
step "reference model self-test of the parity derivative" make rdc-parity-model-selftest
step "sign-off $SIGNOFF_CHECKS" signoff_function
step "sign-off $SIGNOFF_CHECKS of the 1.1 ECO" eco_function
step "sign-off $SIGNOFF_CHECKS of the 1.2 ECO" eco12_function
step "sign-off $SIGNOFF_CHECKS of the 1.8 ECO" eco18_function
step "the 1.8 test fails on the 1.2 RTL" make eco18-unmended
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
collect_step rdc1200-function "sign-off lock,design,bench of the 1.2 GHz grade"
collect_step rdc1200-flow "synthesis to global placement of the 1.2 GHz grade, floorplan check and early sign-off"
collect_step rdc-compact-function "sign-off lock,design,bench of the compact derivative"
collect_step rdc-compact-flow "synthesis to global placement of the compact derivative, floorplan check and early sign-off"
collect_step rdc-parity-function "sign-off lock,design,bench,mutants of the parity derivative"
collect_step rdc-parity-flow "synthesis to global placement of the parity derivative, floorplan check and early sign-off"
collect_step rdc-lowpower-function "sign-off lock,design,bench,mutants of the power-recovered derivative"
collect_step rdc-lowpower-flow "synthesis to global placement of the power-recovered derivative, floorplan check and early sign-off"
step "the 1.2 GHz grade's floorplan check refuses the unbalanced chains of 1.0 and a bypassed lockup latch" make rdc1200-check-floorplan-bad
step "the 1.2 GHz grade's scan order refuses a bypassed lockup latch" make rdc1200-scan-order-bad

for name in "${failures[@]}"; do
  echo "failed: $name"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
