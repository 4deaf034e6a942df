#!/usr/bin/env bash
# Unit tests of the banks and the ingress path
set -u

cd "$(dirname "$0")/../../.."
rtl=${RTL_DIR:-rtl}
tb=${TB_DIR:-tests/unit/infra}
out=build/infra/unit
cells=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog/stdcell
models="tests/occ/slvt_cells.v $cells/asap7sc7p5t_SEQ_RVT_TT_220101.v $cells/asap7sc7p5t_AO_RVT_TT_201020.v"
mkdir -p "$out"
failed=0

# Build one bench and run it with the given arguments
run_bench() {
    local name=$1
    local log="$out/$name.log"
    shift
    if ! iverilog -g2005 -o "$out/$name.vvp" "$@" >"$out/$name.compile.log" 2>&1; then
        cat "$out/$name.compile.log"
        echo "$name: FAIL (compile)"
        failed=1
        return
    fi
    timeout 120 vvp -n "$out/$name.vvp" $plusargs >"$log" 2>&1
    grep -E "^[a-z]+: |^FAIL" "$log" | head -40
    if ! grep -q "^[a-z]*: PASS" "$log" || grep -q "FAIL" "$log"; then
        echo "$name: FAIL"
        failed=1
    fi
}

# Banks of each kind: sample (4 and 5 masters), LLR (5 and 6), decision (2)
for kind in "sample3 4 15 3 4" "sample4 5 15 4 7" "llr3 5 14 3 2" "llr4 6 14 4 4" "decision 2 12 1 0"; do
    set -- $kind
    echo "bank: $1 kind"
    plusargs=""
    run_bench "bank_$1" -s bank_tb -Pbank_tb.NUM_MASTERS=$2 -Pbank_tb.ADDR_WIDTH=$3 \
        -Pbank_tb.RR_COUNT=$4 -Pbank_tb.FIRST_BANK=$5 \
        "$tb/bank_tb.v" "$tb/fakeram7_2048x39.v" \
        "$rtl/bank.v" "$rtl/clock_gate.v" "$rtl/sram_2048x39.v" $models
done

# Ingress path at unrelated clock periods
# The synchronizers are replaced by a model that resolves each changing bit
# at random, so that a pointer or reset seen half updated shows up here.
ingress_sources="$tb/ingress_path_tb.v $tb/sync_2ff_random.v \
    $rtl/ingress.v $rtl/sample_fifo.v $rtl/ingress_writer.v \
    $rtl/occ.v $rtl/clock_mux.v $rtl/clock_gate.v $rtl/reset_sync.v $models"
for clocks in "0.6665 0.588 6 5" "0.6665 0.588 4 6" "1.0 0.588 4 20" "1.3 0.588 4 16" \
              "0.6665 1.05 4 8" "0.9 0.45 5 9" "0.7 0.61 4 10"; do
    set -- $clocks
    plusargs="+smp_half=$1 +det_half=$2 +reset_cycles=$3 +seed=$4 +sync_seed=$4"
    run_bench "ingress_$4" -s ingress_path_tb $ingress_sources
done

if [ "$failed" -ne 0 ]; then
    echo "infra: FAIL"
    exit 1
fi
echo "infra: PASS"
