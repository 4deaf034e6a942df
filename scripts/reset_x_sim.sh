#!/usr/bin/env bash
# Four-state reset simulation
set -uo pipefail

netlist=${1:?usage: reset_x_sim.sh NETLIST OUTPUT_DIR}
out=${2:?usage: reset_x_sim.sh NETLIST OUTPUT_DIR}
openroad=${OPENROAD:-openroad -no_init -no_splash -exit}
models=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog/stdcell

fail() {
    echo "FAIL reset_x_sim: $1"
    exit 1
}

for tool in iverilog vvp python3; do
    command -v $tool >/dev/null || fail "$tool is not installed"
done
[ -f "$netlist" ] || fail "$netlist is missing"
mkdir -p "$out"
rm -f "$out"/reset.vvp "$out"/reset.log

# Build the cell models
python3 scripts/cell_models.py "$models" "$out/asap7_cells.v" || fail "no cell models"

# Write a database out as a netlist
if [[ $netlist == *.odb ]]; then
    DATABASE=$netlist NETLIST=$out/netlist.v $openroad scripts/write_netlist.tcl >"$out/write_netlist.log" 2>&1 \
        || fail "netlist not written, see $out/write_netlist.log"
    tail -n 1 "$out/write_netlist.log"
    netlist=$out/netlist.v
fi

# Compile and run from unknown state
echo "reset_x: compiling $netlist"
iverilog -g2005 -o "$out/reset.vvp" -s reset_x_tb scripts/reset_x_tb.v "$out/asap7_cells.v" \
    tb/fakeram7_2048x39.v "$netlist" >"$out/compile.log" 2>&1 || { tail -n 20 "$out/compile.log"; fail "compile failed"; }
echo "reset_x: simulating"
timeout 1200 vvp -n "$out/reset.vvp" 2>&1 | tee "$out/reset.log" | grep --line-buffered -E "^(reset_x|PASS|FAIL)"
result=$(grep -E "^(PASS|FAIL) reset_x_sim:" "$out/reset.log" | tail -n 1)
[ -n "$result" ] || fail "no result from the simulation, see $out/reset.log"
[[ $result == PASS* ]] || exit 1
