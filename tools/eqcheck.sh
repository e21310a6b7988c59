#!/bin/sh
# eqcheck refuses paths through symbolic links and inputs in its working folder, so the job runs in the real
# path of the build folder with the netlist, the reference and the stages one folder below it.
set -eu
work=$(realpath -m "$1")
netlist=$2
reference=$3
stages=$4
mode=${EQ_MODE:-replace}
golden_name=${EQ_GOLDEN_NAME:-the RTL}
mkdir -p "$work/in"
rm -rf "$work/in/stages" "$work/report.json" "$work/eqcheck.log" "$work/difference.vcd"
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
# mode reset for the RTL of another release: both designs start from the state that the resets leave, and
# registers may differ where no port shows it
reset=""
if [ "$mode" = reset ]; then
  reset="reset: {rst_n: 0, s_axi_aresetn: 0}
reset_cycles: $EQ_RESET_CYCLES"
fi
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/reference.v', 'in/reference.v.boxes']
  - ['in/netlist.v', 'in/reference.v.boxes']
verilog_design1_top: '$DESIGN_TOP'
verilog_design2_top: '$DESIGN_TOP'
liberty_files: [${libs#, }]
mode: $mode
$reset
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
trace_vcd: difference.vcd
JOB
cd "$work"
status=0
eqcheck --config job.yaml || status=$?

# what stayed undecided or differed
if [ $status -ne 0 ] && [ -f report.json ]; then
  python3 - <<'DETAIL' || true
import json

report = json.load(open("report.json"))
for reason in report.get("reasons", []):
    print(f"equivalence: undecided: {reason.get('code')}: {reason.get('detail')}")
for line in open("eqcheck.log", errors="replace"):
    if "diagnosis:" in line:
        print("equivalence: " + line.split("diagnosis:", 1)[1].strip())
for difference in report.get("comparison", {}).get("differences", []):
    print(f"equivalence: output {difference.get('golden')} differs in frame {difference.get('frames')}")
print(f"equivalence: {report.get('why', '')}, after {report.get('resources', {}).get('wall_s') or 0:.0f} s")
DETAIL
fi
case $status in
  0) echo "equivalence: netlist equals $golden_name" ;;
  1) echo "equivalence: netlist differs from $golden_name (see $work/eqcheck.log)" ;;
  *) echo "equivalence: no answer, exit $status (see $work/eqcheck.log)" ;;
esac
exit $status
