import os
import re
import sys

import pya

# usage: klayout -zz -r flow/picture.py -rd def=DEF -rd png=PNG -rd lefs="LEF ..."
arguments = sys.modules[__name__]
root = os.getcwd()

# macro sizes from the LEF files
sizes = {}
for path in arguments.lefs.split():
    name = None
    for line in open(path if os.path.isabs(path) else os.path.join(root, path)):
        words = line.split()
        if words[:1] == ["MACRO"]:
            name = words[1]
        elif words[:1] == ["SIZE"] and name:
            sizes[name] = (float(words[1]), float(words[3]))

# die, notch and placed components from the DEF
text = open(os.path.join(root, getattr(arguments, "def"))).read()
units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [float(value) / units for value in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
notch = [[float(value) / units for value in match] for match in
         re.findall(r"- LAYER M1 RECT \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text)]
components = re.findall(r"^\s*- (\S+) (\S+)[^;]*?\+ (?:PLACED|FIXED) \( (\S+) (\S+) \) (\S+)", text, re.M)

picture = pya.Layout()
picture.dbu = 0.001
canvas = picture.create_cell("picture")
kinds = [
    ("die", 0xffffff, 0x000000),
    ("notch", 0xd0d0d0, 0x808080),
    ("cell", 0x70ad47, 0x507d33),
    ("lane", 0x9cc3e6, 0x2f5597),
    ("hub", 0xf4b183, 0xc55a11),
    ("sram", 0x595959, 0x262626),
]
layers = {name: picture.layer(index + 1, 0) for index, (name, _, _) in enumerate(kinds)}


def box(x0, y0, x1, y1):
    return pya.DBox(x0, y0, x1, y1)


canvas.shapes(layers["die"]).insert(box(*die))
for rectangle in notch:
    canvas.shapes(layers["notch"]).insert(box(*rectangle))

for instance, master, x, y, orientation in components:
    if master.startswith(("TAPCELL", "FILLER", "DECAP")) or master not in sizes:
        continue
    width, height = sizes[master]
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    x0 = float(x) / units
    y0 = float(y) / units
    if master.startswith("mvpbs_lane"):
        kind = "lane"
    elif master.startswith("mvpbs_hub"):
        kind = "hub"
    elif master.startswith("fakeram"):
        kind = "sram"
    else:
        kind = "cell"
    canvas.shapes(layers[kind]).insert(box(x0, y0, x0 + width, y0 + height))

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.create_layout(True)
view.cellview(index).layout().assign(picture)
view.select_cell(view.cellview(index).layout().top_cell().cell_index(), index)
for position, (name, fill, frame) in enumerate(kinds):
    node = pya.LayerPropertiesNode()
    node.source = f"{position + 1}/0@{index + 1}"
    node.fill_color = fill
    node.frame_color = frame
    node.dither_pattern = 0
    node.width = 1
    view.insert_layer(view.end_layers(), node)
view.max_hier()
view.zoom_fit()
view.save_image(os.path.join(root, arguments.png), 900, 620)
