import argparse
import os

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("--gds", required=True)
parser.add_argument("--platform", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--width", type=int, default=640)
args = parser.parse_args()

view = lay.LayoutView()
view.load_layout(args.gds)
view.load_layer_props(os.path.join(args.platform, "KLayout", "asap7.lyp"))
view.max_hier()
view.set_config("text-visible", "false")
view.set_config("background-color", "#000000")

# Cells show by their M1, wires by M2 to M4 in one colour each, and the
# outlines mark the register files, which have no GDS. Wells, implants and
# the supply mesh above M4 would cover all of it.
colours = {(19, 0): 0x606060, (20, 0): 0x3070ff, (30, 0): 0xff4040, (40, 0): 0x40d040, (235, 0): 0xffffff}
layers = view.begin_layers()
while not layers.at_end():
    node = layers.current()
    key = (node.source_layer, node.source_datatype)
    node.visible = key in colours
    if key in colours:
        node.fill_color = colours[key]
        node.frame_color = colours[key]
        node.dither_pattern = 1 if key == (235, 0) else 0
        node.transparent = True
    layers.next()

view.zoom_fit()
box = view.box()
height = round(args.width * box.height() / box.width())
view.save_image(args.out, args.width, height)
print(f"picture: {args.out}, {os.path.getsize(args.out)} bytes")
