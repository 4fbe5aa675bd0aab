# deliberate test bug: takes one scan enable pin off its net in the final DEF
import sys

path = sys.argv[1] if len(sys.argv) > 1 else "build/final/scatter_classifier.def"
instance = sys.argv[2] if len(sys.argv) > 2 else "u_segmenter.label_delay\\[1\\]\\[1\\]$_DFF_PP0_"
pin = f" ( {instance} SCE )"
text = open(path).read()
assert text.count(pin) == 1, "the scan enable pin is not in the DEF once"
open(path, "w").write(text.replace(pin, ""))
