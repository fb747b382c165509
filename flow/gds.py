import os
import sys

import pya

# Merges the routed DEF with the cell layouts into one GDS. The kit's layer map comes from its
# KLayout technology, and the LEF files are given by full path, because the technology's own
# paths count from the DEF's folder and would lose the vias without an error.
tech_file, def_file, top, out_file = sys.argv[1:5]
lefs = os.environ["LEFS"].split() + os.environ.get("MACRO_LEFS", "").split()
gds_files = sys.argv[5:]

tech = pya.Technology()
tech.load(tech_file)
options = tech.load_layout_options
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)

# The cells come in as LEF abstracts; they are emptied so that the cell layouts replace them,
# while the vias that the DEF reader made stay.
for cell in layout.each_cell():
    if cell.name != top and not cell.name.startswith("VIA"):
        cell.clear()
for gds in gds_files:
    layout.read(gds)

top_cell = layout.cell(top)
allowed = os.environ.get("GDS_ALLOW_EMPTY", "").split()
missing = [cell.name for cell in layout.each_cell() if cell.is_empty() and cell.name != top
           and not cell.name.startswith("VIA") and cell.name not in allowed]
if missing:
    sys.exit("cells without layout: " + " ".join(sorted(missing)[:20]))
for cell in list(layout.each_cell()):
    if cell.cell_index() != top_cell.cell_index() and cell.is_top():
        layout.delete_cell(cell.cell_index())

# No time stamps, so that the same layout gives the same file.
save_options = pya.SaveLayoutOptions()
save_options.gds2_write_timestamps = False
layout.write(out_file, save_options)
print("wrote", out_file, "with", layout.cells(), "cells")
