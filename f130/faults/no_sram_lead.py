# deliberate test bug: hangs the A_CLK pin of the line0 SRAM on the clock net of one of its read data capture
# registers in a DEF, which takes away its designed lead
import re
import sys

path = sys.argv[1] if len(sys.argv) > 1 else "build/f130/final/scatter_classifier.def"
clock = " ( u_filter.u_line0.u_macro A_CLK )"
data = "( u_filter.u_line0.u_macro A_DOUT[24] )"
text = open(path).read()
nets = text.index("\nNETS ")


def net_at(pin):
    assert text.count(pin, nets) == 1, f"{pin} is not on one net of the DEF"
    at = text.index(pin, nets)
    return text.rindex("\n    - ", nets, at), text.index(";", at)


start, end = net_at(data)
loads = [name for name, term in re.findall(r"\( (\S+) (\S+) \)", text[start:end]) if term == "D"]
assert len(loads) == 1, f"{data} drives {len(loads)} D pins"
register_clock = f" ( {loads[0]} CLK )"
text = text.replace(clock, "", 1)
start, end = net_at(register_clock.strip())
at = text.index(register_clock, start)
text = text[:at + len(register_clock)] + clock + text[at + len(register_clock):]
open(path, "w").write(text)
