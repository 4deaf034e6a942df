#!/usr/bin/env bash
# On-chip clock controller test
set -u

cd "$(dirname "$0")/../.."
rtl=${RTL_DIR:-rtl}
out=build/infra/occ
cells=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog/stdcell
mkdir -p "$out"

# Build the bench on the kit's cell models
echo "occ: compiling"
if ! iverilog -g2005 -o "$out/occ_tb.vvp" -s occ_tb \
        tests/occ/occ_tb.v tests/occ/slvt_cells.v \
        "$rtl/occ.v" "$rtl/clock_mux.v" "$rtl/clock_gate.v" "$rtl/sync_2ff.v" \
        "$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v" "$cells/asap7sc7p5t_AO_RVT_TT_201020.v" \
        >"$out/compile.log" 2>&1; then
    cat "$out/compile.log"
    echo "occ: FAIL (compile)"
    exit 1
fi

# Run from every power-up state
failed=0
for start in x zeros ones random; do
    log="$out/run_$start.log"
    timeout 60 vvp -n "$out/occ_tb.vvp" "+start=$start" "+seed=7" >"$log" 2>&1
    grep -E "^occ: |^FAIL" "$log"
    if ! grep -q "^occ: PASS" "$log" || grep -q "FAIL" "$log"; then
        failed=1
    fi
done

if [ "$failed" -ne 0 ]; then
    echo "occ: FAIL"
    exit 1
fi
echo "occ: PASS"
