#!/usr/bin/env bash
# Equivalence of a placed or routed database with the RTL, by eqcheck
#   tools/equiv.sh DATABASE STAGES WORK [--break]
# STAGES is the folder of synthesize -stages. With --break one gate of the
# netlist is changed first, and the check must then find a difference.
set -euo pipefail

database=$(realpath "$1")
stages=$(realpath "$2")
work=$3
broken=${4:-}
root=$(cd "$(dirname "$0")/.." && pwd)
layout=${LAYPNR:-/usr/local/bin/laypnr}
lanes=${LANES:-4}
threads=${THREADS:-8}
libdir=$FLOW_HOME/platforms/asap7/lib/NLDM

# eqcheck refuses a path through a link and inputs in its own folder, so it
# runs in the real folder with its inputs one folder below
rm -rf "$work"
mkdir -p "$work/in/libs"
work=$(realpath "$work")
cd "$work"

# Netlist of the database, without taps and fill, and a copy with the scan
# outputs taken off, since the RTL ties them low
"$layout" -exit -no_init -threads 4 <(echo "read_db $database; write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $work/netlist.v") > netlist.log 2>&1
python3 - netlist.v in/netlist.v "$broken" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
text = re.sub(r'\n\s*scan_out,', '\n', text, count=1)
text = re.sub(r'\n\s*output \[15:0\] scan_out;', '\n wire [15:0] scan_out;', text, count=1)
if sys.argv[3] == '--break':
    text, count = re.subn(r'\bNAND2x1_ASAP7_75t_R\b', 'NOR2x1_ASAP7_75t_R', text, count=1)
    assert count == 1, 'no NAND2x1 to change'
open(sys.argv[2], 'w').write(text)
PY

# Libraries, unpacked
for lib in $libdir/asap7sc7p5t_*_*VT_SS_nldm_*.lib* $libdir/fakeram_256x128.lib $libdir/fakeram_256x64.lib $libdir/fakeregfile_64x64.lib; do
  name=$(basename "$lib" .gz)
  case $lib in
    *.gz) zcat "$lib" > "in/libs/$name" ;;
    *) cp "$lib" "in/libs/$name" ;;
  esac
done
macro_libs="in/libs/fakeram_256x128.lib in/libs/fakeram_256x64.lib in/libs/fakeregfile_64x64.lib"
libs="$(ls in/libs/asap7sc7p5t_*.lib) $macro_libs"

# Reference from the RTL, without the scan outputs. The clock gate wrapper
# holds the kit's gate, so the cell libraries come first and the macros last.
rtl=$(cd "$root" && python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
(cd "$root" && gatesyn ref --top bam -G LANES=$lanes $(for lib in $libs; do echo --lib "$work/$lib"; done) \
  --remove-port scan_out --findings "$work/in/findings.txt" -o "$work/in/ref.v" $rtl) > ref.log 2>&1
cp -r "$stages" in/stages

# Both clocks are listed, so the pulse guards are off, and scan_en holds the
# flip-flops on their functional inputs. Both resets are held for their
# minimum of four periods, from which the registers can be related.
{
  echo "input_paths:"
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"
  echo "  - ['in/netlist.v', 'in/ref.v.boxes']"
  echo "verilog_design1_top: 'bam'"
  echo "verilog_design2_top: 'bam'"
  echo "liberty_files: [$(echo $libs | sed "s/\([^ ]*\)/'\1'/g; s/ /, /g")]"
  echo "mode: replace"
  echo "golden_x: free"
  echo "coarse_cells: true"
  echo "clock: ['clk', 'pclk']"
  echo "control_rule: off"
  echo "constants: {scan_en: 0}"
  echo "reset: {rst_n: 0, presetn: 0}"
  echo "reset_cycles: 4"
  echo "hints: ['in/stages']"
  echo "threads: $threads"
  echo "budget_wall_s: 1800"
  echo "report_json: 'report.json'"
  echo "log_file: 'equiv.log'"
} > job.yaml

status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
tail -n 5 run.log
echo "equivalence: exit $status"
exit $status
