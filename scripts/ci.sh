#!/usr/bin/env bash
# Continuous-integration checks, one line each, then the count of passes and
# failures. Every step runs even after a failure, so one run shows them all.
set -u

cd "$(dirname "$0")/.."
build=${BUILD:-build}
mkdir -p "$build/ci"
passed=0
failed=0

step() {
  local name=$1
  shift
  local started=$SECONDS
  if "$@" > "$build/ci/$name.log" 2>&1; then
    echo "PASS  $name ($((SECONDS - started)) s)"
    passed=$((passed + 1))
  else
    echo "FAIL  $name ($((SECONDS - started)) s), see $build/ci/$name.log"
    tail -n 15 "$build/ci/$name.log" | sed 's/^/      /'
    failed=$((failed + 1))
  fi
}

# Sign-off of the sources: lock, design, bench, coverage and mutants. A pending
# row keeps a known miss open without failing the step.
signoff_sources() {
  rm -rf "$build/ci-signoff"
  signoff run signoff/bam.toml --only "$CI_SIGNOFF_CHECKS" --out "$build/ci-signoff"
}
CI_SIGNOFF_CHECKS=${CI_SIGNOFF_CHECKS:-lock,design,bench,coverage,mutants}

step signoff-sources signoff_sources

step unit-bank-latency tests/unit/run_bank_latency.sh
step unit-bank-latency-bad bash -c '! tests/unit/run_bank_latency.sh +expect_latency=4 +expect_bank=9'
step unit-retry-queue tests/unit/run_retry_queue.sh
step unit-retry-queue-bad bash -c '! POSITIONS=2 tests/unit/run_retry_queue.sh +expect_fault=5000'
step unit-collector tests/unit/run_collector.sh
step unit-collector-bad bash -c '! tests/unit/run_collector.sh +expect_latency=6'
step place make place
step check-floorplan make check-floorplan
step check-floorplan-bad make check-floorplan-bad
step signoff-early make signoff-early
# Synthesis against the RTL, then the placed netlist against synthesis, each
# with a changed gate that the check must find
step equiv-synth make equiv-synth
step equiv-synth-bad make equiv-synth-bad
step equiv-layout make equiv-layout
step equiv-layout-bad make equiv-layout-bad
step scan-shift make scan-sim
step scan-shift-bad make scan-sim-bad
step four-state tools/sim_four_state.sh

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
