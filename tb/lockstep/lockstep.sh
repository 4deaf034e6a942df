#!/usr/bin/env bash
# Lockstep check of a gate-level netlist against the RTL
#
# Builds one simulation in which the RTL drives the ports and the netlist runs
# beside it on the same inputs (tb/lockstep/lockstep_faial_det.sv), then runs
# every bench run of design.json and a set of random-stimulus runs
# (tb/lockstep/lockstep_random_tb.sv). It passes only when every run ends,
# the bench passes, no output and no listed register differs, and every listed
# register agreed with its RTL twin at least once in some run. Flops start at
# zero on both sides (+verilator+rand+reset+0), since the two sides' memories
# would otherwise start from different random contents.
#
# usage: lockstep.sh NETLIST OUTPUT_DIR
# environment: LOCKSTEP_JOBS (4), LOCKSTEP_REGISTERS (tests/cases/lockstep_registers.txt),
#   LOCKSTEP_RANDOM ("1:0 2:1 3:0 4:1", seed:mode pairs), LOCKSTEP_CYCLES (200000),
#   LOCKSTEP_RUN_LIMIT (7200 s a run), LOCKSTEP_BENCH (the bench runs, design.json's by default)
set -uo pipefail

netlist=${1:?usage: lockstep.sh NETLIST OUTPUT_DIR}
out=${2:?usage: lockstep.sh NETLIST OUTPUT_DIR}
jobs=${LOCKSTEP_JOBS:-4}
registers=${LOCKSTEP_REGISTERS:-tests/cases/lockstep_registers.txt}
random_runs=${LOCKSTEP_RANDOM:-1:0 2:1 3:0 4:1}
cycles=${LOCKSTEP_CYCLES:-200000}
run_limit=${LOCKSTEP_RUN_LIMIT:-7200}

fail() {
    echo "FAIL lockstep: $1"
    exit 1
}

for tool in verilator yosys python3 timeout xargs; do
    command -v $tool >/dev/null || fail "$tool is not installed"
done
[ -f "$netlist" ] || fail "$netlist is missing"
[ -f "$registers" ] || fail "$registers is missing"
rm -rf "$out/runs"
mkdir -p "$out/runs"

bench_runs=${LOCKSTEP_BENCH:-$(python3 -c "import json; print(' '.join(p.replace(' ', ',') for p in json.load(open('design.json'))['bench']['plusargs']))")} \
    || fail "no bench runs in design.json"
[ -n "$bench_runs$random_runs" ] || fail "no run to make"
period=$(python3 -c "import json; print(json.load(open('design.json'))['clocks'][0]['period_ns'])") \
    || fail "no clk_det period in design.json"
rtl=$(python3 -c "import json; print(' '.join(f for f in json.load(open('design.json'))['files'] if f != 'rtl/faial_det.v'))") \
    || fail "no RTL files in design.json"

# Cell models and the flattened netlist, as for the gate-level bench
python3 scripts/cell_models.py "${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog/stdcell" \
    "$out/kit_cells.v" || fail "no kit cell models"
python3 tb/gate_cells.py "$out/kit_cells.v" "$out/gate_cells.v" "$out/gate_stubs.v" || fail "no gate-level cell models"
python3 tb/gate_netlist.py "$netlist" "$out/netlist.v" > "$out/netlist.log" || { cat "$out/netlist.log"; fail "netlist not marked"; }
yosys -q -l "$out/flatten.log" -p "read_verilog $out/gate_stubs.v; read_verilog -lib tb/fakeram7_2048x39.v; \
    read_verilog $out/netlist.v; hierarchy -top faial_det; flatten; opt -fast -purge; write_verilog -noattr $out/flat.v" \
    > /dev/null 2>&1 || { tail -n 20 "$out/flatten.log"; fail "netlist not flattened, see $out/flatten.log"; }
python3 tb/lockstep/lockstep_wrap.py rtl/faial_det.v "$out/flat.v" "$registers" "$out" || fail "no lockstep wrapper"

# One build for the bench, one for the random stimulus
build() {
    local top=$1 name=$2 bench=$3
    verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -Itb -I"$out" \
        --output-split-cfuncs 1000 -CFLAGS -O0 \
        --top-module "$top" -j "$jobs" --Mdir "$out/obj_$name" -o "$name" \
        "$out/gate_cells.v" tb/fakeram7_2048x39.v $rtl "$out/faial_det_rtl.v" "$out/faial_det_gate.v" \
        tb/lockstep/lockstep_faial_det.sv "$bench" > "$out/build_$name.log" 2>&1 \
        || { tail -n 30 "$out/build_$name.log"; fail "$name build failed, see $out/build_$name.log"; }
}
echo "lockstep: building on $netlist with $jobs jobs"
start=$(date +%s)
build faial_det_tb bench tb/faial_det_tb.sv
build lockstep_random_tb random tb/lockstep/lockstep_random_tb.sv
echo "lockstep: built in $(( $(date +%s) - start )) s"

# Run everything, jobs at a time
{
    for run in $bench_runs; do
        echo "bench $(echo "$run" | sed 's/^+//; s/,+/,/g') $(echo "$run" | tr ',' ' ') +period_ns=$period"
    done
    for pair in $random_runs; do
        echo "random seed${pair%:*}_mode${pair#*:} +seed=${pair%:*} +mode=${pair#*:} +cycles=$cycles"
    done
} > "$out/runs.txt"
start=$(date +%s)
xargs -P "$jobs" -L 1 sh -c 'name=$1; run=$2; shift 2; timeout '"$run_limit"' '"$out"'/obj_$name/$name "$@" +verilator+rand+reset+0 > '"$out"'/runs/$run.log 2>&1; echo $? > '"$out"'/runs/$run.code' sh \
    < "$out/runs.txt"
echo "lockstep: ran in $(( $(date +%s) - start )) s"

# Judge each run
failed=0
while read -r name run rest; do
    log=$out/runs/$run.log
    code=$(cat "$out/runs/$run.code" 2>/dev/null || echo none)
    result=$(grep '^LOCKSTEP RESULT' "$log" | tail -n 1)
    verdict=ok
    if [ -z "$result" ]; then
        verdict="no result (exit $code)"
    elif [ "$code" != 0 ]; then
        verdict="exit $code"
    elif [ "$name" == bench ] && ! grep -q '^BENCH PASS' "$log"; then
        verdict="bench did not pass"
    elif [ "$name" == bench ] && grep -qE '^BENCH FAIL|%Error|Assertion failed' "$log"; then
        verdict="bench error"
    elif [ "$name" == random ] && ! grep -q '^RANDOM DONE' "$log"; then
        verdict="random run did not end"
    elif ! echo "$result" | grep -q 'output_errors 0 register_errors 0 '; then
        verdict="differs"
    fi
    printf 'lockstep: %-6s %-22s %-24s %s\n' "$name" "$run" "$verdict" "${result#LOCKSTEP RESULT }"
    grep -m 3 -E '^LOCKSTEP (OUTPUT|REGISTER)' "$log" | sed 's/^/    /'
    [ "$verdict" == ok ] || failed=1
done < "$out/runs.txt"

# A listed register that never agreed in any run was not compared
total=$(grep -m1 'localparam int LOCKSTEP_REGS' "$out/lockstep_regs.svh" | grep -o '[0-9]*')
runs=$(wc -l < "$out/runs.txt")
never=$(cat "$out"/runs/*.log | grep '^LOCKSTEP UNSYNCED' | sort | uniq -c | awk -v n="$runs" '$1 == n {print $3}')
if [ -n "$never" ]; then
    echo "lockstep: $(echo "$never" | wc -l) of $total registers never agreed in any run: $(echo $never | cut -c1-300)"
    failed=1
fi

if [ $failed -eq 0 ]; then
    echo "PASS lockstep: $runs runs, outputs and $total registers equal to the RTL's on $netlist"
else
    echo "FAIL lockstep: a run differs from the RTL or did not end on $netlist"
    exit 1
fi
