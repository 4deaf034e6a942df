#!/bin/bash
# Murphi model check

build=$1
limit=$2
shift 2

if ! command -v rumur > /dev/null; then
    echo "model: rumur is not installed (Debian package rumur)"
    exit 1
fi
if ! command -v cc > /dev/null; then
    echo "model: no C compiler"
    exit 1
fi
mkdir -p "$build" || exit 1

failed=0
for model in "$@"; do
    source="murphi/$model.m"
    log="$build/$model.log"

    # generate and compile the verifier
    echo "model $model: generating verifier"
    if ! rumur --deadlock-detection stuck --threads 2 --output "$build/$model.c" "$source"; then
        echo "model $model: FAIL (rumur rejected the model)"
        failed=1
        continue
    fi
    if ! cc -std=c11 -O2 -mcx16 -o "$build/$model" "$build/$model.c" -lpthread; then
        echo "model $model: FAIL (verifier did not compile)"
        failed=1
        continue
    fi

    # run it under the time limit
    echo "model $model: checking, at most $limit s"
    start=$(date +%s)
    timeout "$limit" "$build/$model" > "$log" 2>&1
    status=$?
    seconds=$(( $(date +%s) - start ))
    states=$(grep -E '^[[:space:]]*[0-9]+ states, [0-9]+ rules fired' "$log" | tail -1 | sed 's/^[[:space:]]*//')

    if [ $status -eq 124 ]; then
        echo "model $model: FAIL (time limit of $limit s reached)"
        failed=1
    elif [ $status -ne 0 ] || ! grep -q 'No error found' "$log" || [ -z "$states" ]; then
        echo "model $model: FAIL (exit $status), see $log"
        grep -E 'failed|Assertion|error' "$log" | head -5
        failed=1
    else
        echo "model $model: PASS, $states ($seconds s)"
    fi
done

if [ $failed -ne 0 ]; then
    echo "model: FAIL"
    exit 1
fi
echo "model: PASS"
