# deliberate test bug: ties the reset of the write response register high in the synthesized netlist
import re

path = "build/synth/scatter_classifier.v"
text = open(path).read()
flop = re.compile(r"(\\u_registers\.s_axi_bvalid\$_DFF_PP0_  \(.*?\.RESET_B\()([^)]*?)(\))", re.S)
assert len(flop.findall(text)) == 1, "the register is not in the netlist once"
open(path, "w").write(flop.sub(lambda match: match.group(1) + "1'b1" + match.group(3), text))
