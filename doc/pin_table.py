import re
import sys
from collections import OrderedDict

# Functional budgets of the specification, in ns from the mean clock arrival at the block's registers
BUDGETS = [
    ("pix_*", "clk", "3.4"),
    ("rec_*", "clk", "4.25"),
    ("s_axi_*", "axi_clk", "8.5"),
    ("scan_en", "", "held, low in use, high in shift"),
    ("scan_mode", "", "held, low in use, high in shift"),
    ("scan_*", "clk", "4.25 (16 in shift)"),
    ("rst_n", "", "at most 4.25, unclocked"),
    ("axi_rst_n", "", "at most 4.25, unclocked"),
    ("clk", "", "clock, 8.51 ns"),
    ("axi_clk", "", "clock, 17.02 ns"),
]


def budget(name):
    for pattern, clock, value in BUDGETS:
        if re.fullmatch(pattern.replace("*", ".*"), name):
            return clock, value
    raise SystemExit(f"no budget for {name}")


def read_lef(path):
    text = open(path).read()
    width, height = map(float, re.search(r"SIZE (\S+) BY (\S+) ;", text).groups())
    pins = []
    for name, body in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1$", text, re.M | re.S):
        use = re.search(r"USE (\w+)", body).group(1)
        if use in ("POWER", "GROUND"):
            continue
        direction = re.search(r"DIRECTION (\w+)", body).group(1).lower()
        port = body[body.index("PORT"):]
        layer = re.search(r"LAYER (\S+) ;", port).group(1)
        x0, y0, x1, y1 = map(float, re.search(r"RECT\s+(\S+) (\S+) (\S+) (\S+) ;", port).groups())
        if x0 <= 0:
            side, place = "west", (y0 + y1) / 2
        elif x1 >= width:
            side, place = "east", (y0 + y1) / 2
        elif y1 >= height:
            side, place = "north", (x0 + x1) / 2
        elif y0 <= 0:
            side, place = "south", (x0 + x1) / 2
        else:
            raise SystemExit(f"pin {name} is not on an edge")
        pins.append((name, direction, side, layer, place))
    return pins


def main():
    groups = OrderedDict()
    for name, direction, side, layer, place in read_lef(sys.argv[1]):
        match = re.fullmatch(r"(.*)\[(\d+)\]", name)
        base = match.group(1) if match else name
        group = groups.setdefault(base, {"bits": [], "direction": direction, "sides": set(), "layers": set(),
                                         "places": []})
        if match:
            group["bits"].append(int(match.group(2)))
        group["sides"].add(side)
        group["layers"].add(layer)
        group["places"].append(place)

    rows = []
    order = {"west": 0, "north": 1, "east": 2, "south": 3}
    for base, group in groups.items():
        name = f"{base}[{max(group['bits'])}:{min(group['bits'])}]" if group["bits"] else base
        side = ", ".join(sorted(group["sides"]))
        clock, value = budget(base)
        places = f"{min(group['places']):.1f} to {max(group['places']):.1f}" if len(group["places"]) > 1 \
            else f"{group['places'][0]:.1f}"
        rows.append((order.get(side, 4), min(group["places"]), f"``{name}``", group["direction"], side,
                     ", ".join(sorted(group["layers"])), places, clock, value))
    rows.sort()

    header = ("Port", "Direction", "Side", "Layer", "Place (um)", "Clock", "Budget (ns)")
    table = [header] + [row[2:] for row in rows]
    widths = [max(len(str(row[i])) for row in table) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    print(f".. Generated from the LEF abstract by: python3 doc/pin_table.py {sys.argv[1]}")
    print()
    print(rule)
    for index, row in enumerate(table):
        print("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
        if index == 0:
            print(rule)
    print(rule)


main()
