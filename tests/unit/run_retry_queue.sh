#!/bin/sh
# Build and run the retry queue unit bench for each count of short-form positions, extra arguments go to the bench
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/unit/retry_queue}
jobs=${JOBS:-2}
mkdir -p "$build"

# The package fixes SHORT_POSITIONS. The other counts that the record format
# allows are built from a copy of the package with the value replaced.
total_passed=0
for positions in ${POSITIONS:-2 3 4 5}; do
  mkdir -p "$build/k$positions"
  sed "s/localparam int SHORT_POSITIONS = [0-9]*;/localparam int SHORT_POSITIONS = $positions;/" \
    "$root/rtl/bam_pkg.sv" > "$build/k$positions/bam_pkg.sv"
  grep -q "SHORT_POSITIONS = $positions;" "$build/k$positions/bam_pkg.sv" || {
    echo "SHORT_POSITIONS not found in the package"
    exit 1
  }

  verilator --binary --timing --assert -j "$jobs" -Wno-fatal -Wno-UNUSEDPARAM \
    --timescale 1ns/1ps --top-module bam_retry_queue_tb -Mdir "$build/k$positions" \
    "$build/k$positions/bam_pkg.sv" \
    "$root/rtl/bam_rf_64x64.sv" \
    "$root/rtl/bam_retry_queue.sv" \
    "$root/sim/fakeregfile_64x64.v" \
    "$root/tests/unit/bam_retry_queue_tb.sv" > "$build/k$positions/build.log" 2>&1 || {
    cat "$build/k$positions/build.log"
    exit 1
  }

  status=0
  "$build/k$positions/Vbam_retry_queue_tb" +verilator+quiet "$@" > "$build/k$positions/run.log" 2>&1 || status=$?
  grep -v '^- ' "$build/k$positions/run.log" | sed "s/^/K=$positions: /"
  [ "$status" -eq 0 ] && grep -q '^[0-9]* passed, 0 failed$' "$build/k$positions/run.log" || exit 1
  passed=$(sed -n 's/^\([0-9]*\) passed, 0 failed$/\1/p' "$build/k$positions/run.log")
  total_passed=$((total_passed + passed))
done

echo "$total_passed passed, 0 failed"
