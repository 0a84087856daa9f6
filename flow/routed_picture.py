# ============================================================================
# routed_picture.py: picture of the routed block from its GDS
# ============================================================================

import os

import pya

# Run as: klayout -zz -rd input=GDS -rd output=PNG -r flow/routed_picture.py
platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")

view = pya.LayoutView()
view.load_layout(input, True)  # noqa: F821
view.load_layer_props(os.path.join(platform, "KLayout", "asap7.lyp"))
view.max_hier()
layout = view.cellview(0).layout()
top = view.cellview(0).cell

# Macro labels on a layer of their own
roles = {"fakeram_256x64": "LLR", "fakeram7_64x256": "CH", "fakeregfile_128x64": "EXT",
         "fakeregfile_64x64": "RF", "fakeram7_256x32": "SCHED"}
label_layer = layout.layer(pya.LayerInfo(250, 0, "labels"))
boxes = layout.layer(pya.LayerInfo(251, 0, "macros"))
for instance in top.each_inst():
    name = instance.cell.name
    role = next((label for prefix, label in roles.items() if name.startswith(prefix)), None)
    if role is None:
        continue
    box = instance.bbox()
    top.shapes(boxes).insert(box)
    top.shapes(label_layer).insert(pya.Text(role, pya.Trans(box.center())))
view.add_missing_layers()

# Signal metal only, each in a colour of its own, since cell layers and
# fill hide the routing
colours = {"M3 drawing": 0x2166ac, "M4 drawing": 0xb2182b, "M5 drawing": 0x1b7837,
           "M6 drawing": 0xe08214, "M7 drawing": 0x762a83}
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    matches = [name for name in colours if properties.name.endswith(name)]
    is_label = properties.source_layer in (250, 251) and properties.source_datatype == 0
    properties.visible = bool(matches) or is_label
    if matches:
        properties.fill_color = colours[matches[0]]
        properties.frame_color = colours[matches[0]]
        properties.dither_pattern = 0
    if is_label:
        properties.frame_color = 0x000000
        properties.fill_color = 0xffffff
        properties.dither_pattern = 1
        properties.width = 2
    view.set_layer_properties(layer, properties)
    layer.next()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true")
view.set_config("default-text-size", "6")
view.set_config("text-color", "#000000")
view.set_config("text-font", "1")
view.zoom_fit()
view.save_image(output, 960, 650)  # noqa: F821
