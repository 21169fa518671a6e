# GDS merge

import os
import sys

import pya


def fail(message):
    print(f"gds: FAIL: {message}")
    sys.exit(1)


# Check the inputs that the make rule hands over
try:
    def_path = layout_def
    lef_paths = lef_files.split()
    map_path = layer_map
    gds_paths = cell_gds.split()
    out_path = output
except NameError as missing:
    fail(f"missing setting: {missing}")
for path in [def_path, map_path] + lef_paths + gds_paths:
    if not os.path.isfile(path):
        fail(f"cannot read {path}")

# Read the routed DEF with the LEF views and the kit's layer map. The LEF
# paths are absolute, because relative ones count from the DEF's folder and
# the signal vias would then go missing.
options = pya.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.map_file = map_path
lefdef.lef_files = lef_paths
lefdef.read_lef_with_def = False
lefdef.produce_net_names = True
lefdef.produce_inst_names = True
lefdef.produce_cell_outlines = False
lefdef.produce_placement_blockages = False
lefdef.produce_regions = False
lefdef.produce_obstructions = False
lefdef.produce_blockages = False
lefdef.produce_fills = True
lefdef.produce_via_geometry = True
lefdef.via_cellname_prefix = "VIA_"
lefdef.produce_pins = True
lefdef.produce_lef_pins = True
lefdef.produce_labels = True
lefdef.produce_lef_labels = False
lefdef.produce_routing = True
lefdef.produce_special_routing = True
layout = pya.Layout()
layout.read(def_path, options)
tops = layout.top_cells()
if len(tops) != 1:
    fail(f"the DEF gives {len(tops)} top cells")
top = tops[0]
print(f"gds: read {def_path}, top cell {top.name}, {layout.cells()} cells")

# Replace each cell's LEF view by its drawn layout from the kit's GDS
placed = {layout.cell(index).name for index in top.called_cells()}
gds_options = pya.LoadLayoutOptions()
gds_options.cell_conflict_resolution = pya.LoadLayoutOptions.OverwriteCell
drawn = set()
for path in gds_paths:
    library = pya.Layout()
    library.read(path)
    names = {cell.name for cell in library.each_cell()}
    for name in sorted(names & placed):
        layout.cell(name).clear()
    layout.read(path, gds_options)
    drawn |= names & placed
    print(f"gds: merged {path}, {len(names & placed)} of its cells placed")
missing = sorted(name for name in placed - drawn if not name.startswith(lefdef.via_cellname_prefix))
if missing:
    fail(f"no drawn layout for {', '.join(missing[:5])}")

# Drop the kit's cells that the design does not place
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()
if len(layout.top_cells()) != 1:
    fail("the merged layout has more than one top cell")

layout.write(out_path)
print(f"gds: wrote {out_path}, {len(top.called_cells())} cells under {top.name}")
