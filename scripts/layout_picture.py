# ============================================================================
# layout_picture.py  PNG picture of a placed or routed DEF
# ============================================================================
# Usage: python3 scripts/layout_picture.py DESIGN.def|DESIGN.gds OUT.png WIDTH HEIGHT [LEF ...]
# Run with the Python that has the klayout module ($PYTHON_EXE). HIDE_LAYERS
# names layers to leave out, such as the top's power straps.

import os
import sys

import klayout.db as db
import klayout.lay as lay

def_file, png_file = sys.argv[1], sys.argv[2]
width, height = int(sys.argv[3]), int(sys.argv[4])
extra_lefs = sys.argv[5:]

kit = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
memory = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# LEF views of the kit, the macro and any hardened partition
options = db.LoadLayoutOptions()
config = options.lefdef_config
config.macro_resolution_mode = 1
config.lef_files = [
    os.path.join(kit, "lef", "sg13g2_tech.lef"),
    os.path.join(kit, "lef", "sg13g2_stdcell.lef"),
    os.path.join(kit, "lef", memory + ".lef"),
] + extra_lefs
config.produce_via_geometry = False

# A GDS holds every level's layout, such as the top with its partitions merged
view = lay.LayoutView()
if def_file.endswith(".gds"):
    view.load_layout(def_file, True)
else:
    view.load_layout(def_file, options, True)
view.load_layer_props(os.path.join(kit, "sg13g2.lyp"))
view.max_hier()

# Hidden layers
hidden = os.environ.get("HIDE_LAYERS", "").split()
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    if any(properties.source.startswith(name) or properties.name.startswith(name) for name in hidden):
        properties.visible = False
        view.set_layer_properties(layer, properties)
    layer.next()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.zoom_fit()
view.save_image(png_file, width, height)
