# deliberate test bug: takes one scan enable pin off its net in the final DEF
path = "build/final/scatter_classifier.def"
pin = " ( u_segmenter.label_delay\\[1\\]\\[1\\]$_DFF_PP0_ SCE )"
text = open(path).read()
assert text.count(pin) == 1, "the scan enable pin is not in the DEF once"
open(path, "w").write(text.replace(pin, ""))
