#!/usr/bin/env bash
set -u -o pipefail

cd "$(dirname "$0")/.."

level=${1:-}
if [ -z "$level" ] || [ ! -f "flow/$level/setup.tcl" ]; then
    echo "usage: $0 LEVEL (dse_slice or dse_top)"
    echo "FIGURES FAIL"
    exit 1
fi
build=${BUILD:-build/$level}
report=$build/reports/figures.txt
openroad="openroad -exit -no_init -no_splash -threads 4"
mkdir -p "$build/reports" "$build/logs"

# Each part's full log stays in logs/, and the report keeps the script's own
# lines, OpenSTA's reports and any warning. A part passes only when it exits
# cleanly and prints its own verdict.
failed=0
run_part() {
    local name=$1 verdict=$2
    shift 2
    local log=$build/logs/figures_$name.log
    echo "$name" >> "$report"
    env "$@" > "$log" 2>&1
    local status=$?
    grep -v '^\[INFO ' "$log" >> "$report"
    if [ $status -ne 0 ] || ! grep -q "^$verdict: passed$" "$log"; then
        echo "FAIL $name: exit status $status, see $log" >> "$report"
        failed=1
    fi
    echo >> "$report"
}

: > "$report"
run_part floorplan check_floorplan \
    BLOCK="$level" DB="$build/final.odb" $openroad scripts/check_floorplan.tcl
run_part spares spare_figures \
    BLOCK="$level" DB="$build/final.odb" SCAN_CHAINS="$build/scan_chains.txt" SYNTH="$build/synth.v" \
    $openroad scripts/spare_figures.tcl
for corner in slow fast; do
    run_part clocks_$corner clock_figures \
        BLOCK="$level" DB="$build/final.odb" CORNER=$corner SPEF="$build/final_$corner.spef" \
        $openroad scripts/clock_figures.tcl
done

grep -E '^(figure|FAIL) ' "$report"
if [ $failed -ne 0 ]; then
    echo "FIGURES FAIL" | tee -a "$report"
    exit 1
fi
echo "FIGURES PASS" | tee -a "$report"
