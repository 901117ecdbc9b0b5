import glob
import re
import sys

import pya

# globals from klayout -rd: build, platform
design = "llr"
lefs = [f"{platform}/lef/asap7_tech_1x_201209.lef"]
lefs += [f"{platform}/lef/asap7sc7p5t_28_{tag}_1x_220121a.lef" for tag in ("L", "R", "SL")]
lefs += [f"{platform}/lef/{macro}.lef" for macro in ("fakeram_256x128", "fakeregfile_128x64")]
cell_gds = [f"{platform}/gds/asap7sc7p5t_28_{tag}_220121a.gds" for tag in ("L", "R", "SL")]

# The kit's technology names its LEF relative to the DEF's folder, so the files are given here by full path.
technology = pya.Technology()
technology.load(f"{platform}/KLayout/asap7.lyt")
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(f"{build}/final.def", options)
top = layout.cell(design)

# cell views from the kit's GDS
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for name in cell_gds:
    layout.read(name)

final = pya.Layout()
final.dbu = layout.dbu
final.create_cell(design).copy_tree(top)

# The memories are abstracts with no layout in the kit.
errors = 0
for cell in final.each_cell():
    if cell.is_empty() and not re.match(r"fake(ram|regfile)_", cell.name):
        print(f"STREAM FAIL: {cell.name} has no layout")
        errors += 1
    if cell.name != design and cell.parent_cells() == 0:
        print(f"STREAM FAIL: orphan cell {cell.name}")
        errors += 1

vias = sum(1 for cell in final.each_cell() if cell.name.startswith("VIA"))
if vias == 0:
    print("STREAM FAIL: no vias in the stream")
    errors += 1

final.write(f"{build}/final.gds")
print(f"streamed {build}/final.gds with {final.cells()} cells, {vias} via cells")
sys.exit(1 if errors else 0)
