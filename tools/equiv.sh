#!/usr/bin/env bash
set -euo pipefail

folder=$1
netlist=$2
stages=$3
shift 3

kit=$PDK_ROOT/ihp-sg13g2/libs.ref
libs=(
  "$kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"
  "$kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_slow_1p08V_125C.lib"
  "$kit/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib"
)

# eqcheck refuses a path through a symbolic link and inputs in its own folder, so it runs in the
# resolved folder with its inputs one level below.
work=$(realpath -m "$folder")
rm -rf "$work"
mkdir -p "$work/in"
cp -r "$stages" "$work/in/stages"

# REFERENCE AND NETLIST
# The scan outputs are AND gates of the last flop and scan_en, which the RTL ties low. Both sides
# lose them, and scan_en and test_mode are held at 0.
gatesyn ref --top stw $(printf -- '--lib %s ' "${libs[@]}") --remove-port scan_out \
  --findings "$work/in/ref.findings" -o "$work/in/ref.v" "$@"
python3 scripts/remove_port.py "$netlist" "$work/in/net.v" scan_out

# JOB
# The RTL leaves unreachable case defaults as x, which the netlist may fill with any value.
lib_list=$(printf "'%s', " "${libs[@]}")
cat > "$work/job.yaml" <<EOF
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
threads: ${FLOW_THREADS:-6}
budget_wall_s: ${EQUIV_WALL_S:-1800}
EOF

# CHECK
# Exit 0 is the only pass. 1 is a difference, and 2 (no answer) fails as well.
status=0
(cd "$work" && eqcheck --config job.yaml > run.log 2>&1) || status=$?
grep "Verdict:" "$work/run.log" || tail -5 "$work/run.log"
if [ "$status" -ne 0 ]; then
  echo "equiv: FAIL $netlist (exit $status), see $work/run.log"
  exit 1
fi
echo "equiv: PASS $netlist"
