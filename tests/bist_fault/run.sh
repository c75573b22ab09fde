#!/usr/bin/env bash
set -uo pipefail

cd "$(dirname "$0")/../.."
out=build/bist_fault
mkdir -p "$out"

# the four-state simulator as the make include names it
sim=${SIM:-$(sed -n 's/^SIM *= *//p' tools/tools.mk)}
threads=${THREADS:-4}
rtl=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
sources="$rtl tests/bist_fault/fakeram7_2048x39.sv tb/qdc_tb_pkg.sv tests/bist_fault/qdc_bist_fault_tb.sv"
simulate() {
    $sim --timescale 1ns/1ps --threads "$threads" -nospecify -v "$cells" $sources --top qdc_bist_fault_tb "$@"
}

# the SRAM instances in column order, as their paths sort
simulate +list_srams > "$out/list.log" 2>&1
mapfile -t srams < <(grep '^SRAM ' "$out/list.log" | cut -d' ' -f2 | sort)
if [ "${#srams[@]}" -ne 8 ]; then
    echo "expected 8 SRAM instances, found ${#srams[@]}"
    cat "$out/list.log"
    exit 1
fi
printf '%s\n' "${srams[@]}"

failed=0
check() {
    local name=$1
    shift
    simulate "$@" > "$out/$name.log" 2>&1
    if [ "$(tail -n 1 "$out/$name.log")" = "BENCH PASS" ] && ! grep -q '^ERROR' "$out/$name.log"; then
        echo "$name: pass"
    else
        echo "$name: FAIL (see $out/$name.log)"
        grep -E '^ERROR|BENCH' "$out/$name.log" | head -8
        failed=1
    fi
}

check no_fault +fault_kind=none
check stuck1_header +fault_kind=stuck1 +fault_column=2 "+fault_scope=${srams[2]}" +fault_address=0 +fault_bit=0
check stuck0_stream +fault_kind=stuck0 +fault_column=5 "+fault_scope=${srams[5]}" +fault_address=700 +fault_bit=18
check bridge_checkerboard +fault_kind=bridge +fault_column=7 "+fault_scope=${srams[7]}" +fault_address=1029 +fault_bit=12
check double_frozen +fault_kind=stuck1 +fault_column=0 "+fault_scope=${srams[0]}" +fault_address=5 +fault_bit=3 \
    +fault_bit2=35

exit $failed
