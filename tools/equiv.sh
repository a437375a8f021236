#!/usr/bin/env bash
set -euo pipefail

folder=$1
netlist=$2
synthesis=$3
stages=$4
shift 4

kit=$PDK_ROOT/ihp-sg13g2/libs.ref
libs=(
  "$kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"
  "$kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_slow_1p08V_125C.lib"
  "$kit/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib"
)
lib_list=$(printf "'%s', " "${libs[@]}")
wall=${EQUIV_WALL_S:-600}
threads=${FLOW_THREADS:-4}

# eqcheck refuses a path through a symbolic link and inputs in its own folder, so each step runs
# in the resolved folder with its inputs one level below.
work=$(realpath -m "$folder")
rm -rf "$work"
mkdir -p "$work/rtl/in" "$work/layout/in"

# The budget ends the search with no answer (exit 2). The outer limit also stops a run that
# overstays it, and counts as a failure.
prove() {
  local step=$1 status=0 start=$SECONDS
  (cd "$work/$step" && timeout -k 30 $((wall + 120)) eqcheck --config job.yaml > run.log 2>&1) || status=$?
  grep -h "Verdict:" "$work/$step/run.log" || tail -5 "$work/$step/run.log"
  if [ "$status" -eq 1 ]; then
    echo "equiv: $step step differs after $((SECONDS - start)) s, see $folder/$step/run.log"
    return 1
  fi
  if [ "$status" -ne 0 ] || ! grep -q "Verdict: EQUIVALENT (exit 0)" "$work/$step/run.log"; then
    echo "equiv: $step step has no answer (exit $status) after $((SECONDS - start)) s, see $folder/$step/run.log"
    return 1
  fi
  echo "equiv: $step step passes after $((SECONDS - start)) s"
}

# RTL AGAINST SYNTHESIS
# Free registers from a reset, so that synthesis may restructure. The RTL leaves unreachable case
# defaults as x, which the netlist may fill with any value.
gatesyn ref --top stw $(printf -- '--lib %s ' "${libs[@]}") \
  --findings "$work/rtl/in/ref.findings" -o "$work/rtl/in/ref.v" "$@"
cp "$synthesis" "$work/rtl/in/net.v"
cp -r "$stages" "$work/rtl/in/stages"
cat > "$work/rtl/job.yaml" <<EOF
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: 'stw'
verilog_design2_top: 'stw'
liberty_files: [${lib_list%, }]
mode: replace
reset: {prst_n: 0, rrst_n: 0}
reset_cycles: 4
golden_x: dont_care
coarse_cells: true
clock: ['pclk', 'rclk']
control_rule: off
constants: {scan_en: 0, test_mode: 0}
hints: ['in/stages']
report_json: 'report.json'
log_file: 'equiv.log'
threads: $threads
budget_wall_s: $wall
EOF

# SYNTHESIS AGAINST LAYOUT
# Registers pair by name, one to one. The clock tree stage copies clock gates per region, and a
# copied latch has no partner in the free search of the RTL step, which then ends without an
# answer. Here each gate stands for the enable of its own flops, so copies of one gate compare
# alike.
# The unused spare flops have no partner in synthesis, and eqcheck ends without an answer on an
# unmatched register. They hold a constant outside shift and feed only the next scan input, so
# the netlist copy goes without them, with each chain joined across.
cp "$synthesis" "$work/layout/in/synth.v"
python3 "$(dirname "$0")/../scripts/strip_spares.py" "$netlist" "$work/layout/in/net.v"
cat > "$work/layout/job.yaml" <<EOF
input_paths:
  - 'in/synth.v'
  - 'in/net.v'
verilog_design1_top: 'stw'
verilog_design2_top: 'stw'
liberty_files: [${lib_list%, }]
registers: paired
clock_gates: as_enables
clock: ['pclk', 'rclk']
control_rule: off
constants: {scan_en: 0, test_mode: 0}
report_json: 'report.json'
log_file: 'equiv.log'
threads: $threads
budget_wall_s: $wall
EOF

# CHECK
# Exit 0 is the only pass. 1 is a difference, and 2 (no answer) or a time-out fails as well.
failed=0
prove rtl || failed=1
prove layout || failed=1
if [ "$failed" -ne 0 ]; then
  echo "equiv: FAIL $netlist"
  exit 1
fi
echo "equiv: PASS $netlist"
