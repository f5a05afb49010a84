# ============================================================================
# gds.py : routed top merged with cell, slice and macro layouts
# ============================================================================

import os
import sys

import klayout.db as db

def_path, gds_path = sys.argv[1], sys.argv[2]
platform = os.environ["PLATFORM_DIR"]
slice_gds = os.environ["SLICE_GDS"]
vt_tags = [{"LVT": "L", "RVT": "R", "SLVT": "SL"}[vt] for vt in os.environ["FLOW_VTS"].split()]

# ============================================================================
# Reader settings
# ============================================================================
# The reader takes every path from the DEF's folder, and a file it can't find
# costs only a warning (lost vias, or a slice without layout), so each path
# is made absolute.
technology = db.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = [os.path.abspath(path) for path in
                    [os.environ["TECH_LEF"]] + os.environ["SC_LEFS"].split() + os.environ["MACRO_LEFS"].split()]

# Cells and the slices take their drawn layout. The slice's GDS carries its
# own copies of the cells, so one library is made of it and of the kit's cell
# layouts, each cell once, which the reader then draws from. The walk cache
# macros have no layout and keep the pins and obstructions of their LEF.
library = db.Layout()
library.read(os.path.abspath(slice_gds))

# The slice's via cells bear the names that the top's DEF gives its own
for cell in library.each_cell():
    if cell.name.startswith("VIA"):
        cell.name = f"iotlb_slice_{cell.name}"
skip_known = db.LoadLayoutOptions()
skip_known.cell_conflict_resolution = db.LoadLayoutOptions.SkipNewCell
for tag in vt_tags:
    library.read(os.path.join(platform, "gds", f"asap7sc7p5t_28_{tag}_220121a.gds"), skip_known)
lefdef.macro_layouts = [library]

layout = db.Layout()
layout.read(def_path, options)

# ============================================================================
# Checks
# ============================================================================
top_cells = list(layout.each_top_cell())
if len(top_cells) != 1:
    sys.exit(f"gds: {len(top_cells)} top cells, not 1")
top = layout.cell(top_cells[0])

# The platform ships no layout for the memories, in the slices too
macros = {"fakeram_256x64", "fakeram7_64x256"}
empty = sorted({cell.name for cell in layout.each_cell() if cell.is_empty() and cell.name not in macros})
if empty:
    sys.exit(f"gds: cells without layout: {' '.join(empty[:10])}")

# A slice whose layout came from its LEF instead of its GDS would have no
# cells below it
slice_cell = layout.cell("iotlb_slice")
if slice_cell is None or slice_cell.child_cells() == 0:
    sys.exit("gds: iotlb_slice has no layout of its own")

# Names that the reader had to change to keep cells from two files apart
renamed = sorted(cell.name for cell in layout.each_cell() if "$" in cell.name)
if renamed:
    sys.exit(f"gds: cells renamed on merge: {' '.join(renamed[:10])}")

layout.write(gds_path)
slices = sum(1 for inst in top.each_inst() if inst.cell.name == "iotlb_slice")
print(f"gds: wrote {gds_path} with {layout.cells()} cells, {slices} slices under {top.name}")
