"""Renders a placed or routed DEF of walnut_llr to a small PNG with KLayout."""

import argparse
import glob
import os

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("png_file")
parser.add_argument("--width", type=int, default=800)
parser.add_argument("--routing", action="store_true", help="also draw signal wires on M2 to M7")
args = parser.parse_args()

platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
lefs = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
lefs += sorted(glob.glob(os.path.join(platform, "lef", "asap7sc7p5t_28_*_1x_220121a.lef")))
lefs += [os.path.join(platform, "lef", name + ".lef")
         for name in ("fakeram_256x128", "fakeram_256x64", "fakeregfile_128x64")]

options = db.LoadLayoutOptions()
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.produce_cell_outlines = True
options.lefdef_config.cell_outline_layer = "OUTLINE"
options.lefdef_config.produce_special_routing = False
options.lefdef_config.produce_via_geometry = False
options.lefdef_config.produce_pins = False
options.lefdef_config.produce_lef_pins = False
options.lefdef_config.produce_obstructions = True
options.lefdef_config.produce_blockages = True
options.lefdef_config.produce_routing = args.routing

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(args.def_file, options, True)
view.max_hier()
view.zoom_fit()

# cell outlines, macro bodies and the keep-out
styles = {"OUTLINE": (0x6080a0, 0xc8d4e4), "M4.OBS": (0x404040, 0x808080), "PLACEMENT_BLK": (0xc03030, 0xf0b0b0)}
if args.routing:
    # signal wires, lower layers lighter
    styles.update({"M2": (0xb0c8b0, 0xb0c8b0), "M3": (0x90b890, 0x90b890), "M4": (0xd0b070, 0xd0b070),
                   "M5": (0xc09050, 0xc09050), "M6": (0x9070b0, 0x9070b0), "M7": (0x7050a0, 0x7050a0)})
for layer in view.each_layer():
    style = styles.get(layer.source_name)
    layer.visible = style is not None
    if style:
        layer.frame_color, layer.fill_color = style
        layer.dither_pattern = 0

height = int(args.width * 0.55)
view.save_image(args.png_file, args.width, height)
