# GDS from the routed DEF

import re
import sys

import pya

def_file = def_file  # noqa: F821 (given with -rd)
lefs = lef_files.split()  # noqa: F821
gds_files = gds_files.split()  # noqa: F821
layer_map = layer_map  # noqa: F821
design = design  # noqa: F821
output = output  # noqa: F821

# Read the DEF with every LEF named in full
# A technology file would look for its LEFs from the DEF's folder, and vias went missing that way.
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lefs
config.read_lef_with_def = False
config.map_file = layer_map
config.dbu = 0.001
config.produce_via_geometry = True
config.produce_pins = True
config.produce_lef_pins = True
config.produce_labels = True
config.produce_routing = True
config.produce_special_routing = True
config.produce_obstructions = False
config.produce_blockages = False
config.produce_cell_outlines = False
config.produce_placement_blockages = False
config.produce_regions = False
layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(design)
if top is None:
    sys.exit(f"gds: no cell {design} in {def_file}")

# Empty the LEF views of cells and macros, keeping the DEF's vias
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()

# Fill them from the kit's GDS
for path in gds_files:
    print(f"gds: reading {path}")
    layout.read(path)

# Keep the design's tree alone
result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(design).copy_tree(top)

# Check every cell has a layout
# The SRAMs carry empty placeholder cells of their bit kit, which are allowed.
placeholder = re.compile(r"RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)")
errors = 0
for cell in result.each_cell():
    if cell.is_empty() and not placeholder.match(cell.name):
        print(f"gds: cell {cell.name} has no layout")
        errors += 1
    if cell.name != design and cell.parent_cells() == 0:
        print(f"gds: cell {cell.name} is not placed")
        errors += 1
if errors:
    sys.exit(f"gds: {errors} errors")

result.write(output)
print(f"gds: wrote {output} with {result.cells()} cells")
