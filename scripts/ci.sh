#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

variant=$(awk '$1 == "FLOW_VARIANT" && $2 == "?=" { print $3 }' Makefile)
results=build/flow/results/ihp-sg13g2/pteropod_fes/$variant
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  echo "==== $name"
  if "$@"; then
    passed=$((passed + 1))
    echo "==== $name: pass"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "==== $name: FAIL"
  fi
}

# A run that ends in SIGNOFF FAIL or ERROR exits non-zero; OPEN and PARTIAL are taken.
signoff_verdict() {
  local log=$1
  shift
  signoff run signoff/pteropod_fes.toml "$@" 2>&1 | tee "$log"
  local status=${PIPESTATUS[0]}
  grep -q "^SIGNOFF \(PASS\|OPEN\|PARTIAL\)" "$log" && [ "$status" -eq 0 ]
}

mkdir -p build/ci

step "reference model self-test" bash -c "cd model && python3 -m unittest -v test_model"
step "signoff lock, design, bench, coverage, mutants" \
  signoff_verdict build/ci/signoff_function.log --only lock,design,bench,coverage,mutants --out build/ci/signoff_function
step "four-state simulation" scripts/four_state_sim.sh
step "table macro pins under a chip reset" scripts/table_pins_sim.sh
for proof in tests/formal/*_equiv.sh; do
  step "formal equivalence: $(basename "$proof" .sh)" "$proof"
done
step "kit rules check on a bad and a good layout" make kit-rules-bad
step "flow through placement" make place NUM_CORES="${NUM_CORES:-8}"
step "signoff early on the placed database" \
  signoff_verdict build/ci/signoff_early.log --early "$results/3_place.odb" --out build/ci/signoff_early
step "signoff crossings on the placed database" \
  signoff_verdict build/ci/signoff_crossings.log --only crossings -D results="$results" -D database=3_place \
  --out build/ci/signoff_crossings
step "floorplan targets" make check-floorplan
step "scan chains" make check-scan
step "clock gate groups of the synthesized netlist" python3 scripts/gate_groups.py "$results/1_2_yosys.v"
step "reset slew on the placed database" make check-reset-slew
step "slew reading of the ECO query on the placed database" make eco-slew-test
step "kit rules on the placed database" \
  bash -c "make placed-gds NUM_CORES='${NUM_CORES:-8}' && make check-kit-rules KIT_RULES_GDS=build/kit_rules/3_place.gds"
step "spare cells on the placed database" env ODB="$results/3_place.odb" openroad -no_init -no_splash -exit scripts/check_spares.tcl

echo
for name in "${failures[@]}"; do
  echo "failed: $name"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
