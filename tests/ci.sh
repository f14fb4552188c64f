#!/usr/bin/env bash
# Checks run on every landing
set -uo pipefail
cd "$(dirname "$0")/.."

top=dmx_top
log_dir=build/ci
rm -rf "$log_dir"
mkdir -p "$log_dir"

# Run one step, keep its log, and record its result
step() {
  local name=$1
  shift
  local log="$log_dir/${name// /_}.log"
  local start=$SECONDS
  echo "ci: $name"
  if "$@" > "$log" 2>&1; then
    echo "passed $name" >> "$log_dir/results"
    echo "ci: $name passed in $((SECONDS - start)) s"
  else
    echo "failed $name" >> "$log_dir/results"
    tail -25 "$log" | sed "s/^/ci: $name: /"
    echo "ci: $name FAILED in $((SECONDS - start)) s, log in $log"
    return 1
  fi
}

# Check revision A's sources
sources_a() {
  step "model self-test" python3 tests/model/test_model.py
  step "unit tests" tests/unit/run_unit.sh
  step "unit test faults" tests/unit/run_unit.sh --faults
  step "self-test faults and shift" python3 tests/mbist/run_faults.py
  step "bus reset at power-up" make power-up
  step "late synchronizers" python3 tests/crossing/run_late_sync.py
  step "lint" make lint
  step "sign-off function" signoff run signoff/$top.toml -j 4 --only lock,design,bench,coverage,mutants --out build/signoff/ci
}

# Check revision B's patched sources and its bench
sources_b() {
  step "revision B sources" make sources REVISION=B
  step "revision B lint" make lint REVISION=B
  step "revision B sign-off function" signoff run signoff/${top}_eco.toml -j 4 --only lock,design,bench,coverage,mutants --out build/signoff/ci_eco
  step "revision B bench on faulty copies" python3 tests/bench/run_faulty_b.py
}

# Check the 160 MHz grade's sources and revision A's bench at its period
sources_grade() {
  step "grade lint" make lint GRADE=160
  step "grade sign-off function" signoff run signoff/${top}_160.toml -j 4 --only lock,design,bench,coverage,mutants --out build/signoff/ci_160
}

# Take a layout through placement and hold it to its targets
placed() {
  local label=$1 layout=$2 config=$3
  local place_dir=build/pnr
  [ -n "$layout" ] && place_dir=build/$layout/pnr
  step "${label}placement" make pnr-place LAYOUT=$layout || return 1
  step "${label}floorplan check" make pnr-check LAYOUT=$layout
  step "${label}equivalence of the placed netlist" make equiv LAYOUT=$layout NETLIST=$place_dir/6_dplace.v \
      EQ_DIR=build/eq_placed${layout:+_$layout}
  step "${label}sign-off early" signoff run signoff/$config.toml --early $place_dir/6_dplace.def \
      --out build/signoff/ci_early${layout:+_$layout}
}

# Synthesize once, then place revision A and the compact derivative side by side
layouts() {
  step "synthesis" make synth || return 1
  step "base synthesis unchanged" make base-synth-check
  placed "" "" "$top" &
  placed "compact " compact "${top}_compact" &
  wait
}

sources_a &
sources_b &
sources_grade &
layouts &
wait

# A step that a failure before it left out counts as a failure too
expected=24
passed=$(grep -c '^passed' "$log_dir/results")
failed=$(grep -c '^failed' "$log_dir/results")
grep '^failed' "$log_dir/results" | sed 's/^failed /ci: failed: /'
echo "$passed passed, $failed failed, $((expected - passed - failed)) not run"
[ "$failed" -eq 0 ] && [ "$passed" -eq "$expected" ]
