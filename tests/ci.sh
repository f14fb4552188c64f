#!/usr/bin/env bash
# Checks run on every landing
set -uo pipefail
cd "$(dirname "$0")/.."

top=dmx_top
log_dir=build/ci
mkdir -p "$log_dir"
passed=0
failed=0
failures=()

# Run one step, keep its log, and count it
step() {
  local name=$1
  shift
  local log="$log_dir/${name// /_}.log"
  local start=$SECONDS
  echo "ci: $name"
  if "$@" > "$log" 2>&1; then
    passed=$((passed + 1))
    echo "ci: $name passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    tail -25 "$log"
    echo "ci: $name FAILED in $((SECONDS - start)) s, log in $log"
  fi
}

# Check the sources
step "model self-test" python3 tests/model/test_model.py
step "unit tests" tests/unit/run_unit.sh
step "unit test faults" tests/unit/run_unit.sh --faults
step "lint" make lint
step "sign-off function" signoff run signoff/$top.toml -j 8 --only lock,design,bench,coverage,mutants --out build/signoff/ci

# Check revision B's patched sources and its bench
step "revision B sources" make sources REVISION=B
step "revision B lint" make lint REVISION=B
step "revision B sign-off function" signoff run signoff/${top}_eco.toml -j 8 --only lock,design,bench,coverage,mutants --out build/signoff/ci_eco

# Check the 160 MHz grade's sources and revision A's bench at its period
step "grade lint" make lint GRADE=160
step "grade sign-off function" signoff run signoff/${top}_160.toml -j 8 --only lock,design,bench,coverage,mutants --out build/signoff/ci_160

# Take the design through placement and hold it to its targets
step "synthesis" make synth
step "base synthesis unchanged" make base-synth-check
step "placement" make pnr-place
step "floorplan check" make pnr-check
step "equivalence of the placed netlist" make equiv NETLIST=build/pnr/6_dplace.v
step "sign-off early" signoff run signoff/$top.toml --early build/pnr/6_dplace.def

for name in "${failures[@]}"; do
  echo "ci: failed: $name"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
