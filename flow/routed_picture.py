# ============================================================================
# routed_picture.py: picture of the routed block from its GDS
# ============================================================================

import os
import re

import pya

# Run as: klayout -zz -rd input=GDS -rd def=DEF -rd output=PNG [-rd width=PIXELS]
#         -r flow/routed_picture.py
# The DEF gives the macros' instance names, which a GDS does not keep.
platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
gds_path = input  # noqa: F821
def_path = globals().get("def")
png_path = output  # noqa: F821
width_px = int(globals().get("width", "960"))
if not def_path:
    raise SystemExit("routed_picture.py: -rd def=DEF is needed for the macro labels")

view = pya.LayoutView()
view.load_layout(gds_path, True)
view.load_layer_props(os.path.join(platform, "KLayout", "asap7.lyp"))
view.max_hier()
layout = view.cellview(0).layout()
top = view.cellview(0).cell

# Macros from the DEF's components: name, master and placed origin
component = re.compile(r"^\s*-\s+(\S+)\s+(fake\S+)\s+\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
units = 1000.0
macros = []
with open(def_path) as handle:
    for line in handle:
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        found = component.match(line)
        if found:
            name, master, x, y, _ = found.groups()
            macros.append((name.replace("\\", ""), master, float(x) / units, float(y) / units))
        if line.startswith("END COMPONENTS"):
            break
if not macros:
    raise SystemExit(f"routed_picture.py: no macro found in {def_path}")


def label(name):
    """u_llr_ram2/u_macro -> LLR2, u_chan_ram0/u_macro -> CH0, u_sched_ram/u_macro -> SCHED"""
    unit = name.split("/")[0]
    unit = re.sub(r"^u_", "", unit).replace("_ram", "").replace("chan", "ch")
    return unit.upper()




def macro_size(master):
    """Width and height from the platform's LEF, since the GDS cells are abstracts"""
    path = os.path.join(platform, "lef", master + ".lef")
    with open(path) as handle:
        for line in handle:
            found = re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)
            if found:
                return float(found.group(1)), float(found.group(2))
    raise SystemExit(f"routed_picture.py: no SIZE in {path}")


# Each macro is blanked in white, outlined and labelled in black, on layers
# of their own
label_layer = layout.layer(pya.LayerInfo(1000, 0, "labels"))
blank_layer = layout.layer(pya.LayerInfo(999, 0, "macros"))
generator = pya.TextGenerator.default_generator()
for name, master, x, y in macros:
    w, h = macro_size(master)
    outer = pya.Region(pya.Box(int(x / layout.dbu), int(y / layout.dbu), int((x + w) / layout.dbu), int((y + h) / layout.dbu)))
    top.shapes(blank_layer).insert(outer)
    top.shapes(label_layer).insert(outer - outer.sized(-int(1.0 / layout.dbu)))
    # The label fits the macro: a glyph is about 0.58 of the scale wide and
    # 0.7 high. On a tall, narrow macro it runs upwards.
    upright = h > 1.8 * w
    along, across = (h, w) if upright else (w, h)
    scale = min(10.0, 0.9 * along / (0.58 * len(label(name))), 0.8 * across / 0.7)
    text = generator.text(label(name), layout.dbu, scale)
    if upright:
        text = text.transformed(pya.Trans(pya.Trans.R90))
    text_box = text.bbox()
    dx = int((x + w / 2) / layout.dbu) - text_box.center().x
    dy = int((y + h / 2) / layout.dbu) - text_box.center().y
    top.shapes(label_layer).insert(text.moved(dx, dy))
view.add_missing_layers()

# Signal metal only, each in a colour of its own, since cell layers and
# fill hide the routing; the labels in black
colours = {"M3 drawing": 0x2166ac, "M4 drawing": 0xb2182b, "M5 drawing": 0x1b7837,
           "M6 drawing": 0xe08214, "M7 drawing": 0x762a83}
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    matches = [name for name in colours if properties.name.endswith(name)]
    is_label = properties.source_layer == 1000 and properties.source_datatype == 0
    is_blank = properties.source_layer == 999 and properties.source_datatype == 0
    properties.visible = bool(matches) or is_label or is_blank
    if matches:
        properties.fill_color = colours[matches[0]]
        properties.frame_color = colours[matches[0]]
        properties.dither_pattern = 0
    if is_blank:
        properties.fill_color = 0xffffff
        properties.frame_color = 0xffffff
        properties.dither_pattern = 0
    if is_label:
        properties.fill_color = 0x000000
        properties.frame_color = 0x000000
        properties.dither_pattern = 0
    view.set_layer_properties(layer, properties)
    layer.next()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.zoom_fit()
bbox = top.dbbox()
view.save_image(png_path, width_px, int(width_px * bbox.height() / bbox.width()) + 1)
print(f"routed_picture.py: {len(macros)} macros labelled, {png_path}")
