import csv
import os

import klayout.lay as lay

scale = int(os.environ.get("CONGESTION_SCALE", "2"))
gcells = list(csv.DictReader(open(os.environ["CONGESTION_CSV"])))
macros = list(csv.DictReader(open(os.environ["CONGESTION_MACROS"])))
if not gcells or not macros:
    raise SystemExit("congestion_map: no gcells or no macros read")


def inside_macro(x, y):
    for macro in macros:
        left, bottom = float(macro["x_um"]), float(macro["y_um"])
        if left <= x < left + float(macro["width_um"]) and bottom <= y < bottom + float(macro["height_um"]):
            return True
    return False


# GRID
# Columns and rows are found from the gcell corners, so the picture has one square of pixels per gcell.
columns = sorted({float(gcell["x_um"]) for gcell in gcells})
rows = sorted({float(gcell["y_um"]) for gcell in gcells})
column_of = {value: index for index, value in enumerate(columns)}
row_of = {value: index for index, value in enumerate(rows)}
width, height = len(columns) * scale, len(rows) * scale

# COLOURS
# Share of the signal tracks no longer free: blue below 60%, then green, yellow, orange, and red from 95%
steps = [(0.60, 0xff203a80), (0.75, 0xff2f8f4f), (0.85, 0xffd8c232), (0.95, 0xffe07b28), (9.9, 0xffd62020)]


def colour(share):
    for limit, value in steps:
        if share < limit:
            return value
    return steps[-1][1]


picture = lay.PixelBuffer(width, height)
picture.fill(0xff000000)
shares = []
for gcell in gcells:
    capacity = float(gcell["capacity"])
    share = float(gcell["usage"]) / capacity if capacity > 0 else 9.0
    left, bottom = float(gcell["x_um"]), float(gcell["y_um"])
    centre_x = left + float(gcell["width_um"]) / 2
    centre_y = bottom + float(gcell["height_um"]) / 2
    if not inside_macro(centre_x, centre_y):
        shares.append((share, centre_x, centre_y))
    value = colour(share)
    x0 = column_of[left] * scale
    y0 = height - (row_of[bottom] + 1) * scale
    for x in range(x0, x0 + scale):
        for y in range(y0, y0 + scale):
            picture.set_pixel(x, y, value)

# SRAM OUTLINES
pitch_x = columns[1] - columns[0]
pitch_y = rows[1] - rows[0]
for macro in macros:
    left = int(float(macro["x_um"]) / pitch_x * scale)
    right = min(width - 1, int((float(macro["x_um"]) + float(macro["width_um"])) / pitch_x * scale))
    bottom = int(float(macro["y_um"]) / pitch_y * scale)
    top = min(height - 1, int((float(macro["y_um"]) + float(macro["height_um"])) / pitch_y * scale))
    for x in range(left, right + 1):
        picture.set_pixel(x, height - 1 - bottom, 0xffffffff)
        picture.set_pixel(x, height - 1 - top, 0xffffffff)
    for y in range(bottom, top + 1):
        picture.set_pixel(left, height - 1 - y, 0xffffffff)
        picture.set_pixel(right, height - 1 - y, 0xffffffff)
picture.write_png(os.environ["CONGESTION_PICTURE"])

# SUMMARY
# Gcells over the SRAMs are left out, since the SRAMs take Metal1 to Metal4 whole.
shares.sort(reverse=True)
total = len(shares)
print(f"CONGESTION {total} gcells outside the SRAMs")
for limit in (0.75, 0.85, 0.95):
    count = sum(1 for share, _, _ in shares if share >= limit)
    print(f"CONGESTION at or above {limit:.0%}: {count} gcells ({count / total:.2%})")
share, x, y = shares[0]
print(f"CONGESTION fullest gcell {share:.1%} at ({x:.1f}, {y:.1f}) um")
