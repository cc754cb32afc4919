"""Renders the signal and power metal of a walnut_llr GDS to a small PNG with KLayout.

    python3 scripts/gds_picture.py 6_final.gds routed.png [--width 1000]

Layers are the ASAP7 GDS numbers of M2 to M5 (datatype 0); lower layers are drawn lighter.
The fake SRAM macros have no GDS, so only the block's own wires and straps show over them.
"""

import argparse

import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("gds_file")
parser.add_argument("png_file")
parser.add_argument("--width", type=int, default=1000)
args = parser.parse_args()

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-text-font", "0")
view.load_layout(args.gds_file, True)
view.max_hier()
view.zoom_fit()

# M2 to M5: the signal wiring (M5 also carries the thin straps over the macros' M4 stripes);
# M6 to M9 are left out, since their power straps would cover the picture.
colours = {(20, 0): 0xc8d8c8, (30, 0): 0x88b088, (40, 0): 0xd8b070, (50, 0): 0xa06838}
for layer in view.each_layer():
    key = (layer.source_layer, layer.source_datatype)
    layer.visible = key in colours
    if key in colours:
        layer.frame_color = layer.fill_color = colours[key]
        layer.dither_pattern = 0

view.save_image(args.png_file, args.width, int(args.width * 0.52))
