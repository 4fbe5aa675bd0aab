"""Cells, registers and area of a synthesized netlist by unit, the top module's u_ instances, for two netlists side
by side.

Usage: unit_cells.py LIBERTY REFERENCE.v NETLIST.v, with the macros' Liberty files after the first. Prints a table
in reStructuredText; the SRAM macros are counted in their own rows.
"""
import collections
import re
import sys


def areas(paths):
    found = {}
    for path in paths:
        text = open(path).read()
        for name, area in re.findall(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{[^{}]*?\barea\s*:\s*([0-9.]+)", text):
            found[name] = float(area)
    return found


def by_unit(path, cell_area):
    counts = collections.defaultdict(lambda: [0, 0, 0.0])
    for cell, name in re.findall(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(", open(path).read(), re.M):
        if cell not in cell_area:
            continue
        name = name.lstrip("\\")
        unit = "SRAMs" if cell.startswith("RM_IHPSG13") else (name.split(".")[0] if name.startswith("u_") else "top")
        counts[unit][0] += 1
        counts[unit][1] += cell.startswith(("sg13g2_df", "sg13g2_sdf"))
        counts[unit][2] += cell_area[cell]
    return counts


def main():
    if len(sys.argv) < 4:
        sys.exit("usage: unit_cells.py LIBERTY [MACRO_LIBERTY...] REFERENCE.v NETLIST.v")
    cell_area = areas(sys.argv[1:-2])
    reference, netlist = (by_unit(path, cell_area) for path in sys.argv[-2:])
    units = sorted(set(reference) | set(netlist), key=lambda unit: (unit == "SRAMs", unit))
    rows = [("Unit", "Cells (ref)", "Cells", "Registers (ref)", "Registers", "Area um2 (ref)", "Area um2")]
    total_ref, total = [0, 0, 0.0], [0, 0, 0.0]
    for unit in units:
        a, b = reference.get(unit, [0, 0, 0.0]), netlist.get(unit, [0, 0, 0.0])
        rows.append((unit, str(a[0]), str(b[0]), str(a[1]), str(b[1]), f"{a[2]:.0f}", f"{b[2]:.0f}"))
        total_ref = [x + y for x, y in zip(total_ref, a)]
        total = [x + y for x, y in zip(total, b)]
    rows.append(("total", str(total_ref[0]), str(total[0]), str(total_ref[1]), str(total[1]), f"{total_ref[2]:.0f}",
                 f"{total[2]:.0f}"))
    widths = [max(len(row[column]) for row in rows) for column in range(len(rows[0]))]
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    for index, row in enumerate(rows):
        print("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
        if index == 0:
            print(rule)
    print(rule)


if __name__ == "__main__":
    main()
