# ------------------------------------------------------------------
#  stream.py    GDS of a routed level from its DEF
# ------------------------------------------------------------------

import os
import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")

# The technology's LEF paths count from the DEF's folder, where they
# would be lost with only a warning, so every LEF is named in full
technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs.split()

layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(design)

# ------------------------------------------------------------------
#  Cells from their own GDS
# ------------------------------------------------------------------

# The cells built from LEF abstracts are emptied and filled from the
# kit's GDS, while the vias made from the DEF stay
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()
# A hardened block's GDS holds its own copy of the kit's cells, which
# replaces the one already read rather than doubling its shapes
reading = pya.LoadLayoutOptions()
reading.cell_conflict_resolution = pya.LoadLayoutOptions.OverwriteCell
for gds in libraries.split():
    layout.read(gds, reading)

# Only the design's own tree is written, not the rest of each library
stream = pya.Layout()
stream.dbu = layout.dbu
stream.create_cell(design).copy_tree(top)

empty = sorted(cell.name for cell in stream.each_cell() if cell.is_empty())
for name in empty:
    print(f"stream: {name} has no layout and stays a black box")
orphans = [cell.name for cell in stream.each_cell()
           if cell.name != design and cell.parent_cells() == 0]
if orphans:
    raise RuntimeError(f"stream: orphan cells {orphans}")

stream.write(gds_file)
print(f"stream: {stream.cells()} cells written")
