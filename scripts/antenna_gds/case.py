# Writes a small GDS for the self-test of the GDS antenna check: one gate
# of 0.2 um2 whose net runs 250 um on Metal3, a ratio of 250 against the
# kit's 200. The diode's placement is the argument:
#   none    no diode on the net
#   low     a diode joined on Metal1, beside the gate
#   high    a diode joined only on Metal4, above the Metal3 wire
# The check must fail on none and high and pass on low. The kit's own deck
# passes high, since it counts a diode whatever metal joins it.
# Run as: klayout -b -r case.py -rd mode=MODE -rd output=FILE.gds
import klayout.db as db

mode = globals().get("mode", "none")
output = globals()["output"]

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("antenna_case")
layers = {name: layout.layer(number, 0) for name, number in {
    "Activ": 1, "GatPoly": 5, "Cont": 6, "Metal1": 8, "Metal2": 10,
    "Via1": 19, "Via2": 29, "Metal3": 30, "Via3": 49, "Metal4": 50}.items()}


def box(layer, x1, y1, x2, y2):
    top.shapes(layers[layer]).insert(db.DBox(x1, y1, x2, y2))


def stack(x, y, upper):
    """A cut and landing pads from Metal1 up to the named metal at (x, y)."""
    order = ["Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4"]
    for layer in order[:order.index(upper) + 1]:
        half = 0.095 if layer.startswith("Via") else 0.2
        box(layer, x - half, y - half, x + half, y + half)


# The gate: a poly strip 0.2 um wide across 1 um of Activ, and a poly pad
# with a contact beside the Activ.
box("Activ", 0.0, 0.0, 2.0, 1.0)
box("GatPoly", 0.9, -0.2, 1.1, 1.6)
box("GatPoly", 0.6, 1.6, 1.4, 2.4)
box("Cont", 0.92, 1.92, 1.08, 2.08)
stack(1.0, 2.0, "Metal3")
# The long wire on Metal3: 250 um by 0.2 um.
box("Metal3", 1.0, 1.9, 251.0, 2.1)

if mode == "low":
    # Diffusion of 1 um2 with a contact, joined to the gate on Metal1.
    box("Activ", 4.0, 2.5, 5.0, 3.5)
    box("Cont", 4.42, 2.92, 4.58, 3.08)
    box("Metal1", 0.8, 1.8, 4.7, 2.2)
    box("Metal1", 4.3, 1.8, 4.7, 3.2)
elif mode == "high":
    # The same diffusion, joined only through Metal4 at the far end.
    box("Activ", 255.0, 2.5, 256.0, 3.5)
    box("Cont", 255.42, 2.92, 255.58, 3.08)
    stack(255.5, 3.0, "Metal4")
    stack(250.5, 2.0, "Metal4")
    box("Metal4", 250.3, 1.8, 255.7, 3.2)
elif mode != "none":
    raise SystemExit(f"case.py: unknown mode {mode}")

layout.write(output)
