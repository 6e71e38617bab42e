#!/usr/bin/env bash
# Integration checks

set -uo pipefail
cd "$(dirname "$0")/.."

threads="${THREADS:-8}"
out="build/ci"
mkdir -p "$out"
passed=0
failed=0

# Run one step, log it and count it
step() {
  local name="$1"
  shift
  local log="$out/$name.log"
  local start=$SECONDS
  if "$@" >"$log" 2>&1; then
    echo "ci: PASS $name ($((SECONDS - start)) s)"
    tail -n 3 "$log" | sed 's/^/    /'
    return 0
  fi
  echo "ci: FAIL $name ($((SECONDS - start)) s), log in $log"
  tail -n 30 "$log" | sed 's/^/    /'
  return 1
}

# Function of the bank: bench, coverage and mutants
bank_function() {
  step sbs_bank-function signoff run signoff/sbs_bank.toml --only lock,design,bench,coverage,mutants -j 4 --out "$out/sbs_bank-function"
}

# Function of the top: bench, coverage and mutants
top_function() {
  step sbs-function signoff run signoff/sbs.toml --only lock,design,bench,coverage,mutants -j 4 --out "$out/sbs-function"
}

# Bank flow through placement, then its constraints and floorplan targets
bank_flow() {
  step sbs_bank-place make place-bank THREADS=4 &&
  step sbs_bank-early signoff run signoff/sbs_bank.toml --early build/pnr/sbs_bank/9_place.odb -j 4 --out "$out/sbs_bank-early" &&
  step sbs_bank-floorplan make check-floorplan &&
  step sbs_bank-floorplan-bad make check-floorplan-fail &&
  step signoff-step-bad make signoff-step-fail &&
  step metal-spacing-bad make metal-spacing-fail
}

# Top synthesis and its constraints
top_early() {
  step sbs-synth make synth-top THREADS=4 &&
  step sbs-early signoff run signoff/sbs.toml --early build/synth/sbs/synth.v -j 4 --out "$out/sbs-early"
}

# Function of the service-class ECO at both levels, on the patched sources
eco_function() {
  step eco-sources make eco-src &&
  step sbs_bank_eco-function signoff run signoff/sbs_bank_eco.toml --only lock,design,bench,coverage,mutants -j 4 --out "$out/sbs_bank_eco-function" &&
  step sbs_eco-function signoff run signoff/sbs_eco.toml --only lock,design,bench,coverage,mutants -j 4 --out "$out/sbs_eco-function"
}

echo "ci: starting with $threads threads"
bank_function > "$out/group1.txt" &
first=$!
top_function > "$out/group2.txt" &
second=$!
( bank_flow && top_early ) > "$out/group3.txt" &
third=$!
eco_function > "$out/group4.txt" &
fourth=$!
wait $first $second $third $fourth

# Collect the verdicts
cat "$out"/group1.txt "$out"/group2.txt "$out"/group3.txt "$out"/group4.txt
passed=$(cat "$out"/group*.txt | grep -c '^ci: PASS' || true)
failed=$(cat "$out"/group*.txt | grep -c '^ci: FAIL' || true)
expected=13
if [ $((passed + failed)) -ne $expected ]; then
  failed=$((expected - passed))
  echo "ci: $((expected - passed)) steps did not run because an earlier one failed"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
