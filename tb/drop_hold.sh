#!/usr/bin/env bash
# usage: tb/drop_hold.sh rtl SRC_ROOT | netlist TOP_V SLICE_V
set -u -o pipefail

caller=$PWD
cd "$(dirname "$0")/.."

usage="usage: $0 rtl SRC_ROOT | netlist TOP_V SLICE_V"

fail() {
    for line in "$@"; do
        echo "FAIL $line"
    done
    echo "DROP HOLD FAIL"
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
cells=$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v
models=(
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v"
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v"
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
    "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
)

# DESIGN FILES
mode=${1:-}
defines=()
case "$mode" in
    rtl)
        [ $# -eq 2 ] || fail "$usage"
        root=$(absolute "$2")
        [ -f "$root/designs/dse_top.json" ] || fail "missing file $root/designs/dse_top.json"
        design=()
        while read -r file; do
            design+=("$root/$file")
        done < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$root/designs/dse_top.json")
        [ ${#design[@]} -gt 0 ] || fail "$root/designs/dse_top.json lists no RTL files"
        ;;
    netlist)
        [ $# -eq 3 ] || fail "$usage"
        design=("$(absolute "$2")" "$(absolute "$3")")
        defines=(-DNETLIST)
        ;;
    *)
        fail "$usage"
        ;;
esac

missing=()
for file in "${design[@]}" "${models[@]}" "$cells" tb/dse_drop_hold_tb.sv; do
    [ -f "$file" ] || missing+=("missing file $file")
done
[ ${#missing[@]} -eq 0 ] || fail "${missing[@]}"

work=${DROP_HOLD_DIR:-build/drop_hold/$mode}
mkdir -p "$work"

# FLOP DELAY
# A routed netlist has clock buffers, and with cells of no delay a flop
# behind more of them than its neighbour would take the neighbour's new
# value in the same edge. A run-time copy of the cell models gives every
# flop's outputs 0.1 ns.
if [ "$mode" = netlist ]; then
    sed -E 's/^(\s*)buf \((Q|Q_N), (int_fwire_IQN?)\);/\1buf #0.1 (\2, \3);/' "$cells" > "$work/sg13g2_stdcell_delayed.v"
    delayed=$(grep -cE 'buf #0\.1 \((Q|Q_N),' "$work/sg13g2_stdcell_delayed.v")
    [ "$delayed" -gt 0 ] || fail "no flop output found to delay in the cell models"
    cells=$work/sg13g2_stdcell_delayed.v
fi

# BUILD
# The bench comes first, so that its timescale holds for the design files.
# Icarus prints a sorry for each conditional specify path of the kit's
# cells and each constant select in an always_comb, neither of which
# changes a result without timing.
iverilog -g2012 -gsupported-assertions -DFUNCTIONAL "${defines[@]}" -s dse_drop_hold_tb -o "$work/drop_hold.vvp" \
    tb/dse_drop_hold_tb.sv "${design[@]}" "${models[@]}" "$cells" > "$work/compile.log" 2>&1
status=$?

harmless='sorry: (ifnone with an edge-sensitive path|constant selects in always_\* processes)'
mapfile -t problems < <(grep -E '(: |^)(syntax error|error:|sorry:)' "$work/compile.log" | grep -Ev "$harmless" | head -5)
if [ $status -ne 0 ] || [ ${#problems[@]} -gt 0 ]; then
    [ ${#problems[@]} -gt 0 ] || problems=("iverilog exited with $status")
    fail "${problems[@]/#/compile: }"
fi

# RUN
timeout "${DROP_HOLD_TIMEOUT:-900}" vvp -n "$work/drop_hold.vvp" > "$work/sim.log" 2>&1
status=$?

grep -E '^note' "$work/sim.log"
mapfile -t failures < <(grep '^FAIL ' "$work/sim.log" | sed 's/^FAIL //')
[ ${#failures[@]} -eq 0 ] || fail "${failures[@]}"
[ $status -ne 124 ] || fail "vvp timed out"
[ $status -eq 0 ] || fail "vvp exited with $status"
grep -qx 'HOLD PASS' "$work/sim.log" || fail "the bench ended without a verdict"
echo "DROP HOLD PASS"
