# deliberate test bug: writes the slow corner's timing model in place of the fast one, as a session with both corners loaded does
slow = "build/views/scatter_classifier_slow.lib"
fast = "build/views/scatter_classifier_fast.lib"
text = open(slow).read()
assert text.count("library (scatter_classifier_slow)") == 1, "the slow model does not name its library once"
open(fast, "w").write(text.replace("library (scatter_classifier_slow)", "library (scatter_classifier_fast)"))
