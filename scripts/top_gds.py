# GDS of the routed top

import re

import pya

ALLOW_EMPTY = re.compile(r"fake.*")

platform = globals()["platform"]
lef_files = [
    f"{platform}/lef/asap7_tech_1x_201209.lef",
    f"{platform}/lef/asap7sc7p5t_28_L_1x_220121a.lef",
    f"{platform}/lef/asap7sc7p5t_28_R_1x_220121a.lef",
    f"{platform}/lef/asap7sc7p5t_28_SL_1x_220121a.lef",
    f"{platform}/lef/fakeregfile_64x64.lef",
] + globals()["lefs"].split()
gds_files = [
    f"{platform}/gds/asap7sc7p5t_28_L_220121a.gds",
    f"{platform}/gds/asap7sc7p5t_28_R_220121a.gds",
    f"{platform}/gds/asap7sc7p5t_28_SL_220121a.gds",
]

# Read the DEF with every LEF given in full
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

# Put each partition's own layout into its cell
# The partition's GDS already holds the kit's cells, so its instances are
# pointed at the cells read above rather than copied a second time.
def copy_partition(path):
    source = pya.Layout()
    source.read(path)
    source_top = source.top_cell()
    target = layout.cell(source_top.name)
    if target is None:
        raise RuntimeError(f"{source_top.name} from {path} is not placed in the top")
    if abs(source.dbu - layout.dbu) > 1e-12:
        raise RuntimeError(f"{path} has a database unit of {source.dbu}, the top {layout.dbu}")
    target.copy_shapes(source_top)
    instances = 0
    for instance in source_top.each_inst():
        child = source.cell(instance.cell_index)
        existing = layout.cell(child.name)
        if existing is None:
            existing = layout.create_cell(child.name)
            existing.copy_tree(child)
        array = instance.cell_inst.dup()
        array.cell_index = existing.cell_index()
        target.insert(array)
        instances += 1
    print(f"gds: {source_top.name} from {path} with {instances} instances")

for path in globals()["layouts"].split():
    copy_partition(path)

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
