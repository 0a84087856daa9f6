# ============================================================================
# picture.py: layout picture with macros and cell density
# ============================================================================

import os

import pya

# Run as: klayout -zz -rd input=DEF -rd output=PNG -r flow/picture.py
platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
srams = ["fakeram_256x64", "fakeram7_64x256", "fakeregfile_128x64", "fakeregfile_64x64", "fakeram7_256x32"]
lefs = ["asap7_tech_1x_201209.lef", "asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef"] + [name + ".lef" for name in srams]

# lefdef_config hands out a copy, which is set back once filled in. Cells
# take their LEF geometry, since the macros have no layout to stand in.
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = [os.path.join(platform, "lef", name) for name in lefs]
config.produce_cell_outlines = True
config.produce_inst_names = True
config.macro_resolution_mode = 1
options.lefdef_config = config
placed = pya.Layout()
placed.read(input, options)  # noqa: F821
top = placed.top_cell()
dbu = placed.dbu
die = top.bbox()

# ----------------------------------------------------------------------------
# Cell density in tiles
# ----------------------------------------------------------------------------

# Standard-cell area over tile area, in tiles of about 2.7 um. Tap cells
# count, macros are drawn on their own, and the supply vias are instances
# too, which are left out.
tile = int(round(2.7 / dbu))
columns = die.width() // tile + 1
rows = die.height() // tile + 1
density = [[0.0] * columns for _ in range(rows)]
macros = []
for instance in top.each_inst():
    name = instance.cell.name
    box = instance.bbox()
    if name in srams:
        macros.append((box, instance.property(1) or name))
        continue
    if not name.endswith("_ASAP7_75t_L"):
        continue
    column = (box.center().x - die.left) // tile
    row = (box.center().y - die.bottom) // tile
    density[row][column] += box.area() / float(tile * tile)

# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------

# Eight density bands from white to dark red, macros in grey with their names
bands = [0xfff5eb, 0xfee6ce, 0xfdd0a2, 0xfdae6b, 0xfd8d3c, 0xf16913, 0xd94801, 0x8c2d04]
picture = pya.Layout()
picture.dbu = dbu
canvas = picture.create_cell("cdec")
band_layers = [picture.layer(100 + index, 0) for index in range(len(bands))]
macro_layer = picture.layer(1, 0)
outline_layer = picture.layer(2, 0)
for row in range(rows):
    for column in range(columns):
        level = min(density[row][column], 0.999)
        if level <= 0.0:
            continue
        x = die.left + column * tile
        y = die.bottom + row * tile
        canvas.shapes(band_layers[int(level * len(bands))]).insert(pya.Box(x, y, x + tile, y + tile))
for box, name in macros:
    canvas.shapes(macro_layer).insert(box)
    label = pya.Text(str(name).replace("/u_macro", "").replace("u_", ""), box.center().x, box.center().y)
    label.halign = pya.Text.HAlignCenter
    label.valign = pya.Text.VAlignCenter
    canvas.shapes(macro_layer).insert(label)
canvas.shapes(outline_layer).insert(pya.Path([die.p1, pya.Point(die.right, die.bottom), die.p2,
                                              pya.Point(die.left, die.top), die.p1], int(0.5 / dbu)))

view = pya.LayoutView()
view.show_layout(picture, False)
view.clear_layers()


def show(layer, fill, frame, pattern):
    properties = pya.LayerPropertiesNode()
    properties.source = f"{picture.get_info(layer).layer}/0@1"
    properties.fill_color = fill
    properties.frame_color = frame
    properties.dither_pattern = pattern
    view.insert_layer(view.end_layers(), properties)


for layer, color in zip(band_layers, bands):
    show(layer, color, color, 0)
show(macro_layer, 0x7f8c9a, 0x2c3e50, 0)
show(outline_layer, 0x000000, 0x000000, 0)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-color", "#000000")
view.set_config("default-text-size", "0.6")
view.max_hier()
view.zoom_fit()
width = 900
view.save_image(output, width, int(width * die.height() / die.width()))  # noqa: F821
print(f"{output}: {len(macros)} macros, {columns} x {rows} tiles, peak density "
      f"{max(max(line) for line in density):.2f}")  # noqa: F821
