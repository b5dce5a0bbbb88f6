#!/usr/bin/env bash
# Scan shift simulation of a placed or routed database: every chain shifts a
# pattern at the scan period and is checked at scan_out
#   tools/scan_shift.sh DATABASE WORK_FOLDER
set -euo pipefail

database=$1
work=$2
root=$(cd "$(dirname "$0")/.." && pwd)
mkdir -p "$work"
work=$(cd "$work" && pwd)
layout=${LAYPNR:-/usr/local/bin/laypnr}

# Netlist and chain lengths from the database
"$layout" -exit -no_init -threads 4 <(echo "read_db $database; write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $work/netlist.v") > "$work/netlist.log" 2>&1
# SCAN_CHAINS_FROM takes the lengths of another run, so that a damaged
# netlist is simulated against the chains it should have
chains_ok=1
if ! SCAN_DB=$database "$layout" -exit -no_init -threads 4 "$root/scripts/scan_chains.tcl" > "$work/chains.log" 2>&1; then
  grep -E "broken|FAIL" "$work/chains.log" || tail -n 5 "$work/chains.log"
  chains_ok=0
fi
lengths_from=${SCAN_CHAINS_FROM:-$work/chains.log}
lengths=$(awk '/^chain [0-9]+ length/ {printf "+length%s=%s +invert%s=%s ", $2, $4, $2, $6}' "$lengths_from")
if [ $chains_ok = 0 ] && [ -z "${SCAN_CHAINS_FROM:-}" ]; then
  echo "SCAN FAIL chains"
  exit 1
fi

# Cell models from the slow Liberty views, the clock gate and memories from sim/
libs=$(python3 -c 'import glob,os; d=os.environ["FLOW_HOME"]+"/platforms/asap7/lib/NLDM"; print(" ".join(sorted(glob.glob(d+"/asap7sc7p5t_*_*VT_SS_nldm_*.lib*"))))')
mkdir -p "$work/libs"
for lib in $libs; do
  name=$(basename "$lib" .gz)
  case $lib in
    *.gz) zcat "$lib" > "$work/libs/$name" ;;
    *) cp "$lib" "$work/libs/$name" ;;
  esac
done
yosys -q -p "read_liberty -ignore_miss_func -ignore_miss_dir $(ls "$work"/libs/*.lib | tr '\n' ' '); write_verilog -noattr $work/cells.v" > "$work/cells.log" 2>&1

# Four-state simulation from an unknown start, with no delays
poppy sim -v "$work/cells.v" -v "$root/sim/ICGx1_ASAP7_75t_R.v" \
  -v "$root/sim/fakeram_256x128.v" -v "$root/sim/fakeram_256x64.v" -v "$root/sim/fakeregfile_64x64.v" \
  "$work/netlist.v" "$root/tests/scan/scan_shift_tb.sv" --top scan_shift_tb -nospecify $lengths > "$work/sim.log" 2>&1 || true
grep -E "^SCAN (PASS|FAIL)|mismatch" "$work/sim.log" | head -5
grep -q "^SCAN PASS" "$work/sim.log" && [ $chains_ok = 1 ]
