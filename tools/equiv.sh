#!/bin/sh
set -eu
work=$1
netlist=$2
synth=$3
libs=$4
threads=$5
top=octa_chip

# the checker refuses links and inputs in its own folder: it runs in the real path, with copies one level down
mkdir -p "$work"
work=$(realpath "$work")
rm -rf "$work/in" "$work/report.json"
mkdir -p "$work/in"
cp "$synth/$top.ref.v" "$synth/$top.ref.v.boxes" "$work/in/"
cp "$netlist" "$work/in/netlist.v"
cp -r "$synth/stages" "$work/in/stages"

# x that the rtl leaves open (reads past an array's end) may take any value in the netlist
golden_x=free
if grep -qE '^(x|undriven|full_case|parallel_case) ' "$synth/$top.ref.findings"; then
  golden_x=dont_care
fi

lib_list=$(for lib in $libs; do printf "'%s', " "$(realpath "$lib")"; done | sed 's/, $//')
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/$top.ref.v', 'in/$top.ref.v.boxes']
  - ['in/netlist.v', 'in/$top.ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [$lib_list]
mode: replace
golden_x: $golden_x
reset: {rst_n: 0}
reset_cycles: 4
coarse_cells: true
clock: [core_clk, link_clk, ring_clk]
control_rule: off
constants: {scan_en: 0, test_mode: 0}
hints: ['in/stages']
threads: $threads
budget_wall_s: 3600
report_json: report.json
log_file: equiv.log
JOB

cd "$work"
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
grep "Verdict" run.log || tail -20 run.log
exit $status
