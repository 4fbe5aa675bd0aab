#!/usr/bin/env python3
# Usage: new_wires.py START_DEF FINAL_DEF OUT. Writes the segments that the final layout adds, in um, one a line,
# and prints the added length of each net.
import re
import sys

from wires import net_blocks, split_block

start_def, final_def, out = sys.argv[1:]
start_lines = open(start_def).readlines()
final_lines = open(final_def).readlines()
start_blocks = net_blocks(start_lines)
final_blocks = net_blocks(final_lines)
units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", "".join(final_lines[:200])).group(1))
count = 0
lengths = {}
with open(out, "w") as file:
    for net, span in final_blocks.items():
        after = split_block("".join(final_lines[slice(*span)]))[1]
        before = split_block("".join(start_lines[slice(*start_blocks[net])]))[1] if net in start_blocks else []
        old = {" ".join(path) for path in before}
        for path in after:
            if " ".join(path) in old:
                continue
            numbers = [word for word in path[1:] if word not in "()"]
            if len(numbers) == 4 and all(re.fullmatch(r"-?\d+|\*", word) for word in numbers):
                x1, y1, x2, y2 = numbers[:4]
                x2 = x1 if x2 == "*" else x2
                y2 = y1 if y2 == "*" else y2
                file.write(f"{path[0]} {float(x1) / units} {float(y1) / units} {float(x2) / units} {float(y2) / units}\n")
                lengths[net] = lengths.get(net, 0.0) + (abs(float(x2) - float(x1)) + abs(float(y2) - float(y1))) / units
                count += 1
for net, length in sorted(lengths.items(), key=lambda item: -item[1]):
    print(f"NEW_WIRES {net} {length:.1f} um")
print(f"NEW_WIRES {count} segments added in {final_def}, {sum(lengths.values()):.1f} um")
