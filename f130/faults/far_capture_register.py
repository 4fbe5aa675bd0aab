# deliberate test bug: moves the capture register of the line0 SRAM's A_DOUT[24] 200 um east of its place in a DEF
import re
import sys

path = sys.argv[1] if len(sys.argv) > 1 else "build/f130/final/scatter_classifier.def"
pin = "( u_filter.u_line0.u_macro A_DOUT[24] )"
text = open(path).read()
nets = text.index("\nNETS ")
assert text.count(pin, nets) == 1, f"{pin} is not on one net of the DEF"
at = text.index(pin, nets)
net = text[text.rindex("\n    - ", nets, at):text.index(";", at)]
loads = [name for name, term in re.findall(r"\( (\S+) (\S+) \)", net) if term == "D"]
assert len(loads) == 1, f"{pin} drives {len(loads)} D pins"
place = re.compile(r"(\n +- " + re.escape(loads[0]) + r" \S+ .*?\+ (?:PLACED|FIXED) \( )(-?\d+) (-?\d+)( \))")
found = place.search(text)
assert found, f"{loads[0]} is not placed in the DEF"
text = text[:found.start(2)] + str(int(found.group(2)) + 200000) + text[found.end(2):]
open(path, "w").write(text)
