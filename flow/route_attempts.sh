#!/bin/bash
# ECO route attempts
# Runs the route command until it ends with a status other than 3. Status 3
# means that the attempt wrote the retry database for the next one, which
# must start in a fresh process.
input=$1
retry=$2
attempts=$3
shift 3

for attempt in $(seq 1 "$attempts"); do
    echo "route attempt $attempt on $input"
    ROUTE_INPUT=$input ROUTE_ATTEMPT=$attempt "$@"
    status=$?
    if [ $status -ne 3 ]; then
        exit $status
    fi
    if [ ! -f "$retry" ]; then
        echo "route attempt $attempt asked for another one without writing $retry" >&2
        exit 1
    fi
    input=$retry
done
echo "no route attempt left after $attempts" >&2
exit 1
