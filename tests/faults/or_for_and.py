# deliberate test bug: turns the first two-input AND cell of the routed netlist into an OR
import sys

path = sys.argv[1] if len(sys.argv) > 1 else "build/views/scatter_classifier.v"
text = open(path).read()
assert " sg13g2_and2_1 " in text, "the netlist has no two-input AND cell"
open(path, "w").write(text.replace(" sg13g2_and2_1 ", " sg13g2_or2_1 ", 1))
