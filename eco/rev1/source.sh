#!/bin/bash
# Makes release 1.4's sources: release 1.3's source copy (spares/source.sh) with the patches of this folder, and
# the cases generated again by the patched model. Usage: eco/rev1/source.sh OUT_DIR, run from the project's root.
set -euo pipefail

out=$1
fail() { echo "rev1 source: $*" >&2; exit 1; }

spares/source.sh "$out" > /dev/null
for patch in eco/rev1/*.patch; do
  patch -p1 -s -d "$out" < "$patch" || fail "$patch does not apply"
done

# CHECKS OF THE COPY
grep -q "\"$out/tests/cases/\"" "$out/tb/scatter_classifier_tb.sv" || fail "the testbench does not read $out/tests/cases"
if grep -rn 'build/spares\|build/medians' "$out"/rtl "$out"/tb "$out"/model; then fail "the copy names another release's build folder"; fi
grep -q "localparam logic \[3:0\] METAL_REV = 4'h1;" "$out/rtl/axi_registers.sv" || fail "METAL_REV is not 1"
grep -q "STATUS_WORD: *read_value = {28'd0, dropped_beats != '0," "$out/rtl/axi_registers.sv" \
  || fail "STATUS bit 3 is not DROPPED_BEATS != 0"

# CASES
python3 "$out/model/make_cases.py" -d "$out/tests/cases" > "$out/cases.log"
echo "rev1 source: $out with release 1.3's sources and revision 1's patches, cases in $out/tests/cases"
