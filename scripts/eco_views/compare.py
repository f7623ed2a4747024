import re
import sys

usage = "usage: compare.py RELEASE_1_1_BUILD RELEASE_1_1_SDC_DIR HANDOFF_DIR REPORT"
if len(sys.argv) != 5:
    print(usage)
    print("VIEWS COMPARE FAIL")
    sys.exit(1)
old_build, old_sdc, handoff, report_path = sys.argv[1:]
lines = []
failed = []


def read(path):
    try:
        return open(path).read()
    except OSError as error:
        failed.append("cannot read %s: %s" % (path, error))
        return None


# LEF
# The outline and every pin's shapes must be equal; obstructions may differ
# where the change was routed.
def lef_parts(text):
    size = re.search(r"^\s*SIZE\s+(.*?);", text, re.M)
    pins = dict(re.findall(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.M | re.S))
    obstruction = re.search(r"^\s*OBS\s*$(.*?)^\s*END\s*$", text, re.M | re.S)
    return size.group(1) if size else None, pins, obstruction.group(1) if obstruction else ""


old_lef = read("%s/dse_top.lef" % old_build)
new_lef = read("%s/dse_top.lef" % handoff)
if old_lef is not None and new_lef is not None:
    old_size, old_pins, old_obs = lef_parts(old_lef)
    new_size, new_pins, new_obs = lef_parts(new_lef)
    if old_size is None or not old_pins:
        failed.append("no SIZE or no PIN in release 1.1's LEF")
    if old_size != new_size:
        failed.append("LEF size %s against %s" % (new_size, old_size))
    changed = sorted(name for name in set(old_pins) | set(new_pins) if old_pins.get(name) != new_pins.get(name))
    if changed:
        failed.append("LEF pins differ: %s" % ", ".join(changed[:20]))
    lines.append("LEF: size %s, %d pins, %s; obstructions %s" % (
        new_size, len(new_pins), "pins equal" if not changed else "%d pins differ" % len(changed),
        "equal" if old_obs == new_obs else "differ (%d against %d lines)" % (new_obs.count("\n"), old_obs.count("\n"))))

# LIBERTY
# Every word but the numbers must be equal; the numbers' largest change is
# given for each pin.
number = re.compile(r"-?\d+\.?\d*(?:[eE][-+]?\d+)?")
for corner in ("slow", "typ", "fast"):
    old_lib = read("%s/dse_top_%s.lib" % (old_build, corner))
    new_lib = read("%s/dse_top_%s.lib" % (handoff, corner))
    if old_lib is None or new_lib is None:
        continue
    if number.sub("#", old_lib) != number.sub("#", new_lib):
        failed.append("Liberty %s: the cells, pins or arcs differ" % corner)
        continue
    largest = {}
    pin = "cell header"
    for old_line, new_line in zip(old_lib.splitlines(), new_lib.splitlines()):
        match = re.match(r"\s*pin\s*\(\s*\"?([^\")]+)", old_line)
        if match:
            pin = match.group(1)
        for old_value, new_value in zip(number.findall(old_line), number.findall(new_line)):
            change = abs(float(new_value) - float(old_value))
            if change > largest.get(pin, 0.0):
                largest[pin] = change
    moved = sorted(largest.items(), key=lambda item: -item[1])
    lines.append("Liberty %s: same cells, pins and arcs; %d pins with a changed number%s" % (
        corner, len(moved), ", largest " + ", ".join("%s %.4f" % item for item in moved[:6]) if moved else ""))

# CONSTRAINTS
for mode in ("func", "shift"):
    old_text = read("%s/dse_top_%s.sdc" % (old_sdc, mode))
    new_text = read("%s/dse_top_%s.sdc" % (handoff, mode))
    if old_text is None or new_text is None:
        continue
    if old_text != new_text:
        failed.append("the %s constraints differ" % mode)
    else:
        lines.append("SDC %s: equal" % mode)

for line in failed:
    lines.append("FAIL " + line)
lines.append("VIEWS COMPARE " + ("FAIL" if failed else "PASS"))
with open(report_path, "w") as report:
    report.write("\n".join(lines) + "\n")
print("\n".join(lines))
sys.exit(1 if failed else 0)
