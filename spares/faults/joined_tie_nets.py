# deliberate test bug: moves the loads of one spare tie onto the next tie of its cluster in a DEF
import re
import sys

path = sys.argv[1] if len(sys.argv) > 1 else "build/spares/final/scatter_classifier.def"
cluster = sys.argv[2] if len(sys.argv) > 2 else "spare_e1"
text = open(path).read()

# LOADS OF THE SECOND TIE
second = re.compile(r"(\n +- " + cluster + r"_tie_1_net)((?:\s*\( [^()]+ \))+)")
found = second.search(text)
assert found, "the second tie net is not in the DEF"
pins = re.findall(r"\( [^()]+ \)", found.group(2))
loads = [pin for pin in pins if pin != f"( {cluster}_tie_1 L_LO )"]
assert loads, "the second tie drives nothing"
text = text[:found.start(2)] + f" ( {cluster}_tie_1 L_LO )" + text[found.end(2):]

# ONTO THE FIRST
first = re.search(r"\n +- " + cluster + r"_tie_0_net", text)
assert first, "the first tie net is not in the DEF"
open(path, "w").write(text[:first.end()] + " " + " ".join(loads) + text[first.end():])
