# deliberate test bug: moves the first shape of the clk pin in release 1.4's abstract view by one manufacturing grid
import re
import sys

path = sys.argv[1] if len(sys.argv) > 1 else "build/rev1/views/scatter_classifier.lef"
text = open(path).read()
found = re.search(r"\n\s*PIN clk\s*\n", text)
assert found, "the view has no clk pin"
pin = found.end()
rect = re.compile(r"RECT\s+([-0-9.]+) ")
found = rect.search(text, pin)
assert found, "the clk pin has no shape in the view"
moved = f"RECT {float(found.group(1)) + 0.005:.3f} "
text = text[:found.start()] + moved + text[found.end():]
open(path, "w").write(text)
