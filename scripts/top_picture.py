# Picture of the placed top

import pya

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
] + globals()["layouts"].split()

# Read the placed top
# The technology file names its LEF relative to the DEF's folder, so every
# LEF is given in full.
technology = pya.Technology()
technology.load(f"{platform}/KLayout/asap7.lyt")
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files
layout = pya.Layout()
layout.read(globals()["def"], options)
top = layout.cell(globals()["top"])

# Replace the abstracts with the cells' and partitions' layouts
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()
for name in gds_files:
    layout.read(name)

# Draw each SRAM, which has no layout, as its outline
sram = layout.cell("fakeregfile_64x64")
if sram is not None:
    sram.shapes(layout.layer(40, 4)).insert(pya.DBox(0, 0, 8.36, 28.0))

# Show cells grey and SRAMs blue
view = pya.LayoutView()
view.show_layout(layout, False)
view.active_cellview().cell = top
styles = {"11/0": 0x9A9A9A, "40/4": 0x34508C}
layers = view.begin_layers()
while not layers.at_end():
    properties = layers.current().dup()
    source = properties.source.split("@")[0]
    properties.visible = source in styles
    if properties.visible:
        properties.fill_color = properties.frame_color = styles[source]
        properties.dither_pattern = 0
    view.set_layer_properties(layers, properties)
    layers.next()
view.max_hier()
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.zoom_fit()

# Save at the given width
box = top.dbbox()
width = int(globals()["width"])
view.save_image(globals()["png"], width, round(width * box.height() / box.width()))
print(f"picture: {globals()['png']}")
