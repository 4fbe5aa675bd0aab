# deliberate test bug: removes every spare cell within 150 um of the read data register from a DEF
import math
import os
import re
import sys

path = sys.argv[1] if len(sys.argv) > 1 else "build/rev1/final/scatter_classifier.def"
reach = 150.0
text = open(path).read()

# CELL SIZES
# Distances are taken between cell centres, as the spare checks take them.
lef = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef")
sizes = {}
for macro in open(lef).read().split("\nMACRO ")[1:]:
    size = re.search(r"\n\s*SIZE ([0-9.]+) BY ([0-9.]+) ;", macro)
    sizes[macro.split()[0]] = (float(size.group(1)), float(size.group(2)))
units = float(re.search(r"\nUNITS DISTANCE MICRONS ([0-9]+) ;", text).group(1))

def centre(master, x, y, orientation):
    width, height = sizes[master]
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (int(x) / units + width / 2, int(y) / units + height / 2)

# COMPONENTS
component = re.compile(r"\n +- (\S+) (\S+) \+ (?:PLACED|FIXED) \( (-?[0-9]+) (-?[0-9]+) \) (\S+) [^;]*;")
start = text.index("\nCOMPONENTS ")
end = text.index("\nEND COMPONENTS", start)
places = {}
spans = {}
for found in component.finditer(text, start, end):
    name, master, x, y, orientation = found.groups()
    if name.startswith("spare_") or re.match(r"u_registers\.s_axi_rdata\\\[[0-9]+\\\]", name):
        places[name] = centre(master, x, y, orientation)
        spans[name] = found.span()
read_flops = [places[name] for name in places if not name.startswith("spare_")]
assert len(read_flops) == 32, f"the DEF holds {len(read_flops)} read data flops, not 32"
near = set(name for name in places if name.startswith("spare_")
           and min(math.dist(places[name], flop) for flop in read_flops) <= reach)
assert near, "no spare cell is within reach of the read data register"

for name in sorted(near, key=lambda name: spans[name][0], reverse=True):
    first, last = spans[name]
    text = text[:first] + text[last:]
count = re.search(r"\nCOMPONENTS ([0-9]+) ;", text)
text = text[:count.start(1)] + str(int(count.group(1)) - len(near)) + text[count.end(1):]

# NET PINS
text = re.sub(r"\s*\( (spare_\S+) \S+ \)", lambda found: "" if found.group(1) in near else found.group(0), text)
open(path, "w").write(text)
print(f"removed {len(near)} spare cells within {reach} um of the read data register")
