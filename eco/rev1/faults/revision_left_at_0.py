# deliberate test bug: moves INFO bit 4's load back from METAL_REV bit 0's tie-high twin to its tie-low in a DEF
import re
import sys

path = sys.argv[1] if len(sys.argv) > 1 else "build/rev1/final/scatter_classifier.def"
high = "( revision_tie_0_opposite L_HI )"
low = r"( u_registers.g_revision\[0\].u_bit.g_low.u_cell L_LO )"
text = open(path).read()
nets = text.index("\nNETS ")
pins = re.compile(r"\n +- \S+((?:\s*\( [^()]+ \))+)")

def net_of(pin):
    assert text.count(pin, nets) == 1, f"{pin} is not on one net of the DEF"
    at = text.index(pin, nets)
    return pins.match(text, text.rindex("\n    - ", nets, at))

# LOADS OF THE TIE-HIGH TWIN
found = net_of(high)
loads = [pin for pin in re.findall(r"\( [^()]+ \)", found.group(1)) if pin != high]
assert loads, "the tie-high twin drives nothing, so the DEF does not set METAL_REV bit 0"
text = text[:found.start(1)] + " " + high + text[found.end(1):]

# BACK ONTO THE TIE-LOW
found = net_of(low)
text = text[:found.end(1)] + " " + " ".join(loads) + text[found.end(1):]
open(path, "w").write(text)
