#!/usr/bin/env bash
# Registers and outputs whose next state differs between two synthesized
# netlists of bam, by eqcheck with the registers paired by name
#   tools/eco_cones.sh BEFORE AFTER WORK
# Writes WORK/changed.txt, one register a line. The first pass must end as
# not equivalent (exit 1) with its points listed, and the second, with those
# registers cut, as equivalent (exit 0); any other ending fails.
set -euo pipefail

before=$(realpath "$1")
after=$(realpath "$2")
work=$3
threads=${THREADS:-4}
budget=${EQUIV_BUDGET:-600}
libdir=$FLOW_HOME/platforms/asap7/lib/NLDM

# eqcheck refuses a path through a link and inputs in its own folder
rm -rf "$work"
mkdir -p "$work/in/libs"
work=$(realpath "$work")
cd "$work"
cp "$before" in/before.v
cp "$after" in/after.v

for lib in $libdir/asap7sc7p5t_*_*VT_SS_nldm_*.lib* $libdir/fakeram_256x128.lib $libdir/fakeram_256x64.lib $libdir/fakeregfile_64x64.lib; do
  name=$(basename "$lib" .gz)
  case $lib in
    *.gz) zcat "$lib" > "in/libs/$name" ;;
    *) cp "$lib" "in/libs/$name" ;;
  esac
done
libs=$(ls in/libs/*.lib)

# Registers are paired by name and compared from the first cycle
write_job() {
  echo "input_paths: ['$1', '$2']"
  echo "verilog_design1_top: 'bam'"
  echo "verilog_design2_top: 'bam'"
  echo "liberty_files: [$(echo $libs | sed "s/\([^ ]*\)/'\1'/g; s/ /, /g")]"
  echo "mode: strict"
  echo "registers: paired"
  echo "clock: ['clk', 'pclk']"
  echo "control_rule: off"
  echo "threads: $threads"
  echo "budget_wall_s: $budget"
  echo "max_reported_differences: 1000"
  echo "report_json: '$3'"
  echo "log_file: '${3%.json}_equiv.log'"
}

# First pass: the points that differ, found by eqcheck's search
write_job in/before.v in/after.v first.json > first.yaml
status=0
eqcheck --config first.yaml > first.log 2>&1 || status=$?
tail -n 3 first.log
if [ "$status" -ne 1 ]; then
  echo "eco_cones: the first pass ended with exit $status, not as not equivalent"
  exit 1
fi
python3 - first.json changed.txt <<'PY'
import json, sys
report = json.load(open(sys.argv[1]))
points = sorted({item['golden'].rsplit(':', 1)[0] for item in report['comparison']['differences']})
assert points, 'no point listed'
open(sys.argv[2], 'w').write(''.join(point + '\n' for point in points))
PY

# Second pass: with those registers' data inputs cut in both netlists, the two
# must be proved equal, so that nothing else changed
python3 - changed.txt in/before.v in/after.v in/before_cut.v in/after_cut.v <<'PY'
import re, sys
names = [line.strip() for line in open(sys.argv[1]) if line.strip()]
for source, target in ((sys.argv[2], sys.argv[4]), (sys.argv[3], sys.argv[5])):
    text = open(source).read()
    for name in names:
        pattern = re.compile(r'(\\' + re.escape(name) + r'\s+\((?:(?!\);).)*?\.D\()([^()]*)(\))', re.S)
        text, count = pattern.subn(r"\g<1>1'b0\g<3>", text, count=1)
        assert count == 1, f'{source}: {name} not found'
    open(target, 'w').write(text)
PY
write_job in/before_cut.v in/after_cut.v second.json > second.yaml
status=0
eqcheck --config second.yaml > second.log 2>&1 || status=$?
tail -n 3 second.log
if [ "$status" -ne 0 ]; then
  echo "eco_cones: with the listed points cut, the netlists are not proved equal (exit $status)"
  exit 1
fi
echo "eco_cones: $(wc -l < changed.txt) registers changed, every other point proved equal"
cat changed.txt
