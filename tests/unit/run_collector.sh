#!/bin/sh
# Build and run the collector unit bench, extra arguments go to the bench
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/unit/collector}
mkdir -p "$build"

verilator --binary --timing --assert -j 1 -Wno-fatal -Wno-UNUSEDPARAM \
  --timescale 1ns/1ps --top-module bam_collector_tb -Mdir "$build" \
  "$root/rtl/bam_pkg.sv" \
  "$root/rtl/bam_clock_gate.sv" \
  "$root/rtl/bam_collector_buffer.sv" \
  "$root/rtl/bam_collector_slots.sv" \
  "$root/rtl/bam_collector_judge.sv" \
  "$root/rtl/bam_collector_encode.sv" \
  "$root/rtl/bam_collector_emit.sv" \
  "$root/rtl/bam_collector_clears.sv" \
  "$root/rtl/bam_collector_spill.sv" \
  "$root/rtl/bam_collector_finish.sv" \
  "$root/rtl/bam_collector.sv" \
  "$root/sim/ICGx1_ASAP7_75t_R.v" \
  "$root/tests/unit/bam_collector_tb.sv" > "$build/build.log" 2>&1 || {
  cat "$build/build.log"
  exit 1
}

status=0
"$build/Vbam_collector_tb" +verilator+quiet "$@" > "$build/run.log" 2>&1 || status=$?
grep -v '^- ' "$build/run.log"
[ "$status" -eq 0 ] && grep -q '^[0-9]* passed, 0 failed$' "$build/run.log"
