#!/usr/bin/env bash
# Synthesized netlist against the RTL, by eqcheck with the stages of gatesyn
#   tools/equiv_synth.sh NETLIST STAGES WORK
set -euo pipefail

netlist=$(realpath "$1")
stages=$(realpath "$2")
work=$3
root=$(cd "$(dirname "$0")/.." && pwd)
lanes=${LANES:-3}
threads=${THREADS:-4}
budget=${EQUIV_BUDGET:-900}
libdir=$FLOW_HOME/platforms/asap7/lib/NLDM

# eqcheck refuses a path through a link and inputs in its own folder
rm -rf "$work"
mkdir -p "$work/in/libs"
work=$(realpath "$work")
cd "$work"

# The RTL ties the scan outputs low and synthesis keeps them, so they come off
# the netlist as they come off the reference
python3 - "$netlist" in/netlist.v <<'PY'
import re, sys
text = open(sys.argv[1]).read()
text, ports = re.subn(r',\s*scan_out\)', ')', text, count=1)
text, outputs = re.subn(r'\n\s*output \[15:0\] scan_out;', '\n  wire [15:0] scan_out;', text, count=1)
assert ports == 1 and outputs == 1, 'scan_out not found'
open(sys.argv[2], 'w').write(text)
PY

for lib in $libdir/asap7sc7p5t_*_*VT_SS_nldm_*.lib* $libdir/fakeram_256x128.lib $libdir/fakeram_256x64.lib $libdir/fakeregfile_64x64.lib; do
  name=$(basename "$lib" .gz)
  case $lib in
    *.gz) zcat "$lib" > "in/libs/$name" ;;
    *) cp "$lib" "in/libs/$name" ;;
  esac
done
macro_libs="in/libs/fakeram_256x128.lib in/libs/fakeram_256x64.lib in/libs/fakeregfile_64x64.lib"
libs="$(ls in/libs/asap7sc7p5t_*.lib) $macro_libs"

# Reference from the RTL. The clock gate wrapper holds the kit's gate, so the
# cell libraries come first and the macros last.
rtl=$(cd "$root" && python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
(cd "$root" && gatesyn ref --top bam -G LANES=$lanes $(for lib in $libs; do echo --lib "$work/$lib"; done) \
  --remove-port scan_out --findings "$work/in/findings.txt" -o "$work/in/ref.v" $rtl) > ref.log 2>&1
cp -r "$stages" in/stages

# Both clocks are listed, so the pulse guards are off, and scan_en holds the
# flip-flops on their functional inputs. Both resets are held for their
# minimum of four periods, from which the registers can be related.
#
# The reference holds x where the RTL reads past the end of an array (SV-276),
# and synthesis may put any value there. Such an x is taken as don't care,
# because under golden_x: free the netlist must match every value of it and
# no relation between the registers is found.
{
  echo "input_paths:"
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"
  echo "  - ['in/netlist.v', 'in/ref.v.boxes']"
  echo "verilog_design1_top: 'bam'"
  echo "verilog_design2_top: 'bam'"
  echo "liberty_files: [$(echo $libs | sed "s/\([^ ]*\)/'\1'/g; s/ /, /g")]"
  echo "mode: replace"
  echo "golden_x: dont_care"
  echo "coarse_cells: true"
  echo "clock: ['clk', 'pclk']"
  echo "control_rule: off"
  echo "constants: {scan_en: 0}"
  echo "reset: {rst_n: 0, presetn: 0}"
  echo "reset_cycles: 4"
  echo "hints: ['in/stages']"
  echo "threads: $threads"
  echo "budget_wall_s: $budget"
  echo "report_json: 'report.json'"
  echo "log_file: 'equiv.log'"
} > job.yaml

status=0
started=$SECONDS
eqcheck --config job.yaml > run.log 2>&1 || status=$?
tail -n 5 run.log
echo "equivalence: exit $status after $((SECONDS - started)) s"
exit $status
