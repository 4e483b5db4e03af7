# Layout picture

import argparse
import os

import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("--gds", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--size", type=int, default=800)
arguments = parser.parse_args()

# Show the metal and via layers in the platform's colours, with cells drawn as outlines below two levels
view = lay.LayoutView()
view.load_layout(arguments.gds, True)
view.load_layer_props(os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/KLayout/asap7.lyp"))
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.zoom_fit()
view.save_image(arguments.out, arguments.size, arguments.size)
print(f"picture: wrote {arguments.out}")
