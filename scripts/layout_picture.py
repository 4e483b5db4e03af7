#!/usr/bin/env python3
# Layout picture

import glob
import os
import sys

import klayout.db as db
import klayout.lay as lay

def_path, png_path = sys.argv[1], sys.argv[2]
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")

# Read the placed design with the kit's abstracts
options = db.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")] + \
    sorted(glob.glob(os.path.join(platform, "lef", "asap7sc7p5t_28_*_1x_220121a.lef"))) + \
    sorted(glob.glob(os.path.join(platform, "lef", "fakeram_256x*.lef"))) + sys.argv[3:]
config.macro_resolution_mode = 1

# Draw every layer of every cell
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(def_path, options, True)
print(f"layout_picture: read {def_path}")
view.max_hier()
view.zoom_fit()
view.save_image(png_path, 900, 900)
print(f"layout_picture: wrote {png_path}")
