#!/bin/bash
# Flow stage runner
set -o pipefail

name=$1
log=$2
inputs=$3
outputs=$4
shift 4

stamp_dir=$(dirname "$log")/../stamps
mkdir -p "$stamp_dir" "$(dirname "$log")"
stamp=$stamp_dir/$name

# Hash inputs and command
for file in $inputs; do
    if [ ! -f "$file" ]; then
        echo "$name: missing input $file" >&2
        exit 1
    fi
done
hash=$( { for file in $(printf '%s\n' $inputs | sort); do
              printf '%s ' "$file"; sha256sum < "$file"
          done
          printf '%s\n' "$*"; } | sha256sum | cut -d' ' -f1)

# Skip a stage whose stamp matches
# A stage runs again when the hash of its input files and its command line,
# settings included, differs from the stamp, or when an output is missing.
missing=0
for file in $outputs; do
    [ -f "$file" ] || missing=1
done
if [ $missing -eq 0 ] && [ -f "$stamp" ] && [ "$(cat "$stamp")" = "$hash" ]; then
    echo "$name: up to date"
    exit 0
fi

# Run the stage
rm -f "$stamp"
echo "$name: running, log $log"
start=$(date +%s)
"$@" 2>&1 | tee "$log" > /dev/null
status=$?
elapsed=$(( $(date +%s) - start ))
if [ $status -ne 0 ]; then
    echo "$name: failed after ${elapsed} s, see $log" >&2
    tail -n 20 "$log" >&2
    exit $status
fi
for file in $outputs; do
    if [ ! -f "$file" ]; then
        echo "$name: $file was not written" >&2
        exit 1
    fi
done
echo "$hash" > "$stamp"
echo "$name: done in ${elapsed} s"
