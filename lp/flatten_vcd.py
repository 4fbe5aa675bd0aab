#!/usr/bin/env python3
import argparse
import shutil
import sys


def cell_level(relative, cells):
    for level, name in enumerate(relative):
        if name in cells:
            return level
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--scope", required=True, help="the design's scope, as top.instance.design")
    parser.add_argument("--cells", default="", help="instance names of library cells, comma separated")
    parser.add_argument("input")
    parser.add_argument("output")
    args = parser.parse_args()
    target = args.scope.split(".")
    cells = set(filter(None, args.cells.split(",")))
    source = open(args.input, "r", encoding="ascii", errors="replace")
    output = open(args.output, "w", encoding="ascii")

    # HEADER
    # The layout's netlist is flat and keeps the RTL's names as u_unit.register[bit], so every scope below the
    # design's is folded into the names of its signals. A scope of a library cell (an SRAM or a clock gate) stays
    # a scope under the design's, named as the cell is, so that its signals match the cell's pins.
    path = []
    found = False
    folded = 0
    pins = 0
    for line in source:
        words = line.split()
        keyword = words[0] if words else ""
        if keyword == "$enddefinitions":
            output.write(line)
            break
        if keyword == "$scope":
            path.append(words[2])
            found = found or path == target
        relative = path[len(target):] if path[:len(target)] == target else []
        level = cell_level(relative, cells)
        if keyword in ("$scope", "$upscope") and relative:
            if level is not None and len(relative) == level + 1:
                name = ".".join(relative)
                output.write(f"$scope module {name} $end\n" if keyword == "$scope" else "$upscope $end\n")
        elif keyword == "$var" and relative:
            inner = relative if level is None else relative[level + 1:]
            words[4] = ".".join(inner + [words[4]])
            output.write(" ".join(words) + "\n")
            if level is None:
                folded += 1
            else:
                pins += 1
        else:
            output.write(line)
        if keyword == "$upscope":
            path.pop()
    else:
        sys.exit(f"flatten_vcd.py: no $enddefinitions in {args.input}")
    if not found:
        sys.exit(f"flatten_vcd.py: no scope {args.scope} in {args.input}")

    # VALUE CHANGES
    shutil.copyfileobj(source, output, 1 << 24)
    print(f"flatten_vcd.py: {folded} signals folded into {args.scope}, {pins} kept on cells")


if __name__ == "__main__":
    main()
