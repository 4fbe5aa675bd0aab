# deliberate test bug: ties the scan input of one chained flop low in the routed netlist
import re
import sys

path = sys.argv[1] if len(sys.argv) > 1 else "build/views/scatter_classifier.v"
instance = sys.argv[2] if len(sys.argv) > 2 else "u_background.applied_medians[0]$_DFF_PP0_"
text = open(path).read()
flop = re.compile(r"(\\" + re.escape(instance) + r"  \(.*?\.SCD\()([^)]*?)(\s*\),)", re.S)
assert len(flop.findall(text)) == 1, "the flop is not in the netlist once"
open(path, "w").write(flop.sub(lambda match: match.group(1) + "1'b0" + match.group(3), text))
