#!/bin/bash
# Makes the derivative's sources: release 1.0's rtl/, model/ and tb/ with release 1.1's patches, the KERNEL_WIDTH
# default set to 5, the top module renamed scatter_classifier_k5 in the RTL and as the dut of all three testbenches
# (file names kept), the main testbench reading the derivative's own cases, and those cases regenerated at width 5.
# Usage: k5/source.sh OUT_DIR, run from the project's root. Every step that leaves a trace of release 1.0's or 1.1's
# names or width fails.
set -euo pipefail

out=$1
top=scatter_classifier_k5
width=5
fail() { echo "k5 source: $*" >&2; exit 1; }

rm -rf "$out" && mkdir -p "$out/tests"
cp -r rtl model tb "$out/"
for patch in eco/medians/*.patch; do
  patch -p1 -s -d "$out" < "$patch" || fail "$patch does not apply"
done

# WIDTH AND NAMES
sed -i -e 's/^module scatter_classifier #(/module scatter_classifier_k5 #(/' \
       -e 's/parameter int KERNEL_WIDTH = 4$/parameter int KERNEL_WIDTH = 5/' "$out/rtl/scatter_classifier.sv"
for bench in scatter_classifier_tb scan_shift_tb x_check_tb; do
  sed -i -e 's/^\( *\)scatter_classifier dut\b/\1scatter_classifier_k5 dut/' "$out/tb/$bench.sv"
done
sed -i "s|\"build/medians/src/tests/cases/\"|\"$out/tests/cases/\"|" "$out/tb/scatter_classifier_tb.sv"

# CHECKS OF THE COPY
grep -q "^module $top #(" "$out/rtl/scatter_classifier.sv" || fail "the top module is not named $top"
grep -q "parameter int KERNEL_WIDTH = $width\$" "$out/rtl/scatter_classifier.sv" || fail "the KERNEL_WIDTH default is not $width"
if grep -rnE '^\s*module\s+scatter_classifier\b\s*(#|\(|;|$)' "$out/rtl" "$out/tb"; then fail "the copy still declares the old module"; fi
if grep -rnE '\bscatter_classifier\s+(#|dut\b)' "$out/rtl" "$out/tb"; then fail "the copy still instantiates the old module"; fi
if grep -rn 'build/medians' "$out"; then fail "the copy still names release 1.1's build folder"; fi
for bench in scatter_classifier_tb scan_shift_tb x_check_tb; do
  grep -qE "^\s*$top dut\b" "$out/tb/$bench.sv" || fail "tb/$bench.sv does not instantiate $top as dut"
done
grep -q "\"$out/tests/cases/\"" "$out/tb/scatter_classifier_tb.sv" || fail "the testbench does not read $out/tests/cases"

# CASES
# The model takes the width from the copy's top, and every run's case writes all five coefficient columns.
python3 "$out/model/make_cases.py" -d "$out/tests/cases" > "$out/cases.log"
python3 - "$out/tests/cases" <<'PY'
import re, sys
from pathlib import Path
cases = Path(sys.argv[1])
fifth = {0x40 + 4 * (6 * row + 4) for row in range(5)}
bad = []
for name in ["workload", "backpressure", "histogram", "frames", "overflow", "framing", "core_reset", "axi_reset", "axi", "kernel_w5"]:
    text = (cases / f"{name}.stim").read_text()
    if "KERNEL_WIDTH 5" not in text.splitlines()[1]:
        bad.append(f"{name}: not written at width 5")
    written = {int(m[1], 16) for m in re.finditer(r"^[WH] ([0-9a-f]{2}) [0-9a-f]{8} f ", text, re.M)}
    missing = sorted(fifth - written)
    if missing:
        bad.append(f"{name}: no full write of " + ", ".join(f"0x{a:02x}" for a in missing))
for line in bad:
    print("k5 source:", line, file=sys.stderr)
sys.exit(1 if bad else 0)
PY
echo "k5 source: $out at KERNEL_WIDTH $width, top $top, cases in $out/tests/cases"
