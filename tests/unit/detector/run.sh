#!/usr/bin/env bash
# Detector unit test
set -uo pipefail

cd "$(dirname "$0")/../../.."
export TMPDIR=/tmp
work=build/det/unit
result=FAIL
trap 'echo "detector unit test: $result"' EXIT

for tool in python3 verilator; do
    command -v "$tool" >/dev/null || { echo "missing tool $tool"; exit 1; }
done
mkdir -p "$work"

# write the cases from the reference model
echo "detector unit test: writing cases from model/detector.py"
python3 tests/unit/detector/make_cases.py "$work/cases" || exit 1

# build the bench
echo "detector unit test: building the bench"
verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style \
    --top-module detector_tb -Mdir "$work/obj" -o detector_tb \
    tests/unit/detector/detector_tb.sv rtl/detector.v rtl/det_*.v > "$work/build.log" 2>&1 ||
    { tail -n 20 "$work/build.log"; exit 1; }

# run it and read its verdict
echo "detector unit test: running"
timeout 120 "$work/obj/detector_tb" +cases="$work/cases" | tee "$work/run.log"
[ "${PIPESTATUS[0]}" -eq 0 ] || exit 1
grep -q "^error" "$work/run.log" && exit 1
[ "$(grep -v '^- ' "$work/run.log" | tail -n 1)" = "BENCH PASS" ] || exit 1
result=PASS
