# =============================================================================
# gds.py : routed DEF merged with the kit's cell layouts
# =============================================================================

# Run as: klayout -zz -r flow/gds.py -rd in_def=D -rd gds=G -rd platform=P
#         -rd design=NAME -rd allow_empty=REGEX

import glob
import os
import re
import sys

import pya

def_file    = os.path.abspath(in_def)           # noqa: F821 (set by -rd)
gds_file    = os.path.abspath(gds)              # noqa: F821
platform    = os.path.abspath(platform)         # noqa: F821
top_name    = design                            # noqa: F821
allow_empty = re.compile(allow_empty)           # noqa: F821

# -----------------------------------------------------------------------------
# Reader settings
# -----------------------------------------------------------------------------

# The platform's layer map, with every LEF named by its full path, since the
# technology file's own paths count from the DEF's folder
technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options

lef_files  = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
lef_files += sorted(glob.glob(os.path.join(platform, "lef", "asap7sc7p5t_28_*_1x_220121a.lef")))
lef_files += [os.path.join(platform, "lef", "fakeregfile_128x64.lef")]
options.lefdef_config.lef_files = lef_files

# Cells stay empty placeholders, which the kit's layouts then fill by name
options.lefdef_config.macro_resolution_mode = 2

# -----------------------------------------------------------------------------
# Merge
# -----------------------------------------------------------------------------

layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(top_name)
if top is None:
    sys.exit(f"gds: no cell {top_name} in {def_file}")

for cell_gds in sorted(glob.glob(os.path.join(platform, "gds", "asap7sc7p5t_28_*_220121a.gds"))):
    layout.read(cell_gds)

# Library cells that the design does not place
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        layout.delete_cell_rec(cell.cell_index())

# -----------------------------------------------------------------------------
# Empty cells
# -----------------------------------------------------------------------------

empty = []
for index in top.called_cells():
    cell = layout.cell(index)
    if cell.is_empty() or cell.bbox().empty():
        if not allow_empty.fullmatch(cell.name):
            empty.append(cell.name)
if empty:
    sys.exit("gds: cells without a layout: " + ", ".join(sorted(empty)))

layout.write(gds_file)
print(f"gds: wrote {gds_file} with {len(list(top.called_cells()))} cells below {top_name}")
