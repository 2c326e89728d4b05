#!/usr/bin/env python3
# GDS merge of a routed level

import argparse
import fnmatch
import os
import sys

import klayout.db as db


def fail(message):
    print(f"gds: FAIL, {message}")
    sys.exit(1)


parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--tech", required=True, help="the platform's KLayout technology file")
parser.add_argument("--lef", action="append", default=[])
parser.add_argument("--gds", action="append", default=[])
parser.add_argument("--block", action="append", default=[], help="NAME=GDS of a hardened block")
parser.add_argument("--empty", action="append", default=[], help="pattern of kit macros that ship no layout")
arguments = parser.parse_args()

for path in [arguments.def_file, arguments.tech, *arguments.lef, *arguments.gds]:
    if not os.path.isfile(path):
        fail(f"{path} is missing")
blocks = dict(entry.split("=", 1) for entry in arguments.block)
for name, path in blocks.items():
    if not os.path.isfile(path):
        fail(f"the GDS of block {name}, {path}, is missing")

# Take the platform's layer map and reader settings
# The LEF files are given with absolute paths, because the technology file counts its own from the
# DEF's folder, and a DEF read from elsewhere then loses its vias with only a warning.
technology = db.Technology()
technology.load(arguments.tech)
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = [os.path.abspath(path) for path in arguments.lef]
lefdef.read_lef_with_def = False
lefdef.paths_relative_to_cwd = True
# Leave every macro as an empty cell, to be filled from its GDS below.
lefdef.macro_resolution_mode = 2
# Keep the level's own via cells apart from those inside a block's GDS.
design = os.path.basename(arguments.def_file)
lefdef.via_cellname_prefix = "VIA_" if not blocks else "TOP_VIA_"

# Read the DEF
print(f"gds: reading {arguments.def_file} with {len(arguments.lef)} LEF files")
layout = db.Layout()
layout.read(arguments.def_file, options)
tops = list(layout.each_top_cell())
if len(tops) != 1:
    fail(f"the DEF gave {len(tops)} top cells")
top = layout.cell(tops[0])
print(f"gds: top cell {top.name}, {top.child_instances()} instances, dbu {layout.dbu} um")

# Find the cells that the DEF places
used = set()
for index in top.each_child_cell():
    used.add(layout.cell(index).name)
print(f"gds: {len(used)} masters placed")

# Fill the kit's cells from their GDS
# A cell is only ever taken from its own file here, so adding to the empty cell is the same as replacing it.
kit_options = db.LoadLayoutOptions()
kit_options.cell_conflict_resolution = db.LoadLayoutOptions.AddToCell
for path in arguments.gds:
    print(f"gds: reading {path}")
    layout.read(path, kit_options)

# Fill each block from its own GDS
# Its standard cells are the kit's, so replacing them changes nothing, while its vias carry other names.
block_options = db.LoadLayoutOptions()
block_options.cell_conflict_resolution = db.LoadLayoutOptions.OverwriteCell
for name, path in blocks.items():
    if name not in used:
        fail(f"block {name} is not placed in {design}")
    print(f"gds: reading block {name} from {path}")
    source = db.Layout()
    source.read(path)
    if not source.has_cell(name) or source.cell(name).bbox().empty():
        fail(f"{path} holds no layout of {name}")
    layout.read(path, block_options)

# Drop the unused cells of the kit's files
for index in list(layout.each_top_cell()):
    if index != top.cell_index():
        layout.delete_cell_rec(index)

# Check that every placed master has a layout
missing, empty = [], []
for index in top.each_child_cell():
    cell = layout.cell(index)
    drawn = not cell.bbox().empty()
    if drawn:
        continue
    if any(fnmatch.fnmatch(cell.name, pattern) for pattern in arguments.empty):
        empty.append(cell.name)
        cell.ghost_cell = False
    else:
        missing.append(cell.name)
if missing:
    fail(f"{len(missing)} placed masters have no layout: {' '.join(sorted(missing)[:20])}")
for name in sorted(empty):
    print(f"gds: note, {name} ships no layout and stays an empty cell")

# Check that routing and vias came through
wires = 0
for layer in ("M2", "M3", "M4"):
    info = db.LayerInfo(*{"M2": (20, 0), "M3": (30, 0), "M4": (40, 0)}[layer])
    index = layout.find_layer(info)
    if index is not None:
        wires += top.shapes(index).size()
vias = sum(1 for index in top.each_child_cell() if layout.cell(index).name.startswith(lefdef.via_cellname_prefix))
print(f"gds: {wires} wire shapes on M2 to M4 in the top cell, {vias} via cells")

# Write the GDS
save = db.SaveLayoutOptions()
save.format = "GDS2"
save.gds2_write_timestamps = False
partial = arguments.out + ".partial"
layout.write(partial, save)
os.replace(partial, arguments.out)
print(f"gds: wrote {arguments.out}, {len(list(top.each_child_cell()))} cells under {top.name}")
