#!/usr/bin/env bash
# Placed or routed netlist against the synthesized one, gate to gate, by eqcheck
#   tools/equiv_layout.sh DATABASE SYNTHESIZED WORK
set -euo pipefail

database=$(realpath "$1")
synthesized=$(realpath "$2")
work=$3
layout=${LAYPNR:-/usr/local/bin/laypnr}
threads=${THREADS:-4}
budget=${EQUIV_BUDGET:-300}
libdir=$FLOW_HOME/platforms/asap7/lib/NLDM

# eqcheck refuses a path through a link and inputs in its own folder
rm -rf "$work"
mkdir -p "$work/in/libs"
work=$(realpath "$work")
cd "$work"

# Netlist of the database without taps and fill
"$layout" -exit -no_init -threads "$threads" <(echo "read_db $database; write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $work/layout.v") > layout.log 2>&1

# Scan outputs off both sides: synthesis ties them low and the layout drives
# them from the chains
python3 - "$synthesized" in/synthesized.v layout.v in/layout.v <<'PY'
import re, sys
def strip(source, target):
    text = open(source).read()
    text, ports = re.subn(r',\s*scan_out\)', ')', text, count=1)
    if not ports:
        text, ports = re.subn(r'\n\s*scan_out,', '\n', text, count=1)
    text, outputs = re.subn(r'\n\s*output \[15:0\] scan_out;', '\n  wire [15:0] scan_out;', text, count=1)
    assert ports == 1 and outputs == 1, f'{source}: scan_out not found'
    open(target, 'w').write(text)
strip(sys.argv[1], sys.argv[2])
strip(sys.argv[3], sys.argv[4])
PY

for lib in $libdir/asap7sc7p5t_*_*VT_SS_nldm_*.lib* $libdir/fakeram_256x128.lib $libdir/fakeram_256x64.lib $libdir/fakeregfile_64x64.lib; do
  name=$(basename "$lib" .gz)
  case $lib in
    *.gz) zcat "$lib" > "in/libs/$name" ;;
    *) cp "$lib" "in/libs/$name" ;;
  esac
done
libs=$(ls in/libs/*.lib)

# Registers keep their names from synthesis through placement and routing, so
# they are paired by name and compared from the first cycle. scan_en at 0
# holds every scan flop on its functional input. Both clocks are listed, so
# the pulse guards are off.
{
  echo "input_paths: ['in/synthesized.v', 'in/layout.v']"
  echo "verilog_design1_top: 'bam'"
  echo "verilog_design2_top: 'bam'"
  echo "liberty_files: [$(echo $libs | sed "s/\([^ ]*\)/'\1'/g; s/ /, /g")]"
  echo "mode: strict"
  echo "registers: paired"
  echo "clock: ['clk', 'pclk']"
  echo "control_rule: off"
  echo "constants: {scan_en: 0}"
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
