# Stream a routed DEF to GDS: the cells' own layouts in place of their abstracts, layers as the platform maps them
#
# klayout -zz -r flow/stream_gds.py -rd routed=IN.def -rd out=OUT.gds -rd tech=PLATFORM.lyt
#         -rd lefs="A.lef B.lef" -rd gds="A.gds B.gds" -rd allow_empty=REGEX

import re
import sys

import pya

technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
config = options.lefdef_config
# The platform's technology file names its LEFs relative to the DEF's folder, which would drop every via
# of a DEF written elsewhere, so the LEFs are given here by their full paths.
config.lef_files = lefs.split()
options.lefdef_config = config

layout = pya.Layout()
layout.read(routed, options)
top = layout.top_cell()

# Placed cells, whose abstracts give way to their layouts; the DEF reader's via cells stay as they are
placed = set()
for instance in top.each_inst():
    cell = layout.cell(instance.cell_index)
    if not cell.name.startswith("VIA_"):
        placed.add(cell.name)
for name in placed:
    layout.cell(name).clear()

merge = pya.LoadLayoutOptions()
merge.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.AddToCell
for path in gds.split():
    layout.read(path, merge)

# Library cells that the design does not place
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        layout.delete_cell_rec(cell.cell_index())

allowed = re.compile(allow_empty) if allow_empty else None
missing = []
for name in sorted(placed):
    cell = layout.cell(name)
    if cell.is_empty() and not (allowed and allowed.fullmatch(name)):
        missing.append(name)
if missing:
    print("stream_gds: no layout for " + ", ".join(missing))
    sys.exit(1)

layout.write(out)
print("stream_gds: wrote %s, %d cells" % (out, layout.cells()))
