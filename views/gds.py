"""Check the flow's GDS of aoa_top against its DEF and copy it to the views."""
import os
import re
import shutil
import sys

import klayout.db as db

top_name = os.environ["TOP"]
gds_path = os.environ["LAYOUT_GDS"]
def_path = os.environ["LAYOUT_DEF"]
odb_path = os.environ["LAYOUT_ODB"]
target = os.environ["GDS"]
macros = os.environ["MACROS"].split()
TOPMETAL2 = (134, 0)

errors = []
if not macros:
    errors.append("no SRAM masters given (MACROS)")

# The flow streams the GDS in a stage of its own after the final database, so
# an older GDS belongs to an earlier layout.
if os.path.getmtime(gds_path) < os.path.getmtime(odb_path):
    errors.append(f"{gds_path} is older than {odb_path}: run the flow's gds stage")

# die and component count of the DEF
die = None
components = None
with open(def_path) as lines:
    for line in lines:
        match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
        if match:
            def_units = int(match.group(1))
        match = re.match(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
        if match:
            die = [int(value) / def_units for value in match.groups()]
        match = re.match(r"COMPONENTS (\d+)", line)
        if match:
            components = int(match.group(1))
            break
if die is None or components is None:
    sys.exit(f"gds: no DIEAREA or COMPONENTS in {def_path}")

layout = db.Layout()
layout.read(gds_path)
tops = [cell.name for cell in layout.top_cells()]
if tops != [top_name]:
    errors.append(f"top cells {tops}, expected {top_name} alone")
top = layout.cell(top_name)
if top is None:
    sys.exit("\n".join(f"gds: {error}" for error in errors + [f"no cell {top_name}"]))

box = top.dbbox()
outline = [box.left, box.bottom, box.right, box.top]
if any(abs(a - b) > 1e-6 for a, b in zip(outline, die)):
    errors.append(f"outline {outline} differs from the DEF's die {die}")

# Every placed cell has a layout, and each SRAM brings its own, bit cells and all.
placed = {}
for instance in top.each_inst():
    name = layout.cell(instance.cell_index).name
    if not name.startswith("VIA"):
        placed[name] = placed.get(name, 0) + instance.size()
if sum(placed.values()) != components:
    errors.append(f"{sum(placed.values())} placed cells, the DEF has {components} components")
for name in placed:
    if layout.cell(name).is_empty():
        errors.append(f"placed cell {name} has no layout")
for macro in macros:
    cell = layout.cell(macro)
    if cell is None or macro not in placed:
        errors.append(f"SRAM {macro} is not placed")
        continue
    active = layout.find_layer(1, 0)
    if cell.hierarchy_levels() < 2 or active is None or cell.begin_shapes_rec(active).at_end():
        errors.append(f"SRAM {macro} has no layout of its own (abstract only)")

# nothing on TopMetal2
index = layout.find_layer(*TOPMETAL2)
if index is not None and not top.begin_shapes_rec(index).at_end():
    errors.append("shapes on TopMetal2")

for error in errors:
    print(f"gds: FAIL: {error}")
if errors:
    sys.exit(1)
shutil.copyfile(gds_path, target + ".tmp")
os.replace(target + ".tmp", target)
summary = ", ".join(f"{placed[macro]} x {macro}" for macro in macros)
print(f"gds: {target}, outline {die[2]:.2f} x {die[3]:.2f} um, {sum(placed.values())} placed cells "
      f"as in the DEF, SRAM layouts merged ({summary}), nothing on TopMetal2: PASS")
