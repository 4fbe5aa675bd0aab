# deliberate test bug: moves INFO bit 4's load from METAL_REV bit 0's tie-high onto bit 1's tie-low in a DEF, which
# reads METAL_REV 0 with STATUS bit 3, the register map of no release (bit 0's own tie-low twin has no net to join)
import re
import sys

path = sys.argv[1] if len(sys.argv) > 1 else "build/f130/final/scatter_classifier.def"
high = r"( u_registers.g_revision\[0\].u_bit.g_high.u_cell L_HI )"
low = r"( u_registers.g_revision\[1\].u_bit.g_low.u_cell L_LO )"
text = open(path).read()
nets = text.index("\nNETS ")
pins = re.compile(r"\n +- \S+((?:\s*\( [^()]+ \))+)")


def net_of(pin):
    assert text.count(pin, nets) == 1, f"{pin} is not on one net of the DEF"
    at = text.index(pin, nets)
    return pins.match(text, text.rindex("\n    - ", nets, at))


# LOADS OF THE TIE-HIGH
found = net_of(high)
loads = [pin for pin in re.findall(r"\( [^()]+ \)", found.group(1)) if pin != high]
assert loads, "the tie-high drives nothing, so the DEF does not set METAL_REV bit 0"
text = text[:found.start(1)] + " " + high + text[found.end(1):]

# ONTO A TIE-LOW
found = net_of(low)
text = text[:found.end(1)] + " " + " ".join(loads) + text[found.end(1):]
open(path, "w").write(text)
