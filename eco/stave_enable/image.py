# Picture of the stave-enable ECO's routed DEF with its new cells marked, for
# klayout -zz -r with DEF, PNG, LEFS, LYT, MACROS and NEW_CELLS (a list of names) set
import os
import re

import pya

technology = pya.Technology()
technology.load(os.environ["LYT"])
options = technology.load_layout_options
config = options.lefdef_config
lef_files = os.environ["LEFS"].split()
config.lef_files = lef_files
config.read_lef_with_def = False

# Signal wiring and the cells' own shapes would hide everything at this scale,
# so only the supply straps and pins are read. The kit's layer map would
# bring the wiring back, so layers keep the technology's names here.
config.map_file = ""
config.produce_routing = False
config.produce_special_routing = True
config.produce_via_geometry = False
config.produce_lef_pins = False
config.produce_obstructions = False
config.produce_cell_outlines = False
config.produce_placement_blockages = False
config.produce_regions = False
options.lefdef_config = config

layout = pya.Layout()
layout.read(os.environ["DEF"], options)
top = layout.top_cell()

# Cells, clock cells and macros become boxes on layers of their own in the top
# cell, and each signal pin gets a marker. The cells themselves are dropped.
macros = set(os.environ["MACROS"].split())
cell_layer = layout.layer(pya.LayerInfo(1000, 0))
clock_layer = layout.layer(pya.LayerInfo(1001, 0))
macro_layer = layout.layer(pya.LayerInfo(1002, 0))
pin_layer = layout.layer(pya.LayerInfo(1003, 0))
sizes = {}
for path in lef_files:
    with open(path) as lef:
        for name, width, height in re.findall(r"^MACRO (\S+).*?^\s*SIZE ([\d.]+) BY ([\d.]+)", lef.read(), re.M | re.S):
            sizes[name] = pya.DBox(0, 0, float(width), float(height)).to_itype(layout.dbu)
for instance in top.each_inst():
    name = instance.cell.name
    if name not in sizes:
        continue
    box = sizes[name].transformed(instance.trans)
    if name in macros:
        top.shapes(macro_layer).insert(box)
    elif not name.startswith("sg13g2_fill"):
        clock = str(instance.property(1)).startswith(("clkbuf", "clock_delay", "sram_clock", "delaybuf"))
        top.shapes(clock_layer if clock else cell_layer).insert(box)
# New cells get a ring of 12 um, since a cell is below a pixel at this scale.
with open(os.environ["NEW_CELLS"]) as listing:
    new_cells = {line.split()[0].replace("\\", "") for line in listing if line.strip() and not line.startswith("#")}
new_layer = layout.layer(pya.LayerInfo(1007, 0))
ring = int(12.0 / layout.dbu)
marked = 0
for instance in top.each_inst():
    if str(instance.property(1)).replace("\\", "") in new_cells:
        center = sizes[instance.cell.name].transformed(instance.trans).center()
        width = ring // 3
        for left, bottom, right, upper in ((-ring, -ring, ring, -ring + width), (-ring, ring - width, ring, ring),
                                           (-ring, -ring, -ring + width, ring), (ring - width, -ring, ring, ring)):
            top.shapes(new_layer).insert(pya.Box(center.x + left, center.y + bottom, center.x + right, center.y + upper))
        marked += 1
if marked != len(new_cells):
    raise SystemExit(f"image: {marked} of {len(new_cells)} new cells found in the DEF")
top.clear_insts()

strap_layers = {"Metal5": layout.layer(pya.LayerInfo(1004, 0)), "TopMetal1": layout.layer(pya.LayerInfo(1005, 0))}
marker = int(6.0 / layout.dbu)
for info in list(layout.layer_infos()):
    shapes = top.shapes(layout.layer(info))
    if info.name in strap_layers:
        top.shapes(strap_layers[info.name]).insert(shapes)
    elif info.name.endswith(".PIN"):
        for shape in shapes.each():
            box = shape.bbox()
            if max(box.width(), box.height()) < marker:
                center = box.center()
                top.shapes(pin_layer).insert(pya.Box(center.x - marker, center.y - marker,
                                                     center.x + marker, center.y + marker))

with open(os.environ["DEF"]) as def_file:
    header = def_file.read(20000)
die = [int(value) for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", header).groups()]
top.shapes(layout.layer(pya.LayerInfo(1006, 0))).insert(pya.Box(*die))

view = pya.LayoutView()
view.show_layout(layout, False)
view.set_config("background-color", "#ffffff")
view.set_config("text-visible", "false")
view.set_config("grid-visible", "false")
view.set_config("cell-box-visible", "false")
view.max_hier()
view.clear_layers()


def show(layer, datatype, color, dither, width=1):
    properties = pya.LayerPropertiesNode()
    properties.source = f"{layer}/{datatype}@1"
    properties.fill_color = color
    properties.frame_color = color
    properties.dither_pattern = dither
    properties.width = width
    view.insert_layer(view.end_layers(), properties)


# cells, clock cells, macros, Metal5 and TopMetal1 straps, die, pins, new cells
show(1000, 0, 0xc0c0c0, 0)
show(1001, 0, 0x6020a0, 0)
show(1002, 0, 0x3060c0, 5, 2)
show(1004, 0, 0x40a040, 0, 1)
show(1005, 0, 0xd08020, 0, 1)
show(1006, 0, 0x000000, 1, 2)
show(1003, 0, 0xd02020, 0)
show(1007, 0, 0x00a0a0, 0)

view.zoom_fit()
view.save_image(os.environ["PNG"], 1500, 1000)
