# deliberate test bug: turns the line0 SRAM upside down in the final DEF
import re
import sys

path = sys.argv[1] if len(sys.argv) > 1 else "build/final/scatter_classifier.def"
instance = sys.argv[2] if len(sys.argv) > 2 else "u_filter.u_line0.u_macro"
text = open(path).read()
place = re.compile(r"(- " + re.escape(instance) + r" RM_IHPSG13_\w+ \+ FIXED \( -?\d+ -?\d+ \) )N( ;)")
assert len(place.findall(text)) == 1, "the SRAM's placement is not in the DEF once"
open(path, "w").write(place.sub(lambda match: match.group(1) + "S" + match.group(2), text))
