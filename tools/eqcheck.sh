#!/bin/sh
# eqcheck refuses paths through symbolic links and inputs in its working folder, so the job runs in the real
# path of the build folder with the netlist, the reference and the stages one folder below it.
set -eu
work=$(realpath -m "$1")
netlist=$2
reference=$3
stages=$4
mkdir -p "$work/in"
rm -rf "$work/in/stages"
cp "$netlist" "$work/in/netlist.v"
cp "$reference" "$work/in/reference.v"
cp "$reference.boxes" "$work/in/reference.v.boxes"
cp -r "$stages" "$work/in/stages"
# an x, undriven net or case pragma in the RTL lets the reference take any value there (golden_x dont_care),
# which the pass line then names
golden_x=free
if grep -Eq '^(x|undriven|full_case|parallel_case) ' "$reference.findings"; then
  golden_x=dont_care
  echo "equivalence: the reference names x or case pragmas, so golden_x is dont_care:"
  grep -E '^(x|undriven|full_case|parallel_case) ' "$reference.findings"
fi
libs=""
for lib in $SYNTH_LIBS; do
  libs="$libs, '$(realpath "$lib")'"
done
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/reference.v', 'in/reference.v.boxes']
  - ['in/netlist.v', 'in/reference.v.boxes']
verilog_design1_top: '$DESIGN_TOP'
verilog_design2_top: '$DESIGN_TOP'
liberty_files: [${libs#, }]
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: ['clk', 'aclk']
control_rule: off
constants: {scan_en: 0}
hints: ['in/stages']
threads: $THREADS
budget_wall_s: $EQ_WALL_SECONDS
report_json: report.json
log_file: eqcheck.log
JOB
cd "$work"
status=0
eqcheck --config job.yaml || status=$?
case $status in
  0) echo "equivalence: netlist equals the RTL" ;;
  1) echo "equivalence: netlist differs from the RTL (see $work/eqcheck.log)" ;;
  *) echo "equivalence: no answer, exit $status (see $work/eqcheck.log)" ;;
esac
exit $status
