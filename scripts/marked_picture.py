import os
import re

import klayout.db as db
import klayout.lay as lay

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
sram_views = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram")
sram_masters = os.environ.get("SRAM_MASTERS", "").split() or ["RM_IHPSG13_2P_512x32_c2_bm_bist"]
marked = re.compile(os.environ["PICTURE_MARK"])

# CELL SIZES
sizes = {}
for path in [os.path.join(platform, "lef", "sg13g2_stdcell.lef")] + \
        [os.path.join(sram_views, "lef", master + ".lef") for master in sram_masters]:
    text = open(path).read()
    for name, width, height in re.findall(r"\nMACRO (\S+).*?\n\s*SIZE ([\d.]+) BY ([\d.]+)", text, re.S):
        sizes[name] = (float(width), float(height))

# PLACED CELLS
text = open(os.environ["PICTURE_DEF"]).read()
units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [float(value) / units for value in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
placed = re.findall(r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (\S+) (\S+) \) (\S+)", components)

# LAYOUT
# Cells in grey, SRAMs in blue, and the marked cells in red, drawn 12 um wide so they show at the picture's scale
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("picture")
layers = {kind: layout.layer(number, 0) for number, kind in enumerate(["die", "cell", "sram", "marked"], 1)}
top.shapes(layers["die"]).insert(db.DBox(*die))
for name, master, x, y, orientation in placed:
    if master.startswith("sg13g2_fill") or master not in sizes:
        continue
    width, height = sizes[master]
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    left = float(x) / units
    bottom = float(y) / units
    kind = "marked" if marked.search(name) else ("sram" if master.startswith("RM_") else "cell")
    if kind == "marked":
        center_x = left + width / 2
        center_y = bottom + height / 2
        top.shapes(layers[kind]).insert(db.DBox(center_x - 6, center_y - 6, center_x + 6, center_y + 6))
    else:
        top.shapes(layers[kind]).insert(db.DBox(left, bottom, left + width, bottom + height))

# NEW WIRES
# Segments listed in PICTURE_WIRES, in um, drawn 3 um wide in orange
wires = []
if os.environ.get("PICTURE_WIRES"):
    layers["wire"] = layout.layer(5, 0)
    for line in open(os.environ["PICTURE_WIRES"]):
        x1, y1, x2, y2 = (float(value) for value in line.split()[1:5])
        wires.append(line)
        top.shapes(layers["wire"]).insert(db.DBox(min(x1, x2) - 1.5, min(y1, y2) - 1.5, max(x1, x2) + 1.5,
                                                  max(y1, y2) + 1.5))

# PICTURE
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("cell-box-visible", "false")
view.show_layout(layout, False)
# Marked cells are drawn over the wires
colours = [("die", 0x000000, 1), ("cell", 0xb0b0b0, 0), ("sram", 0x4060c0, 0)]
colours += [("wire", 0xff8c00, 0)] if wires else []
for kind, colour, dither in colours + [("marked", 0xe01010, 0)]:
    properties = lay.LayerPropertiesNode()
    properties.source = f"{layers[kind] + 1}/0"
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = dither
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
width = int(os.environ["PICTURE_WIDTH"])
view.save_image(os.environ["PICTURE"], width, int(width * (die[3] - die[1]) / (die[2] - die[0])))
print(f"PICTURE {os.environ['PICTURE']}: {sum(1 for item in placed if marked.search(item[0]))} cells marked"
      + (f", {len(wires)} wire segments" if wires else ""))
