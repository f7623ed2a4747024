#!/usr/bin/env bash
set -u -o pipefail

caller=$PWD
cd "$(dirname "$0")/../.."

usage="usage: $0 TOP_NETLIST SLICE_NETLIST TOP_SLOW_SPEF TOP_FAST_SPEF SLICE_SLOW_SPEF SLICE_FAST_SPEF SLICE_SLOW_LIB SLICE_FAST_LIB"

fail() {
    for line in "$@"; do
        echo "FAIL $line"
    done
    echo "SLICE MODEL CHECK FAIL"
    exit 1
}

absolute() {
    case "$1" in
        /*) echo "$1" ;;
        *) echo "$caller/$1" ;;
    esac
}

# ARGUMENTS
[ $# -eq 8 ] || fail "$usage"
top_netlist=$(absolute "$1")
slice_netlist=$(absolute "$2")
declare -A top_spef=([slow]=$(absolute "$3") [fast]=$(absolute "$4"))
declare -A slice_spef=([slow]=$(absolute "$5") [fast]=$(absolute "$6"))
declare -A slice_liberty=([slow]=$(absolute "$7") [fast]=$(absolute "$8"))
threads=4

# TOOLS AND FILES
command -v sta >/dev/null || fail "missing tool: sta"
command -v python3 >/dev/null || fail "missing tool: python3"
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
missing=()
for file in "$top_netlist" "$slice_netlist" "${top_spef[@]}" "${slice_spef[@]}" "${slice_liberty[@]}" \
    scripts/model_check/boundary.tcl scripts/model_check/compare.py \
    constraints/dse_top/func.sdc constraints/dse_top/shift.sdc; do
    [ -f "$file" ] || missing+=("missing file $file")
done
[ ${#missing[@]} -eq 0 ] || fail "${missing[@]}"

work=${MODEL_CHECK_DIR:-build/model_check}
mkdir -p "$work"
rm -f "$work"/*.tsv "$work"/*.txt "$work"/*.log

# SESSIONS
# One session for each view, corner and mode, because a second corner in
# one session mixes the clock latencies of both.
failures=()
start=$SECONDS
for corner in slow fast; do
    for mode in func shift; do
        for view in model flat; do
            name=${view}_${mode}_$corner
            VIEW=$view CORNER=$corner MODE=$mode \
            TOP_NETLIST=$top_netlist SLICE_NETLIST=$slice_netlist \
            TOP_SPEF=${top_spef[$corner]} SLICE_SPEF=${slice_spef[$corner]} SLICE_LIBERTY=${slice_liberty[$corner]} \
            RESULTS=$work/$name.tsv ANNOTATION=$work/annotation_$name.txt \
                sta -no_splash -no_init -threads $threads -exit scripts/model_check/boundary.tcl > "$work/$name.log" 2>&1
            status=$?
            if [ $status -ne 0 ] || ! grep -q "^done" "$work/$name.tsv" 2>/dev/null; then
                mapfile -t errors < <(grep -E '^Error|^ERROR' "$work/$name.log" | head -5)
                [ ${#errors[@]} -gt 0 ] || errors=("sta exited with $status")
                failures+=("$name ended without a result (see $work/$name.log)" "${errors[@]/#/$name: }")
            fi
        done
    done
done
echo "sessions: $((SECONDS - start)) s"
[ ${#failures[@]} -eq 0 ] || fail "${failures[@]}"

# COMPARISON
python3 scripts/model_check/compare.py "$work" || { echo "SLICE MODEL CHECK FAIL"; exit 1; }
echo "SLICE MODEL CHECK PASS"
