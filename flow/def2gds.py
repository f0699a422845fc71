# ----------------------------------------------------------------------------
# def2gds.py : stream the final DEF to GDS with the cell layouts
# ----------------------------------------------------------------------------

import glob
import os
import sys

import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
def_file = os.path.join(build, "6_final.def")
gds_file = os.path.join(build, "6_final.gds")
srams = {"fakeram_256x128", "fakeram7_64x256", "fakeram_256x64", "fakeram7_128x64"}

# ============================================================== technology
# The .lyt names its LEF relative to the DEF's folder, and a missed LEF
# drops every via with a warning only, so all LEFs are given by full path.
technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")] + \
    sorted(glob.glob(os.path.join(platform, "lef", "asap7sc7p5t_28_*_1x_220121a.lef"))) + \
    [os.path.join(platform, "lef", name + ".lef") for name in sorted(srams)]
lefdef.read_lef_with_def = False

# ============================================================== DEF
layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(design)
if top is None:
    print(f"def2gds: no cell {design} in {def_file}")
    sys.exit(1)
print(f"def2gds: {def_file}, top cell {top.name}, {top.child_instances()} instances")

# ============================================================== cell layouts
# Cells made from the LEF are emptied and filled from the platform's GDS.
cell_gds = [os.path.join(platform, "gds", f"asap7sc7p5t_28_{vt}_220121a.gds") for vt in ("R", "L", "SL")]
masters = set()
for lef in lefdef.lef_files[1:]:
    with open(lef) as handle:
        for line in handle:
            words = line.split()
            if len(words) == 2 and words[0] == "MACRO":
                masters.add(words[1])
used = [cell for cell in layout.each_cell() if cell.name in masters]
for cell in used:
    cell.clear()
for path in cell_gds:
    layout.read(path)

# ============================================================== top cell alone
final = pya.Layout()
final.dbu = layout.dbu
final_top = final.create_cell(top.name)
final_top.copy_tree(layout.cell(top.name))

empty = sorted(cell.name for cell in final.each_cell() if cell.is_empty() and cell.name not in srams)
if empty:
    print(f"def2gds: cells without layout: {' '.join(empty[:20])}")
    sys.exit(1)
missing_vias = [cell.name for cell in final.each_cell() if cell.name.upper().startswith("VIA") and cell.is_empty()]
if missing_vias:
    print(f"def2gds: empty vias: {' '.join(missing_vias[:20])}")
    sys.exit(1)

final.write(gds_file)
print(f"def2gds: wrote {gds_file}, {final.cells()} cells, {len(used)} cell masters from the platform's GDS")
