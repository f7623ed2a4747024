import re
import sys
from pathlib import Path

MODES = ("func", "shift")
CORNERS = ("slow", "fast")
CHECKS = ("setup", "hold")

# Largest allowed difference between the model's and the flat slack at a
# slice pin, in ns, either way. Each is the largest difference measured on
# the routed slices at 24 disparities with a fifth added, rounded up to
# 10 ps, so that a rebuild with one more buffer level in the slice's clock
# tree still passes and a broken view does not.
TOLERANCE = {
    ("slow", "setup"): 0.45,
    ("slow", "hold"): 0.26,
    ("fast", "setup"): 0.16,
    ("fast", "hold"): 0.10,
}

GROUPS = ("chain_in", "chain_out", "ref", "ctl", "res", "scan", "rst")

failures = []


def group(pin):
    name = pin.split("/", 1)[1]
    for prefix in GROUPS:
        if name.startswith(prefix):
            return prefix
    return name


def load(path, view, mode, corner):
    if not path.is_file():
        failures.append(f"missing file {path}")
        return None
    pins = {}
    references = set()
    done = False
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        kind = fields[0]
        if kind == "view":
            if fields[1:] != [view, mode, corner]:
                failures.append(f"{path} holds {' '.join(fields[1:])}, not {view} {mode} {corner}")
        elif kind == "reference":
            references.add((fields[1], fields[2]))
        elif kind == "pin" and len(fields) in (5, 6, 10):
            pin, check, direction, status = fields[1:5]
            values = fields[5:]
            pins[(pin, check)] = {"direction": direction, "status": status, "values": values}
        elif kind == "unannotated":
            failures.append(f"{view} {mode} {corner}: {fields[1]} drives a slice pin without parasitics")
        elif kind == "done":
            done = True
        else:
            failures.append(f"{path}:{number}: unread line")
    if not done:
        failures.append(f"{path} is incomplete")
        return None
    return pins, references


def main():
    work = Path(sys.argv[1])
    rows = []
    for corner in CORNERS:
        for mode in MODES:
            model = load(work / f"model_{mode}_{corner}.tsv", "model", mode, corner)
            flat = load(work / f"flat_{mode}_{corner}.tsv", "flat", mode, corner)
            if model is None or flat is None:
                continue
            (model_pins, model_references), (flat_pins, flat_references) = model, flat
            if model_references != flat_references:
                failures.append(f"{mode} {corner}: port budgets count from other registers in the two views "
                                f"({sorted(model_references ^ flat_references)})")

            # MATCHING
            unmatched = sorted(set(model_pins) ^ set(flat_pins))
            for pin, check in unmatched:
                side = "model" if (pin, check) in model_pins else "flat"
                failures.append(f"{mode} {corner} {check}: {pin} is found in the {side} view only")
            for key in sorted(set(model_pins) & set(flat_pins)):
                pin, check = key
                first, second = model_pins[key], flat_pins[key]
                if (first["direction"], first["status"]) != (second["direction"], second["status"]):
                    failures.append(f"{mode} {corner} {check}: {pin} is {first['direction']} {first['status']} "
                                    f"in the model view and {second['direction']} {second['status']} in the flat view")
                    continue
                if first["status"] != "timed":
                    continue
                model_slack, model_arrival, model_required = (float(value) for value in first["values"][:3])
                flat_slack, flat_arrival, flat_required = (float(value) for value in second["values"][:3])
                rows.append({
                    "mode": mode, "corner": corner, "check": check, "pin": pin,
                    "direction": first["direction"],
                    "model": model_slack, "flat": flat_slack,
                    "difference": model_slack - flat_slack,
                    "arrival": model_arrival - flat_arrival,
                    "required": model_required - flat_required,
                    "model_path": first["values"][3:5], "flat_path": second["values"][3:5],
                })

    # DIFFERENCES
    with open(work / "differences.tsv", "w") as table:
        table.write("mode\tcorner\tcheck\tpin\tdirection\tmodel_slack\tflat_slack\tdifference"
                    "\tarrival_difference\trequired_difference\tmodel_launch\tmodel_end\tflat_launch\tflat_end\n")
        for row in rows:
            table.write("\t".join([row["mode"], row["corner"], row["check"], row["pin"], row["direction"]]
                                  + [f"{row[key]:.4f}" for key in ("model", "flat", "difference", "arrival", "required")]
                                  + row["model_path"] + row["flat_path"]) + "\n")

    # SUMMARY
    # A positive difference means the model gives more slack than flat
    # timing, so the top's sign-off is optimistic there.
    for corner in CORNERS:
        for check in CHECKS:
            tolerance = TOLERANCE[(corner, check)]
            selected = [row for row in rows if row["corner"] == corner and row["check"] == check]
            if not selected:
                failures.append(f"{corner} {check}: no pin is timed in both views")
                continue
            low = min(selected, key=lambda row: row["difference"])
            high = max(selected, key=lambda row: row["difference"])
            largest = max(selected, key=lambda row: abs(row["difference"]))
            print(f"{corner} {check}: {len(selected)} pin checks timed in both views and modes, model minus flat slack "
                  f"{low['difference']:+.3f} to {high['difference']:+.3f} ns, tolerance {tolerance:.2f} ns")
            print(f"  largest at {largest['pin']} in {largest['mode']} mode: model {largest['model']:.3f} ns, "
                  f"flat {largest['flat']:.3f} ns (arrival {largest['arrival']:+.3f} ns, "
                  f"required {largest['required']:+.3f} ns)")
            print(f"    model {' -> '.join(largest['model_path'])}")
            print(f"    flat  {' -> '.join(largest['flat_path'])}")
            for prefix in GROUPS:
                members = [row["difference"] for row in selected if group(row["pin"]) == prefix]
                if members:
                    print(f"    {prefix:10} {len(members):4} pins {min(members):+.3f} to {max(members):+.3f} ns")
            beyond = [row for row in selected if abs(row["difference"]) > tolerance]
            for row in sorted(beyond, key=lambda row: -abs(row["difference"]))[:10]:
                failures.append(f"{row['mode']} {corner} {check}: {row['pin']} differs by "
                                f"{row['difference']:+.3f} ns, beyond {tolerance:.2f} ns")
            if len(beyond) > 10:
                failures.append(f"{corner} {check}: {len(beyond) - 10} more pins beyond {tolerance:.2f} ns")

    for failure in failures:
        print(f"FAIL {failure}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
