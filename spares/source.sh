#!/bin/bash
# Makes release 1.3's sources: release 1.0's rtl/, model/ and tb/ with release 1.1's patches and the revision
# field's patches of this folder, the main testbench reading the release's own cases, and those cases generated
# again by the patched model. Usage: spares/source.sh OUT_DIR, run from the project's root.
set -euo pipefail

out=$1
fail() { echo "spares source: $*" >&2; exit 1; }

rm -rf "$out" && mkdir -p "$out/tests"
cp -r rtl model tb "$out/"
for patch in eco/medians/*.patch spares/*.patch; do
  patch -p1 -s -d "$out" < "$patch" || fail "$patch does not apply"
done
sed -i "s|\"build/medians/src/tests/cases/\"|\"$out/tests/cases/\"|" "$out/tb/scatter_classifier_tb.sv"

# CHECKS OF THE COPY
grep -q "\"$out/tests/cases/\"" "$out/tb/scatter_classifier_tb.sv" || fail "the testbench does not read $out/tests/cases"
if grep -rn 'build/medians' "$out"; then fail "the copy still names release 1.1's build folder"; fi
test -f "$out/rtl/revision_tie.sv" || fail "the copy has no revision ties"
grep -q "localparam logic \[3:0\] METAL_REV = 4'h0;" "$out/rtl/axi_registers.sv" || fail "METAL_REV is not 0"

# CASES
python3 "$out/model/make_cases.py" -d "$out/tests/cases" > "$out/cases.log"
echo "spares source: $out with release 1.1's patches and the revision field, cases in $out/tests/cases"
