#!/usr/bin/env bash
# Self-test of the GDS antenna check on three small layouts (case.py): a
# gate with a long Metal3 wire and no diode, the same with a diode that only
# Metal4 joins, and the same with a diode joined on Metal1. The first two
# must fail and the third must pass. The kit's deck passes the second.
#
# Usage: selftest.sh OUT_DIR
set -euo pipefail
out=$1 here=$(dirname "$0")
mkdir -p "$out"
status=0
for case in none:1 high:1 low:0; do
    mode=${case%:*} want=${case#*:}
    klayout -b -r "$here/case.py" -rd mode="$mode" -rd output="$out/$mode.gds" > "$out/$mode.case.log" 2>&1 \
        || { cat "$out/$mode.case.log"; echo "antenna-gds self-test: case $mode not written"; exit 1; }
    set +e
    bash "$here/run.sh" antenna_case "$out/$mode.gds" "$out/$mode" 2 > "$out/$mode.txt" 2>&1
    got=$?
    set -e
    if [ "$got" = "$want" ]; then
        echo "antenna-gds self-test: case $mode exits $got as it should: $(tail -1 "$out/$mode.txt")"
    else
        cat "$out/$mode.txt"
        echo "antenna-gds self-test: case $mode exits $got, where $want was due"
        status=1
    fi
done
exit $status
