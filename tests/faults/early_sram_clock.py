# deliberate test bug: hangs the A_CLK pin of the line0 SRAM on the clk port's net, ahead of the whole tree
import sys

path = sys.argv[1] if len(sys.argv) > 1 else "build/final/scatter_classifier.def"
instance = sys.argv[2] if len(sys.argv) > 2 else "u_filter.u_line0.u_macro"
pin = f" ( {instance} A_CLK )"
port = " ( PIN clk )"
text = open(path).read()
assert text.count(pin) == 1 and text.count(port) == 1, "the clock pins are not in the DEF once"
text = text.replace(pin, "").replace(port, port + pin)
open(path, "w").write(text)
