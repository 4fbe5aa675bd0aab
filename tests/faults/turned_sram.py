# deliberate test bug: turns the line0 SRAM upside down in the final DEF
path = "build/final/scatter_classifier.def"
place = "- u_filter.u_line0.u_macro RM_IHPSG13_2P_512x32_c2_bm_bist + FIXED ( 835680 1341900 ) N ;"
text = open(path).read()
assert text.count(place) == 1, "the SRAM's placement is not in the DEF once"
open(path, "w").write(text.replace(place, place.replace(") N ;", ") S ;")))
