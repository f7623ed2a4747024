#!/usr/bin/env bash
set -u -o pipefail

cd "$(dirname "$0")/../.."

usage="usage: $0 START_BUILD CHANGED_BUILD REPORT"
fail() {
    for line in "$@"; do
        echo "FAIL $line"
    done
    echo "ECO TIMING FAIL"
    exit 1
}

[ $# -eq 3 ] || fail "$usage"
start=$1
changed=$2
report=$3
command -v openroad >/dev/null || fail "missing tool: openroad"
for build in "$start" "$changed"; do
    for file in final.odb final_slow.spef final_fast.spef; do
        [ -f "$build/$file" ] || fail "missing $build/$file"
    done
done
mkdir -p "$(dirname "$report")"

# SLACK OF BOTH LAYOUTS
# One corner a session, so that no corner's delays mix into another's.
figures() {
    local build=$1 corner=$2 log=$3
    CORNER=$corner DB=$build/final.odb SPEF=$build/final_$corner.spef \
        timeout 1800 openroad -exit -no_init -no_splash -threads 4 scripts/eco_timing/slack.tcl > "$log" 2>&1 \
        || fail "slack session on $build at $corner, see $log"
    grep '^slack ' "$log"
}
work=$(dirname "$report")/eco_timing
mkdir -p "$work"
{
    for corner in slow fast; do
        figures "$start" $corner "$work/start_$corner.log" | sed 's/^/start /' || exit 1
        figures "$changed" $corner "$work/changed_$corner.log" | sed 's/^/changed /' || exit 1
    done
} > "$work/slacks.txt" || fail "$(cat "$work/slacks.txt")"

# COMPARISON
# The clocks that the change does not touch keep their slack within
# 0.005 ns, and every slack is met. hclk and the AHB-Lite ports keep at
# least their margins, the ECO's own target; a miss of it while
# signoff/pending lists eco1_ahb_margins leaves the verdict OPEN.
python3 - "$work/slacks.txt" "$report" signoff/pending <<'PYTHON' || exit 1
import sys

listed = any(line.split()[:1] == ["eco1_ahb_margins"] for line in open(sys.argv[3]))

slacks = {}
for line in open(sys.argv[1]):
    layout, word, kind, group, value = line.split()
    slacks[(layout, kind, group)] = float(value)

rows = [("setup", "clk_core", "same"), ("hold", "clk_core", "same"),
        ("setup", "clk_pix", "same"), ("hold", "clk_pix", "same"),
        ("setup", "hclk", "no less"), ("hold", "hclk", "no less"),
        ("setup", "ahb_inputs", "no less"), ("hold", "ahb_inputs", "no less"),
        ("setup", "ahb_outputs", "no less"), ("hold", "ahb_outputs", "no less")]
failed = []
missed = []
lines = ["%-6s %-12s %10s %10s %8s  %s" % ("check", "group", "start", "changed", "change", "bound")]
for kind, group, bound in rows:
    try:
        start = slacks[("start", kind, group)]
        changed = slacks[("changed", kind, group)]
    except KeyError:
        failed.append("no %s slack of %s" % (kind, group))
        continue
    change = changed - start
    bad = changed < 0 or (bound == "same" and abs(change) > 0.005)
    miss = bound == "no less" and change < 0 and not bad
    verdict = "  FAIL" if bad or (miss and not listed) else "  MISS, listed" if miss else ""
    lines.append("%-6s %-12s %10.3f %10.3f %+8.3f  %s%s" % (kind, group, start, changed, change,
                 "within 0.005 ns" if bound == "same" else "no less", verdict))
    if bad or (miss and not listed):
        failed.append("%s %s: %.3f ns against %.3f ns" % (kind, group, changed, start))
    elif miss:
        missed.append("%s %s: %.3f ns against %.3f ns" % (kind, group, changed, start))
with open(sys.argv[2], "w") as report:
    report.write("\n".join(lines) + "\n")
print("\n".join(lines))
for line in failed:
    print("FAIL " + line)
for line in missed:
    print("MISS " + line + ", listed in signoff/pending as eco1_ahb_margins")
print("ECO TIMING " + ("FAIL" if failed else "OPEN" if missed else "PASS"))
sys.exit(1 if failed else 0)
PYTHON
