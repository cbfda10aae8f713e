import argparse
import os
import sys

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("png_file")
parser.add_argument("extra_lefs", nargs="*", help="abstracts of hardened blocks that the DEF places")
parser.add_argument("--width", type=int, default=1000)
parser.add_argument("--height", type=int, default=520)
parser.add_argument("--hide", nargs="*", default=[], help="layers left out, such as the power mesh")
parser.add_argument("--outline", nargs="*", default=[], help="cells drawn as their outline and pins only")
args = parser.parse_intermixed_args()

lef_dir = os.environ.get("FLOW_HOME", "/opt/orfs/flow") + "/platforms/asap7/lef/"
lef_names = [
    "asap7_tech_1x_201209.lef",
    "asap7sc7p5t_28_R_1x_220121a.lef",
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
    "fakeram_256x64.lef",
    "fakeram7_256x32.lef",
    "fakeram7_128x64.lef",
]

options = db.LoadLayoutOptions()
options.lefdef_config.lef_files = [lef_dir + name for name in lef_names] + args.extra_lefs
options.lefdef_config.read_lef_with_def = False

view = lay.LayoutView()
view.load_layout(args.def_file, options, True)
view.set_config("text-visible", "false")
view.set_config("background-color", "#ffffff")

layout = view.cellview(0).layout()

# a hardened block's abstract covers its whole area on every layer, which hides the top's wiring
for name in args.outline:
    cell = layout.cell(name)
    if cell is None:
        sys.exit(f"picture.py: no cell {name} in {args.def_file}")
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.name != "OUTLINE" and not info.name.endswith(".PIN"):
            cell.clear(index)
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    index = properties.layer_index()
    if index >= 0 and layout.get_info(index).name in args.hide:
        properties.visible = False
        view.set_layer_properties(layer, properties)
    layer.next()
view.max_hier()
view.zoom_fit()
view.save_image(args.png_file, args.width, args.height)
