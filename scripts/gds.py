import re
import sys

import pya

# removed layers of the seven-layer stack (M8, M9, V7, V8)
REMOVED_LAYERS = {80: "M8", 90: "M9", 75: "V7", 85: "V8"}

# The kit ships no layout of its SRAM models, so their cells stay empty.
ALLOWED_EMPTY = re.compile(r"fake.*")


def fail(message):
    print(f"gds: FAIL {message}")
    sys.exit(1)


def read_platform(folder):
    settings = {}
    with open(f"{folder}/platform.mk") as stream:
        for line in stream:
            match = re.match(r"export\s+(\w+)\s*=\s*(.*)", line)
            if match:
                settings[match.group(1)] = match.group(2).split()
    return settings


settings = read_platform(platform)

# def with every lef
technology = pya.Technology()
technology.load(settings["KLAYOUT_TECH_FILE"][0])
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = settings["TECH_LEF"] + settings["SC_LEF"] + settings["ADDITIONAL_LEFS"]
lefdef.map_file = settings["GDS_LAYER_MAP"][0]
lefdef.macro_resolution_mode = 1
options.lefdef_config = lefdef

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()
print(f"gds: read {top.name}, {layout.cells()} cells")

# kit cells
# The abstract that the LEF gave each library cell is cleared, so that the kit's own
# layout takes its place. Vias stay as the DEF reader drew them.
library_cells = set()
for name in settings["GDS_FILES"]:
    library = pya.Layout()
    library.read(name)
    library_cells.update(cell.name for cell in library.each_cell())
for cell in layout.each_cell():
    if cell.name in library_cells or ALLOWED_EMPTY.fullmatch(cell.name):
        cell.clear()

gds_options = pya.LoadLayoutOptions()
gds_options.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.AddToCell
for name in settings["GDS_FILES"]:
    layout.read(name, gds_options)

used = set()
for instance in top.each_inst():
    used.add(instance.cell_index)
empty = sorted(layout.cell(index).name for index in used if layout.cell(index).is_empty())
missing = [name for name in empty if not ALLOWED_EMPTY.fullmatch(name)]
if missing:
    fail(f"no layout for {len(missing)} cells: {' '.join(missing[:10])}")
print(f"gds: cells without layout, allowed: {' '.join(empty) or 'none'}")

# no shape on a removed layer
for layer_index in layout.layer_indexes():
    info = layout.get_info(layer_index)
    if info.layer in REMOVED_LAYERS:
        shapes = top.begin_shapes_rec(layer_index)
        if not shapes.at_end():
            fail(f"shapes on removed layer {REMOVED_LAYERS[info.layer]} ({info.layer}/{info.datatype})")

# unused cells from the libraries go
unused = [cell.cell_index() for cell in layout.each_cell()
          if cell.cell_index() != top.cell_index() and cell.parent_cells() == 0]
layout.delete_cells(unused)

layout.write(out)
print(f"gds: wrote {out}, no shape on M8, M9, V7 or V8")
