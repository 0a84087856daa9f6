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
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.zoom_fit()
view.save_image(output, 1800, 1210)  # noqa: F821
