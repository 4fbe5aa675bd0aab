# deliberate test bug: ties the reset of the write response register high in the synthesized netlist
import re
import sys

path = sys.argv[1] if len(sys.argv) > 1 else "build/synth/scatter_classifier.v"
instance = sys.argv[2] if len(sys.argv) > 2 else "u_registers.s_axi_bvalid$_DFF_PP0_"
text = open(path).read()
flop = re.compile(r"(\\" + re.escape(instance) + r"  \(.*?\.RESET_B\()([^)]*?)(\))", re.S)
assert len(flop.findall(text)) == 1, "the register is not in the netlist once"
open(path, "w").write(flop.sub(lambda match: match.group(1) + "1'b1" + match.group(3), text))
