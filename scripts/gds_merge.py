# Lovell-PCC GDS merge

import os
import sys

import klayout.db as db

design_def = os.environ["MERGE_DEF"]
output = os.environ["MERGE_GDS"]
technology = db.Technology()
technology.load(os.environ["MERGE_LYT"])

# Read the routed DEF with the platform's layer map
# The .lyt names its LEF files relative to the DEF's folder, so they are given here in full instead;
# without them every via of the routing is lost with no more than a warning.
options = technology.load_layout_options
lef_files = os.environ["MERGE_LEFS"].split()
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False
layout = db.Layout()
layout.read(design_def, options)
top = layout.top_cell()
print(f"Read {design_def}: top cell {top.name}, {len(lef_files)} LEF files")

# Put each cell's drawn layout in place of its abstract
drawn = set()
for gds in os.environ["MERGE_CELL_GDS"].split():
    library = db.Layout()
    library.read(gds)
    for cell in library.each_cell():
        target = layout.cell(cell.name)
        if target is None or target.cell_index() == top.cell_index():
            continue
        target.clear()
        target.copy_tree(cell)
        drawn.add(cell.name)
    print(f"Read {gds}")

# Check that only the SRAMs are left without a drawn layout
# The platform ships no GDS for its fakeram macros, so they stay black boxes and their cells are
# emptied, as sign-off expects of a macro without a drawing. Via cells are drawn by the DEF reader.
missing = sorted(layout.cell(index).name for index in top.called_cells()
                 if layout.cell(index).name not in drawn and not layout.cell(index).name.startswith("VIA_"))
unexpected = [name for name in missing if not name.startswith("fakeram")]
for name in missing:
    if name.startswith("fakeram"):
        layout.cell(name).clear()
print(f"Drawn cells {len(drawn)}, black boxes {len([n for n in missing if n.startswith('fakeram')])}: "
      + " ".join(name for name in missing if name.startswith("fakeram")))
if unexpected:
    print("Cells without a layout: " + " ".join(unexpected))
    sys.exit(1)

layout.write(output)
print(f"Wrote {output}")
