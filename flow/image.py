# Placement picture of a DEF: cells, macros, the keep-out and the pins, and
# with -rd congestion=FILE the GCells that global routing left over capacity.
# klayout -zz -r flow/image.py -rd def=build/flow/place.def -rd png=build/flow/place.png

import os
import re
import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
sram = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lef")
lefs = [os.path.join(platform, "lef", "sg13g2_stdcell.lef")] + [
    os.path.join(sram, master + ".lef")
    for master in ["RM_IHPSG13_2P_256x32_c2_bm_bist", "RM_IHPSG13_2P_256x16_c2_bm_bist",
                   "RM_IHPSG13_1P_256x64_c2_bm_bist"]
]

# master sizes in um
sizes = {}
for lef in lefs:
    text = open(lef).read()
    for name, width, height in re.findall(r"MACRO\s+(\S+).*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S):
        sizes[name] = (float(width), float(height))

text = open(globals()["def"]).read()
units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [float(value) / units for value in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("placement")
layers = {name: layout.layer(number, 0)
          for number, name in enumerate(["die", "cells", "macros", "keepout", "pins", "overflow"])}


def box(left, bottom, right, top_edge):
    return pya.DBox(left, bottom, right, top_edge)


top.shapes(layers["die"]).insert(box(*die))

components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M).group(1)
for master, x, y, orient in re.findall(r"-\s+\S+\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(\S+)\s+(\S+)\s*\)\s+(\S+)", components):
    if master not in sizes or master.startswith(("sg13g2_fill", "sg13g2_decap")):
        continue
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    left, bottom = float(x) / units, float(y) / units
    kind = "cells" if master.startswith("sg13g2_") else "macros"
    top.shapes(layers[kind]).insert(box(left, bottom, left + width, bottom + height))

blockages = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", text, re.S | re.M)
if blockages:
    for rect in re.findall(r"PLACEMENT.*?RECT \( (\S+) (\S+) \) \( (\S+) (\S+) \)", blockages.group(1), re.S):
        top.shapes(layers["keepout"]).insert(box(*[float(value) / units for value in rect]))

pins = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M).group(1)
for pin in pins.split(";\n"):
    rect = re.search(r"LAYER \S+ \( (\S+) (\S+) \) \( (\S+) (\S+) \)", pin)
    place = re.search(r"(?:PLACED|FIXED|COVER) \( (\S+) (\S+) \)", pin)
    if rect and place and "USE POWER" not in pin and "USE GROUND" not in pin:
        x0, y0, x1, y1 = [float(value) / units for value in rect.groups()]
        x, y = [float(value) / units for value in place.groups()]
        top.shapes(layers["pins"]).insert(box(x + x0 - 3, y + y0 - 3, x + x1 + 3, y + y1 + 3))

# overflow GCells, drawn 12 um wide to stay visible at this scale
report = globals().get("congestion")
if report:
    for x0, y0, x1, y1 in re.findall(r"bbox = \((\S+), (\S+)\) - \((\S+), (\S+)\)", open(report).read()):
        x, y = (float(x0) + float(x1)) / 2, (float(y0) + float(y1)) / 2
        top.shapes(layers["overflow"]).insert(box(x - 6, y - 6, x + 6, y + 6))

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.show_layout(layout, True)
styles = {"die": ("#808080", 1), "cells": ("#4070c0", 0), "macros": ("#d0a020", 0),
          "keepout": ("#e04040", 2), "pins": ("#20a020", 0), "overflow": ("#e00000", 0)}
view.clear_layers()
for name in ["die", "keepout", "cells", "macros", "pins", "overflow"]:
    colour, pattern = styles[name]
    node = pya.LayerPropertiesNode()
    node.source_cellview = index
    node.source_layer_index = layers[name]
    node.fill_color = int(colour[1:], 16)
    node.frame_color = int(colour[1:], 16)
    node.dither_pattern = pattern
    view.insert_layer(view.end_layers(), node)
view.max_hier()
view.zoom_fit()
view.save_image(png, 960, 810)
