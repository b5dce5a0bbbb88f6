#!/bin/sh
# Build and run the dispatcher and bank unit bench, extra arguments go to the bench.
# LANES sets the lane count (4 as built), JOBS the build's parallel jobs.
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/unit/bank_latency}
mkdir -p "$build"

verilator --binary --timing --assert -j "${JOBS:-2}" -Wno-fatal -Wno-UNUSEDPARAM \
  --timescale 1ns/1ps --top-module bam_bank_latency_tb -Mdir "$build" -GLANES="${LANES:-4}" \
  "$root/rtl/bam_pkg.sv" \
  "$root/rtl/bam_clock_gate.sv" \
  "$root/rtl/bam_sram_256x128.sv" \
  "$root/rtl/bam_dispatch.sv" \
  "$root/rtl/bam_bank.sv" \
  "$root/sim/fakeram_256x128.v" \
  "$root/sim/ICGx1_ASAP7_75t_R.v" \
  "$root/tests/unit/bam_bank_latency_tb.sv" > "$build/build.log" 2>&1 || {
  cat "$build/build.log"
  exit 1
}

status=0
"$build/Vbam_bank_latency_tb" +verilator+quiet "$@" > "$build/run.log" 2>&1 || status=$?
grep -v '^- ' "$build/run.log"
[ "$status" -eq 0 ] && grep -q '^[0-9]* passed, 0 failed$' "$build/run.log"
