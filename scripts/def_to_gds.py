# GDS of a routed level

import re
import sys

import pya

# Cells without a layout of their own
# The fakeregfile SRAM ships as a LEF abstract only, so it stays an empty
# cell that the sign-off checks treat as a black box.
ALLOW_EMPTY = re.compile(r"fake.*")

platform = globals()["platform"]
lef_files = [
    f"{platform}/lef/asap7_tech_1x_201209.lef",
    f"{platform}/lef/asap7sc7p5t_28_L_1x_220121a.lef",
    f"{platform}/lef/asap7sc7p5t_28_R_1x_220121a.lef",
    f"{platform}/lef/asap7sc7p5t_28_SL_1x_220121a.lef",
    f"{platform}/lef/fakeregfile_64x64.lef",
]
gds_files = [
    f"{platform}/gds/asap7sc7p5t_28_L_220121a.gds",
    f"{platform}/gds/asap7sc7p5t_28_R_220121a.gds",
    f"{platform}/gds/asap7sc7p5t_28_SL_220121a.gds",
]

# Read the DEF with the kit's layer map
# The technology file names its LEF relative to the DEF's folder, which
# loses the vias without an error, so every LEF is given in full.
technology = pya.Technology()
technology.load(f"{platform}/KLayout/asap7.lyt")
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files
layout = pya.Layout()
layout.read(globals()["def"], options)
top = layout.cell(globals()["top"])
print(f"gds: read {globals()['def']}")

# Replace the cells' abstracts with their layouts
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()
for name in gds_files:
    layout.read(name)

# Keep the design's own tree
merged = pya.Layout()
merged.dbu = layout.dbu
merged.create_cell(top.name).copy_tree(top)

# Check for cells without a layout
errors = 0
for cell in merged.each_cell():
    if cell.is_empty() and cell.name != top.name:
        if ALLOW_EMPTY.match(cell.name):
            print(f"gds: {cell.name} has no layout and stays empty")
        else:
            print(f"gds: error: {cell.name} has no layout")
            errors += 1

merged.write(globals()["gds"])
print(f"gds: wrote {globals()['gds']} with {merged.cells()} cells, {errors} errors")
sys.exit(1 if errors else 0)
