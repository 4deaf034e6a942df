#!/usr/bin/env bash
# Scan shift simulation
set -uo pipefail

database=${1:?usage: scan_shift_sim.sh DATABASE OUTPUT_DIR}
out=${2:?usage: scan_shift_sim.sh DATABASE OUTPUT_DIR}
openroad=${OPENROAD:-openroad -no_init -no_splash -exit}
models=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog/stdcell

fail() {
    echo "FAIL scan_shift_sim: $1"
    exit 1
}

for tool in iverilog vvp python3; do
    command -v $tool >/dev/null || fail "$tool is not installed"
done
[ -f "$database" ] || fail "$database is missing"
mkdir -p "$out"
rm -f "$out"/netlist.v "$out"/chains.txt "$out"/shift.vvp "$out"/shift.log

# Build the cell models
python3 scripts/cell_models.py "$models" "$out/asap7_cells.v" || fail "no cell models"

# Write the netlist and trace the chains
echo "scan_shift: netlist and chains from $database"
DATABASE=$database CHAIN_TABLE=$out/chains.txt $openroad scripts/scan_chains.tcl >"$out/chains.log" 2>&1
traced=$?
grep -E "^scan_chains: " "$out/chains.log"
[ $traced -eq 0 ] && [ -s "$out/chains.txt" ] && ! grep -q "^FAIL" "$out/chains.log" \
    || fail "chain trace failed, see $out/chains.log"
DATABASE=$database NETLIST=$out/netlist.v $openroad scripts/write_netlist.tcl >"$out/write_netlist.log" 2>&1 \
    && [ -s "$out/netlist.v" ] || fail "netlist not written, see $out/write_netlist.log"
tail -n 1 "$out/write_netlist.log"

# Let a test case alter the netlist
netlist=$out/netlist.v
if [ -n "${NETLIST_EDIT:-}" ]; then
    $NETLIST_EDIT "$out/netlist.v" "$out/chains.txt.order" "$out/netlist_edited.v" || fail "netlist edit failed"
    netlist=$out/netlist_edited.v
fi

# Compile and shift
echo "scan_shift: compiling $netlist"
# Size the bench to the scan ports of the netlist
ports=$(grep -oE "input +\[([0-9]+):0\] +scan_in *;" "$netlist" | grep -oE "[0-9]+" | head -n 1)
[ -n "$ports" ] || fail "no scan_in port in $netlist"
ports=$((ports + 1))
echo "scan_shift: $ports scan ports"
iverilog -g2005 -P scan_shift_tb.CHAINS=$ports -o "$out/shift.vvp" -s scan_shift_tb scripts/scan_shift_tb.v "$out/asap7_cells.v" \
    tb/fakeram7_2048x39.v "$netlist" >"$out/compile.log" 2>&1 || { tail -n 20 "$out/compile.log"; fail "compile failed"; }
echo "scan_shift: simulating"
timeout 1800 vvp -n "$out/shift.vvp" +chains="$out/chains.txt" 2>&1 | tee "$out/shift.log" | grep --line-buffered -E "^(scan_shift|PASS|FAIL)"
result=$(grep -E "^(PASS|FAIL) scan_shift_sim:" "$out/shift.log" | tail -n 1)
[ -n "$result" ] || fail "no result from the simulation, see $out/shift.log"
[[ $result == PASS* ]] || exit 1
