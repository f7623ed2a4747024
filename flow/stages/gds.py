import os
import sys

import pya

design = os.environ["DESIGN"]
def_path = os.environ["DEF"]
gds_path = os.environ["GDS"]
image_path = os.environ.get("IMAGE", "")
kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2")
klayout_tech = os.path.join(kit, "libs.tech", "klayout", "tech")
cells = os.path.join(kit, "libs.ref", "sg13g2_stdcell")


def fail(message):
    print(f"ERROR gds: {message}")
    sys.exit(1)


# READ THE DEF
# The LEF files are given by absolute path. Found relative to the DEF's
# folder instead, they would be missing, and the signal vias with them,
# with nothing but a warning.
technology = pya.Technology()
technology.load(os.path.join(klayout_tech, "sg13g2.lyt"))
options = technology.load_layout_options
options.lefdef_config.map_file = os.path.join(klayout_tech, "sg13g2.map")
# The macros' LEFs give their outlines, without which a mirrored macro
# is placed one outline height off.
options.lefdef_config.lef_files = [
    os.path.join(cells, "lef", "sg13g2_tech.lef"),
    os.path.join(cells, "lef", "sg13g2_stdcell.lef"),
] + os.environ.get("MACRO_LEF", "").split()
options.lefdef_config.read_lef_with_def = False
for path in options.lefdef_config.lef_files:
    if not os.path.exists(path):
        fail(f"{path} is missing")

layout = pya.Layout()
layout.read(def_path, options)
top = layout.cell(design)
if top is None:
    fail(f"{def_path} holds no cell {design}")

# MERGE THE CELLS
# KLayout fills each standard cell with its LEF abstract, so those cells are
# emptied and read again from the kit's GDS. The via cells that KLayout
# made from the DEF and the technology LEF are kept.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
layout.read(os.path.join(cells, "gds", "sg13g2_stdcell.gds"))

# A macro's GDS holds its own copies of the standard cells and vias that it
# shares with this level, made from the same kit files, so its cells
# overwrite those of the same name rather than adding to them.
macro_options = pya.LoadLayoutOptions()
macro_options.cell_conflict_resolution = pya.LoadLayoutOptions.OverwriteCell
for path in os.environ.get("MACRO_GDS", "").split():
    if not os.path.exists(path):
        fail(f"{path} is missing")
    layout.read(path, macro_options)

result = pya.Layout()
result.dbu = layout.dbu
result_top = result.create_cell(design)
result_top.copy_tree(layout.cell(design))

# CHECKS
# Only the cells that the DEF places are checked, since a macro's own GDS
# may hold empty cells of its own.
empty = sorted({instance.cell.name for instance in result_top.each_inst() if instance.cell.is_empty()})
if empty:
    fail(f"{len(empty)} placed cells have no layout, first {empty[0]}")
orphans = [cell.name for cell in result.each_cell() if cell.name != design and cell.parent_cells() == 0]
if orphans:
    fail(f"{len(orphans)} cells are not placed, first {orphans[0]}")

# Each via layer must hold cuts, and each port a label on its metal's
# pin-name datatype (25), which LVS reads.
cuts = {}
for name, number in (("Via1", 19), ("Via2", 29), ("Via3", 49), ("Via4", 66)):
    layer_index = result.find_layer(number, 0)
    count = 0
    if layer_index is not None:
        shapes = result_top.begin_shapes_rec(layer_index)
        while not shapes.at_end():
            count += 1
            shapes.next()
    if not count:
        fail(f"{name} ({number}/0) holds no cut")
    cuts[name] = count
labels = set()
for layer_index in result.layer_indexes():
    if result.get_info(layer_index).datatype != 25:
        continue
    for shape in result_top.shapes(layer_index).each():
        if shape.is_text():
            labels.add(shape.text_string)
with open(def_path) as handle:
    text = handle.read()
pins_section = text[text.index("\nPINS "):text.index("END PINS")]
ports = {line.split()[1] for line in pins_section.splitlines() if line.strip().startswith("- ")}
unlabelled = sorted(ports - labels)
if unlabelled:
    fail(f"{len(unlabelled)} ports have no label, first {unlabelled[0]}")

# Without timestamps, the same layout gives the same file.
save_options = pya.SaveLayoutOptions()
save_options.gds2_write_timestamps = False
result.write(gds_path, save_options)
print(f"gds: {gds_path}, {len(ports)} labelled ports, cuts " + ", ".join(f"{name} {count}" for name, count in cuts.items()))

# PICTURE
if image_path:
    view = pya.LayoutView()
    view.load_layout(gds_path, False)
    view.load_layer_props(os.path.join(klayout_tech, "sg13g2.lyp"))
    view.max_hier()
    view.set_config("text-visible", "false")
    view.zoom_fit()
    box = result_top.bbox()
    view.save_image(image_path, 1200, max(200, round(1200 * box.height() / box.width())))
    print(f"gds: picture {image_path}")
