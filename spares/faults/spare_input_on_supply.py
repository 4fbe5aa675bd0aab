# deliberate test bug: moves one spare gate input from its tie net to the VSS supply in a DEF
import re
import sys

path = sys.argv[1] if len(sys.argv) > 1 else "build/spares/final/scatter_classifier.def"
instance = sys.argv[2] if len(sys.argv) > 2 else "spare_e1_nand2_0"
pin = f"( {instance} A )"
text = open(path).read()
assert text.count(pin) == 1, "the spare input is not in the DEF once"
text = re.sub(r"\s*" + re.escape(pin), "", text)

special = text.index("\nSPECIALNETS ")
supply = text.index("\n    - VSS ", special) + len("\n    - VSS")
open(path, "w").write(text[:supply] + " " + pin + text[supply:])
