#!/usr/bin/env bash
set -u -o pipefail

caller=$PWD
cd "$(dirname "$0")/../.."

usage="usage: $0 TOP_NETLIST SLICE_NETLIST TOP_SLOW_SPEF TOP_FAST_SPEF SLICE_SLOW_SPEF SLICE_FAST_SPEF"

fail() {
    for line in "$@"; do
        echo "FAIL $line"
    done
    echo "FLAT TIMING FAIL"
    exit 1
}

absolute() {
    case "$1" in
        /*) echo "$1" ;;
        *) echo "$caller/$1" ;;
    esac
}

# ARGUMENTS
[ $# -eq 6 ] || fail "$usage"
top_netlist=$(absolute "$1")
slice_netlist=$(absolute "$2")
declare -A top_spef=([slow]=$(absolute "$3") [fast]=$(absolute "$4"))
declare -A slice_spef=([slow]=$(absolute "$5") [fast]=$(absolute "$6"))

# Each session counts the drivers with loads whose nets no SPEF annotates,
# or annotates in part, and more than this many fail the run. None is
# allowed, as in sign-off's parasitics check: at the former allowance of 10
# the run passed run signoff-9's top, whose tie net spare_c44_tied_1
# extracted in two parts and failed sign-off.
max_unannotated=${MAX_UNANNOTATED:-0}
threads=4

# TOOLS AND FILES
command -v sta >/dev/null || fail "missing tool: sta"
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
missing=()
for file in "$top_netlist" "$slice_netlist" "${top_spef[@]}" "${slice_spef[@]}" \
    scripts/flat_timing/flat_timing.tcl constraints/dse_top/func.sdc constraints/dse_top/shift.sdc; do
    [ -f "$file" ] || missing+=("missing file $file")
done
[ ${#missing[@]} -eq 0 ] || fail "${missing[@]}"

work=${FLAT_TIMING_DIR:-build/flat_timing}
mkdir -p "$work"
rm -f "$work"/*.txt "$work"/*.rpt "$work"/*.log

# SESSIONS
# Each corner and mode has a session of its own, because a second corner
# in one session mixes the clock latencies of both.
failures=()
for corner in slow fast; do
    start=$SECONDS
    for mode in func shift; do
        log=$work/${mode}_$corner.log
        CORNER=$corner MODE=$mode OUT_DIR=$work MAX_UNANNOTATED=$max_unannotated \
        TOP_NETLIST=$top_netlist SLICE_NETLIST=$slice_netlist \
        TOP_SPEF=${top_spef[$corner]} SLICE_SPEF=${slice_spef[$corner]} \
            sta -no_splash -no_init -threads $threads -exit scripts/flat_timing/flat_timing.tcl > "$log" 2>&1
        status=$?
        results=$work/${mode}_$corner.txt
        if [ $status -ne 0 ] || ! grep -q "^SESSION \(PASS\|FAIL\) $mode $corner$" "$results" 2>/dev/null; then
            mapfile -t errors < <(grep -E '^Error|^ERROR|^Warning: .* not found' "$log" | head -5)
            [ ${#errors[@]} -gt 0 ] || errors=("sta exited with $status")
            failures+=("$mode $corner ended without a verdict (see $log)" "${errors[@]/#/$mode $corner: }")
            continue
        fi
        grep -v '^SESSION \|^FAIL ' "$results"
        mapfile -t found < <(grep '^FAIL ' "$results" | sed 's/^FAIL //')
        failures+=("${found[@]}")
    done
    echo "$corner corner: $((SECONDS - start)) s"
done

# CHAIN HOLD
# Hold of every chain hop at the fast corner, worst per hop and the count
# below zero, as the chain's hold budget in the slice assumes.
echo
echo "chain hops, hold at the fast corner:"
grep -h "^[a-z]* fast: chain " "$work"/func_fast.txt "$work"/shift_fast.txt 2>/dev/null | sed 's/ setup [^;]*;//'

[ ${#failures[@]} -eq 0 ] || fail "${failures[@]}"
echo "FLAT TIMING PASS"
