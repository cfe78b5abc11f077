import argparse
import os
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser(description="Streams a DEF to GDS with the cells' own layouts as instances.")
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

lef_files = os.environ["LEF_FILES"].split()
gds_files = os.environ["GDS_FILES"].split()
allow_empty = [re.compile(pattern.replace("*", ".*") + "$") for pattern in os.environ["GDS_ALLOW_EMPTY"].split()]

# The platform's technology gives the layer map. Its LEF paths count from the DEF's folder, so the
# absolute paths are given instead, or the vias would be lost with no more than a warning.
technology = db.Technology()
technology.load(os.environ["GDS_LAYER_MAP"])
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False

macros = set()
for lef in lef_files:
    with open(lef) as text:
        macros.update(match.group(1) for match in re.finditer(r"^\s*MACRO\s+(\S+)", text.read(), re.MULTILINE))

layout = db.Layout()
layout.read(args.def_file, options)
top = layout.top_cell()

library = db.Layout()
for gds in gds_files:
    library.read(gds)
if abs(library.dbu - layout.dbu) > 1e-12:
    sys.exit(f"cell layouts have a unit of {library.dbu}, the DEF {layout.dbu}")

# Each cell's content comes from its own layout. A macro without one (the register files) is left
# empty, to be read as a black box.
missing = []
empty = []
merged = 0
for cell in list(layout.each_cell()):
    if cell.cell_index() == top.cell_index() or cell.name not in macros:
        continue
    source = library.cell(cell.name)
    cell.clear()
    if source is not None:
        cell.copy_tree(source)
        merged += 1
    elif any(pattern.match(cell.name) for pattern in allow_empty):
        empty.append(cell.name)
    else:
        missing.append(cell.name)

for name in empty:
    print(f"no layout for {name}, left empty")
if missing:
    sys.exit(f"no layout for {len(missing)} cells: {' '.join(sorted(missing)[:20])}")
print(f"{merged} cells merged, {len(empty)} left empty")

layout.write(args.out)
print(f"wrote {args.out}")
