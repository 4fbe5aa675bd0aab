# deliberate test bug: removes the spare clusters of the west strip and the gap from a DEF
import re
import sys

path = sys.argv[1] if len(sys.argv) > 1 else "build/spares/final/scatter_classifier.def"
text = open(path).read()

# COMPONENTS
component = re.compile(r"\n +- spare_[wg][0-9]+_\S+ [^;]*;")
removed = len(component.findall(text))
assert removed > 0, "the DEF holds no west strip or gap spare cells"
text = component.sub("", text)
count = re.search(r"\nCOMPONENTS ([0-9]+) ;", text)
text = text[:count.start(1)] + str(int(count.group(1)) - removed) + text[count.end(1):]

# NET PINS
text = re.sub(r"\s*\( spare_[wg][0-9]+_\S+ \S+ \)", "", text)
open(path, "w").write(text)
