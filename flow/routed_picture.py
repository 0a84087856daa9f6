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

# Signal metal only, each in a colour of its own, since cell layers and
# fill hide the routing
colours = {"M3 drawing": 0x2166ac, "M4 drawing": 0xb2182b, "M5 drawing": 0x1b7837,
           "M6 drawing": 0xe08214, "M7 drawing": 0x762a83}
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    matches = [name for name in colours if properties.name.endswith(name)]
    properties.visible = bool(matches)
    if matches:
        properties.fill_color = colours[matches[0]]
        properties.frame_color = colours[matches[0]]
        properties.dither_pattern = 0
    view.set_layer_properties(layer, properties)
    layer.next()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.zoom_fit()
view.save_image(output, 1800, 1210)  # noqa: F821
