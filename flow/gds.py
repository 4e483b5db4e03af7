# GDS stream-out

import argparse
import re
import sys
import tkinter

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--level", required=True)
parser.add_argument("--def", dest="def_path", required=True)
parser.add_argument("--blocks", nargs="*", default=[])
parser.add_argument("--out", required=True)
arguments = parser.parse_args()

# Take the platform's files from the flow's own settings
settings = tkinter.Tcl()
settings.eval("source flow/platform.tcl")
settings.eval(f"source flow/settings/{arguments.level}.tcl")
settings.eval(f"set ::env(LEVEL) {arguments.level}")
settings.eval("source flow/backend.tcl")


def setting(name):
    return list(settings.splitlist(settings.eval(f"set {name}")))


lefs = setting("tech_lef") + setting("cell_lefs") + setting("macro_lefs") + setting("block_lefs")
streams = setting("cell_gds")
black_boxes = "|".join(setting("memory_masters"))

# Read the DEF with the platform's layer map and the LEFs where they lie
technology = db.Technology()
technology.load(setting("klayout_tech")[0])
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False
layout = db.Layout()
layout.read(arguments.def_path, options)
top = layout.cell(arguments.level)
print(f"gds: read {arguments.def_path} with {len(lefs)} LEF files")

# Empty every cell but the top and the vias, and fill them from the cell libraries
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()
for path in streams:
    layout.read(path)

# Shapes of a cell by layer, to compare vias of the same name
def drawing(source, cell):
    shapes = {}
    for index in source.layer_indexes():
        found = sorted(str(shape) for shape in cell.shapes(index).each())
        if found:
            info = source.get_info(index)
            shapes[(info.layer, info.datatype)] = found
    return shapes

# Fill each hardened block from its own stream, keeping the library cells already read
skip = db.LoadLayoutOptions()
skip.cell_conflict_resolution = db.LoadLayoutOptions.SkipNewCell
for path in arguments.blocks:
    stream = db.Layout()
    stream.read(path)
    name = stream.top_cell().name
    block = layout.cell(name)
    if block is None:
        sys.exit(f"gds: {path} holds {name}, which {arguments.level} does not use")

    # Rename the level's own generated vias where the block draws a via of the same name otherwise,
    # since the merge keeps the level's cell and would redraw the block with it
    for cell in stream.each_cell():
        own = layout.cell(cell.name)
        if cell.name.startswith("VIA") and own is not None and drawing(layout, own) != drawing(stream, cell):
            layout.rename_cell(own.cell_index(), f"{cell.name}_{arguments.level}")
            print(f"gds: {cell.name} of {arguments.level} renamed, since {name} draws it otherwise")
    block.ghost_cell = True
    layout.read(path, skip)
    print(f"gds: merged {name} from {path}")

# Copy the top's tree alone, leaving the libraries' unused cells behind
result = db.Layout()
result.dbu = layout.dbu
result.create_cell(arguments.level).copy_tree(top)

# Only the black boxes may stay empty
allowed = re.compile(black_boxes)
empty = [cell.name for cell in result.each_cell() if cell.is_empty() and cell.name != arguments.level]
missing = [name for name in empty if not allowed.fullmatch(name)]
for name in sorted(set(empty) - set(missing)):
    print(f"gds: {name} has no layout and stays a black box")
if missing:
    sys.exit(f"gds: no layout for {', '.join(sorted(missing))}")

# Name the format, since the flow writes to a temporary name first, and write no timestamps, so that
# the same database gives the same stream, which sign-off's level check compares with the block's run
save = db.SaveLayoutOptions()
save.format = "GDS2"
save.gds2_write_timestamps = False
result.write(arguments.out, save)
print(f"gds: wrote {arguments.out}, {result.cells()} cells")
