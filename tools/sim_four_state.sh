#!/usr/bin/env bash
# Four-state check of the control outputs after reset, and the three reset
# runs from random start states, both in Poppy.
#   tools/sim_four_state.sh [extra plusargs for every run]
# FOUR_STATE_DESIGN names another design description (the patched copy's),
# and FOUR_STATE_WORK its folder.
# Seen to fail: +xcheck_early fails xcheck, +assert_on_edge=0 fails seed 1.
set -u

cd "$(dirname "$0")/.."
work=${FOUR_STATE_WORK:-build/four_state}
design_file=${FOUR_STATE_DESIGN:-design.json}
mkdir -p "$work"

# Sources from design.json, with the macro models and the kit's clock gate
python3 - "$design_file" > "$work/files.f" <<'EOF'
import json, sys
design = json.load(open(sys.argv[1]))
lines = ["+incdir+%s" % d for d in design["bench"]["inc"]]
lines += design["files"]
lines += ["sim/fakeram_256x128.v", "sim/fakeram_256x64.v", "sim/fakeregfile_64x64.v"]
lines += design["bench"]["files"]
print("\n".join(lines))
EOF
cells="$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
period=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' "$design_file")
status=0

run() {
  local name=$1
  shift
  poppy sim -f "$work/files.f" -v "$cells" --top bam_tb "$@" +period_ns="$period" > "$work/$name.log" 2>&1
  local code=$?
  local last
  last=$(grep -E '^BENCH (PASS|FAIL)' "$work/$name.log" | tail -n 1)
  if [ $code -ne 0 ] || [ "$last" != "BENCH PASS" ] || grep -q "unknown control output" "$work/$name.log"; then
    echo "FAIL $name (exit $code, ${last:-no verdict}), see $work/$name.log"
    grep -m 5 -E "ERROR|unknown control output" "$work/$name.log"
    status=1
  else
    echo "PASS $name"
  fi
}

# Four states: no control output unknown from the end of reset on
run xcheck --seed 1 +test=xcheck "$@"

# Random start states for the reset runs, each of which begins with its
# reset at the minimum length
for test in reset_core reset_apb reset_both; do
  for seed in 1 2 3; do
    run ${test}_random_$seed --seed "$seed" --two-state=random:"$seed" --two-state-module bam +test=$test +seed="$seed" "$@"
  done
done

exit $status
