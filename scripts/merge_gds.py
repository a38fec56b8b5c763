"""Streams a routed DEF to GDS with the layouts of its standard cells.

Run as: klayout -zz -r scripts/merge_gds.py -rd def_file=FILE -rd gds_file=FILE
        -rd platform_dir=DIR -rd allow_empty=REGEX
"""
import glob
import os
import re
import sys

import pya

LEF_DIR = os.path.join(platform_dir, "lef")
GDS_DIR = os.path.join(platform_dir, "gds")
MACROS = ["fakeram7_256x32", "fakeram7_256x34", "fakeregfile_128x64", "fakeregfile_64x64"]

# READER SETUP
# The technology file names its LEF relative to where KLayout was started,
# so every LEF is given here by its full path; without them the vias of the
# DEF are lost with only a warning.
technology = pya.Technology()
technology.load(os.path.join(platform_dir, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
lefdef = options.lefdef_config
lef_files = [os.path.join(LEF_DIR, "asap7_tech_1x_201209.lef")]
lef_files += sorted(glob.glob(os.path.join(LEF_DIR, "asap7sc7p5t_28_*_1x_220121a.lef")))
lef_files += [os.path.join(LEF_DIR, name + ".lef") for name in MACROS]
lefdef.lef_files = lef_files
lefdef.read_lef_with_def = False
# Cells stay empty from the LEF, so that each takes its drawn layout below.
lefdef.macro_resolution_mode = 2

# DESIGN
layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cells()[0]

# CELL LAYOUTS
for path in sorted(glob.glob(os.path.join(GDS_DIR, "asap7sc7p5t_28_*_220121a.gds"))):
    layout.read(path)

# EMPTY CELLS
used = set()
for cell_index in top.called_cells():
    used.add(layout.cell(cell_index).name)
empty = sorted(name for name in used if layout.cell(name).is_empty() and layout.cell(name).child_cells() == 0)
refused = [name for name in empty if not re.fullmatch(allow_empty, name)]
for name in empty:
    print("empty cell", name, "refused" if name in refused else "allowed")
if refused:
    print("merge_gds: cells without a layout:", " ".join(refused))
    sys.exit(1)

# Stray top cells from the libraries are dropped, so that the file has one top.
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()

writer = pya.SaveLayoutOptions()
writer.format = "GDS2"
layout.write(gds_file, writer)
print("wrote", gds_file, "top", top.name)
