#!/usr/bin/env bash
# usage: prove.sh LEVEL NETLIST OUT_DIR "CLOCKS" "BOXES" RTL_FILES..
set -uo pipefail

if [ $# -lt 6 ]; then
  echo "usage: prove.sh LEVEL NETLIST OUT_DIR \"CLOCKS\" \"BOXES\" RTL_FILES.."
  exit 2
fi
level=$1
netlist=$2
out=$3
clocks=$4
boxes=$5
shift 5
rtl=("$@")

synth=${SYNTH:-gatesyn}
equiv=${EQUIV:-eqcheck}
threads=${THREADS:-2}
budget=${EQUIV_BUDGET:-1800}

fail() {
  echo "FAIL $*"
  echo "equiv $level: not proved, fail"
  exit 1
}

for file in "$netlist" "${rtl[@]}"; do
  [ -f "$file" ] || fail "no file $file"
done

# every threshold flavour at the slow corner, then the SRAM
kit=$FLOW_HOME/platforms/asap7/lib/NLDM
libraries=()
for flavour in RVT LVT SLVT; do
  for group in INVBUF SIMPLE AO OA SEQ; do
    libraries+=("$(ls $kit/asap7sc7p5t_${group}_${flavour}_SS_nldm_* | sort | head -1)")
  done
done
libraries+=("$kit/fakeram7_2048x39.lib")

# the checker refuses paths through links and inputs in its own folder
rm -rf "$out"
mkdir -p "$out/in"
out=$(realpath "$out")

# reference from the RTL, with the scan outputs taken off both designs
options=()
for library in "${libraries[@]}"; do
  options+=(--lib "$library")
done
for box in $boxes; do
  options+=(--blackbox "$box")
done
$synth ref --top "$level" "${options[@]}" --remove-port scan_out \
  --findings "$out/in/ref.findings" -o "$out/in/ref.v" "${rtl[@]}" > "$out/ref.log" 2>&1 \
  || { tail -5 "$out/ref.log"; fail "no reference from the RTL"; }
python3 "$(dirname "$0")/remove_ports.py" "$netlist" "$out/in/net.v" --top "$level" --port scan_out \
  || fail "no scan_out on $netlist"

# An x in the reference (an out-of-range read, say) is taken as any value only where the
# reference has one, because it weakens the claim.
golden_x=free
if grep -q -E '^(x|undriven|full_case|parallel_case) ' "$out/in/ref.findings"; then
  golden_x=dont_care
fi

clock_list=$(echo $clocks | sed 's/ /, /g')
control_rule=on
if [ "$(echo $clocks | wc -w)" -gt 1 ]; then
  control_rule=off
fi
library_list=$(printf "'%s', " "${libraries[@]}")

cat > "$out/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: $level
verilog_design2_top: $level
liberty_files: [${library_list%, }]
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: [$clock_list]
control_rule: $control_rule
constants: {scan_en: 0}
ignored_cells: [TAPCELL_ASAP7_75t_R, TAPCELL_ASAP7_75t_L, TAPCELL_ASAP7_75t_SL]
threads: $threads
budget_wall_s: $budget
report_json: report.json
log_file: eqcheck.log
JOB

cd "$out"
start=$(date +%s.%N)
$equiv --config job.yaml > run.log 2>&1
status=$?
seconds=$(echo "$(date +%s.%N) - $start" | bc)

grep -m1 'Verdict:' run.log | sed 's/^.*Verdict: //' | cut -c1-400
verdict=$(grep -m1 -o 'Verdict: [A-Z-]*' run.log | cut -d' ' -f2)
result=pass
[ "$status" -eq 0 ] || result=fail
printf 'equiv %s: %s, exit %d, %.1f s (golden_x %s, scan_en held at 0, clocks %s), %s\n' \
  "$level" "${verdict:-no verdict}" "$status" "$seconds" "$golden_x" "$clocks" "$result"
[ "$status" -eq 0 ]
