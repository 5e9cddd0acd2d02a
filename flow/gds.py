#!/usr/bin/env python3
# GDS stream-out

import argparse
import glob
import os
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("gds_file")
parser.add_argument("--design", required=True)
parser.add_argument("--lef", nargs="*", default=[], help="extra LEF files, such as hardened blocks")
parser.add_argument("--gds", nargs="*", default=[], help="extra GDS files, such as hardened blocks")
parser.add_argument("--allow-empty", default="fakeram.*", help="cells that may have no layout")
args = parser.parse_args()

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")

# Load the platform's technology and layer map in place. Its LEF paths are
# relative to the DEF's folder, so the LEFs are named here instead.
technology = db.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
config = options.lefdef_config
lefs = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
lefs += sorted(glob.glob(os.path.join(platform, "lef", "asap7sc7p5t_28_*_1x_220121a.lef")))
lefs += sorted(glob.glob(os.path.join(platform, "lef", "fakeram*.lef")))
lefs += [os.path.abspath(path) for path in args.lef]
config.lef_files = lefs
config.read_lef_with_def = False

# Read the DEF and empty every cell but the top and the vias
print(f"reading {args.def_file}")
layout = db.Layout()
layout.read(args.def_file, options)
top = layout.cell(args.design)
if top is None:
    sys.exit(f"error: no cell {args.design} in {args.def_file}")
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()

# Fill the cells from their libraries' layouts
cell_gds = sorted(glob.glob(os.path.join(platform, "gds", "asap7sc7p5t_28_*_220121a.gds")))
for path in cell_gds + [os.path.abspath(path) for path in args.gds]:
    print(f"reading {path}")
    layout.read(path)

# Copy the design's tree alone, keeping the cells as instances
result = db.Layout()
result.dbu = layout.dbu
result_top = result.create_cell(args.design)
result_top.copy_tree(top)

errors = 0
allowed = re.compile(args.allow_empty)
for cell in result.each_cell():
    if cell.is_empty():
        if allowed.fullmatch(cell.name):
            print(f"note: {cell.name} has no layout and stays a black box")
        else:
            print(f"error: {cell.name} has no layout")
            errors += 1
    if cell.cell_index() != result_top.cell_index() and cell.parent_cells() == 0:
        print(f"error: {cell.name} is not placed under {args.design}")
        errors += 1
if errors:
    sys.exit(f"error: {errors} faults, no GDS written")

result.write(args.gds_file)
print(f"wrote {args.gds_file}: {sum(1 for _ in result.each_cell())} cells")
