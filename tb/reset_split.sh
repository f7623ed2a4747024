#!/usr/bin/env bash
# usage: tb/reset_split.sh SRC_ROOT
set -u -o pipefail

caller=$PWD
cd "$(dirname "$0")/.."

usage="usage: $0 SRC_ROOT"

fail() {
    for line in "$@"; do
        echo "FAIL $line"
    done
    echo "RESET SPLIT FAIL"
    exit 1
}

absolute() {
    case "$1" in
        /*) echo "$1" ;;
        *) echo "$caller/$1" ;;
    esac
}

# TOOLS AND KIT MODELS
for tool in iverilog vvp python3 timeout; do
    command -v "$tool" >/dev/null || fail "missing tool: $tool"
done
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"

kit=$PDK_ROOT/ihp-sg13g2/libs.ref
models=(
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v"
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v"
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
    "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
    "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
)

# DESIGN FILES
[ $# -eq 1 ] || fail "$usage"
root=$(absolute "$1")
[ -f "$root/designs/dse_top.json" ] || fail "missing file $root/designs/dse_top.json"
design=()
while read -r file; do
    design+=("$root/$file")
done < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$root/designs/dse_top.json")
[ ${#design[@]} -gt 0 ] || fail "$root/designs/dse_top.json lists no RTL files"

missing=()
for file in "${design[@]}" "${models[@]}" tb/dse_reset_split_tb.sv; do
    [ -f "$file" ] || missing+=("missing file $file")
done
[ ${#missing[@]} -eq 0 ] || fail "${missing[@]}"

work=${RESET_SPLIT_DIR:-build/reset_split}
mkdir -p "$work" || fail "cannot make $work"

# BUILD
# The bench comes first, so that its timescale holds for the design files.
# Icarus prints a sorry for each conditional specify path of the kit's
# cells and each constant select in an always_comb, neither of which
# changes a result without timing.
iverilog -g2012 -gsupported-assertions -DFUNCTIONAL -s dse_reset_split_tb -o "$work/reset_split.vvp" \
    tb/dse_reset_split_tb.sv "${design[@]}" "${models[@]}" > "$work/compile.log" 2>&1
status=$?

harmless='sorry: (ifnone with an edge-sensitive path|constant selects in always_\* processes)'
mapfile -t problems < <(grep -E '(: |^)(syntax error|error:|sorry:)' "$work/compile.log" | grep -Ev "$harmless" | head -5)
if [ $status -ne 0 ] || [ ${#problems[@]} -gt 0 ]; then
    [ ${#problems[@]} -gt 0 ] || problems=("iverilog exited with $status")
    fail "${problems[@]/#/compile: }"
fi

# RUN
timeout "${RESET_SPLIT_TIMEOUT:-120}" vvp -n "$work/reset_split.vvp" > "$work/sim.log" 2>&1
status=$?

grep -E '^note' "$work/sim.log"
mapfile -t failures < <(grep '^FAIL ' "$work/sim.log" | sed 's/^FAIL //')
[ ${#failures[@]} -eq 0 ] || fail "${failures[@]}"
[ $status -ne 124 ] || fail "vvp timed out"
[ $status -eq 0 ] || fail "vvp exited with $status"
grep -qx 'SPLIT PASS' "$work/sim.log" || fail "the bench ended without a verdict"
echo "RESET SPLIT PASS"
