# GDS of the final layout: the DEF's wiring with the kit's cell and memory layouts
# klayout -b -r flow/stream.py -rd design=NAME -rd def_file=DEF -rd gds=OUT -rd kit=$PDK_ROOT/ihp-sg13g2

import glob
import os
import sys

import pya

views = kit + "/libs.ref"
klayout_tech = kit + "/libs.tech/klayout/tech"
memories = ["RM_IHPSG13_2P_512x32_c2_bm_bist", "RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_1P_256x64_c2_bm_bist"]

# The LEFs are named by absolute path. Relative ones would count from the DEF's folder, and a
# missing one costs the vias with only a warning.
technology = pya.Technology()
technology.load(klayout_tech + "/sg13g2.lyt")
options = technology.load_layout_options
options.lefdef_config.map_file = klayout_tech + "/sg13g2.map"
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.lef_files = [views + "/sg13g2_stdcell/lef/sg13g2_tech.lef",
                                   views + "/sg13g2_stdcell/lef/sg13g2_stdcell.lef"] + \
                                  [views + "/sg13g2_sram/lef/" + name + ".lef" for name in memories]

layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(design)

# Cells come from their layouts, not from the abstracts that the DEF reader drew.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
layout.read(views + "/sg13g2_stdcell/gds/sg13g2_stdcell.gds")
for name in memories:
    layout.read(views + "/sg13g2_sram/gds/" + name + ".gds")

# The decks read a port from its shape on the drawing layer (datatype 0) and its label on the
# text layer (datatype 25). Any part of a pin shape (datatype 2) that the layer map did not also
# draw on datatype 0 is copied there.
for number in (8, 10, 30, 50, 67, 126):
    pins = layout.find_layer(number, 2)
    if pins is None:
        continue
    drawing = layout.layer(number, 0)
    missing = pya.Region(top.shapes(pins)) - pya.Region(top.shapes(drawing))
    top.shapes(drawing).insert(missing)

# Only the design's top cell and what it uses go out.
result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(design).copy_tree(top)

errors = 0
result_top = result.cell(design)
for index in result_top.each_child_cell():
    cell = result.cell(index)
    if cell.is_empty() and not cell.name.startswith("VIA_"):
        print("cell %s has no layout" % cell.name)
        errors += 1
if errors:
    sys.exit(1)

result.write(gds)
print("wrote %s: %d cells" % (gds, result.cells()))
