# deliberate test bug: ties the scan input of one flop of chain 1 low in the routed netlist
import re

path = "build/views/scatter_classifier.v"
text = open(path).read()
flop = re.compile(r"(\\u_background\.applied_medians\[0\]\$_DFF_PP0_  \(.*?\.SCD\()([^)]*?)(\s*\),)", re.S)
assert len(flop.findall(text)) == 1, "the flop is not in the netlist once"
open(path, "w").write(flop.sub(lambda match: match.group(1) + "1'b0" + match.group(3), text))
