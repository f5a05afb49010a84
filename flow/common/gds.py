# ============================================================================
# gds.py : routed DEF streamed to GDS with the kit's cell layouts
# ============================================================================

import os
import sys

import klayout.db as db

def_path, gds_path = sys.argv[1], sys.argv[2]
platform = os.environ["PLATFORM_DIR"]
vt_tags = [{"LVT": "L", "RVT": "R", "SLVT": "SL"}[vt] for vt in os.environ["FLOW_VTS"].split()]
macros = os.environ["FLOW_MACROS"].split()

# Reader settings come from the platform's technology file. Its LEF paths
# count from the DEF's folder, so they are given here in full instead.
technology = db.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = (
    [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
    + [os.path.join(platform, "lef", f"asap7sc7p5t_28_{tag}_1x_220121a.lef") for tag in vt_tags]
    + [os.path.join(platform, "lef", f"{macro}.lef") for macro in macros]
)

# Cells take their drawn layout; the macros have none and keep their LEF pins
lefdef.macro_layout_files = [
    os.path.join(platform, "gds", f"asap7sc7p5t_28_{tag}_220121a.gds") for tag in vt_tags
]

layout = db.Layout()
layout.read(def_path, options)

missing = [cell.name for cell in layout.each_cell()
           if cell.is_empty() and cell.name not in macros]
if missing:
    sys.exit(f"gds: cells without layout: {' '.join(sorted(missing)[:10])}")

layout.write(gds_path)
print(f"gds: wrote {gds_path} with {layout.cells()} cells")
