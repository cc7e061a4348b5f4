import os
import sys

import pya

def_file = globals()["def_file"]
out_file = globals()["out_file"]
lef_files = globals()["lef_files"].split()
gds_files = globals()["gds_files"].split()

# LEF AND DEF OPTIONS
# The platform's technology gives the layer map; cells and macros come from
# the kit's GDS, never from their LEF abstracts.
technology = pya.Technology()
technology.load(globals()["tech_file"])
options = technology.load_layout_options
config = options.lefdef_config
config.map_file = os.path.join(os.path.dirname(os.path.abspath(globals()["tech_file"])), config.map_file)
config.lef_files = lef_files
config.read_lef_with_def = False
config.macro_layout_files = gds_files
config.macro_resolution_mode = 2

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# Every placed master must have come with its layout.
empty = sorted({layout.cell(inst.cell_index).name for inst in top.each_inst()
                if layout.cell(inst.cell_index).is_empty() or layout.cell(inst.cell_index).is_ghost_cell()})
if empty:
    print("gds: no layout for " + ", ".join(empty))
    sys.exit(1)

# PINS
# Sign-off finds a pin by its shape on datatype 2 under a label on datatype 25,
# and traces it on the drawn metal (datatype 0).
pins = 0
labels = 0
for info in list(layout.layer_infos()):
    if info.datatype == 25:
        labels += top.shapes(layout.layer(info)).size()
    if info.datatype != 2:
        continue
    pin_shapes = pya.Region(top.shapes(layout.layer(info)))
    pins += pin_shapes.count()
    drawn = layout.layer(info.layer, 0)
    missing = pin_shapes - pya.Region(top.shapes(drawn))
    top.shapes(drawn).insert(missing)
if pins == 0 or labels == 0:
    print("gds: the top cell has %d pin shapes and %d labels" % (pins, labels))
    sys.exit(1)

layout.write(out_file)
print("gds: wrote %s, %d cells, %d pin shapes, %d labels" % (out_file, top.child_instances(), pins, labels))
