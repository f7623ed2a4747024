#!/usr/bin/env bash
# hclk and AHB-Lite port margins of the top's final layout against release
# 2.0's target: within 0.05 ns of release 1.1's or better. Release 1.1's
# figures are those that release 1.2's ECO timing script read on release
# 1.1's top, on the flow's extraction (runs: ECO 1, the ECO timing script).
set -u -o pipefail

cd "$(dirname "$0")/../.."

usage="usage: $0 BUILD SDC REPORT"
fail() {
    for line in "$@"; do
        echo "FAIL $line"
    done
    echo "AHB MARGINS FAIL"
    exit 1
}

[ $# -eq 3 ] || fail "$usage"
build=$1
sdc=$2
report=$3
command -v openroad >/dev/null || fail "missing tool: openroad"
for file in $build/final.odb $build/final_slow.spef $build/final_fast.spef $sdc; do
    [ -f "$file" ] || fail "missing $file"
done
work=$(dirname "$report")/ahb_margins
mkdir -p "$work"

for corner in slow fast; do
    CORNER=$corner DB=$build/final.odb SPEF=$build/final_$corner.spef SDC=$sdc \
        timeout 1800 openroad -exit -no_init -no_splash -threads 4 scripts/ahb_margins/slack.tcl \
        > "$work/$corner.log" 2>&1 || fail "slack session at $corner, see $work/$corner.log"
done
cat "$work/slow.log" "$work/fast.log" | grep '^slack ' > "$work/slacks.txt"

python3 - "$work/slacks.txt" "$report" <<'PYTHON'
import sys

# Release 1.1's margins, in ns.
release_1_1 = {("setup", "hclk"): 4.243, ("setup", "ahb_inputs"): 4.243,
               ("setup", "ahb_outputs"): 5.069, ("hold", "hclk"): 0.117,
               ("hold", "ahb_inputs"): 0.117, ("hold", "ahb_outputs"): 0.198}
allowance = 0.05

slacks = {}
for line in open(sys.argv[1]):
    words = line.split()
    if len(words) != 4 or words[0] != "slack":
        print("FAIL unparsed line: " + line.rstrip())
        print("AHB MARGINS FAIL")
        sys.exit(1)
    slacks[(words[1], words[2])] = float(words[3])

lines = ["%-6s %-12s %10s %10s %10s" % ("check", "group", "margin", "release1.1", "bound")]
failed = []
for key, old in release_1_1.items():
    if key not in slacks:
        failed.append("no %s margin of %s" % key)
        continue
    bound = old - allowance
    value = slacks[key]
    bad = value < bound
    lines.append("%-6s %-12s %10.3f %10.3f %10.3f%s" % (key + (value, old, bound, "  MISS" if bad else "")))
    if bad:
        failed.append("%s %s: %.3f ns against at least %.3f ns" % (key + (value, bound)))
with open(sys.argv[2], "w") as report:
    report.write("\n".join(lines) + "\n")
print("\n".join(lines))
for line in failed:
    print("FAIL " + line)
print("AHB MARGINS " + ("FAIL" if failed else "PASS"))
sys.exit(1 if failed else 0)
PYTHON
