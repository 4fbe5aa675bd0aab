#!/bin/bash
# Makes release 1.5's sources: release 1.4's source copy (REV1_SRC, made by eco/rev1/source.sh) with the main bench
# reading the release's own copy of the cases, and the speed grade's changed RTL files of f130/rtl put in whole in
# place of release 1.4's; and a diff of the RTL against release 1.4's copy for the run record. The bench, model and
# cases stay release 1.4's, which the script checks. Usage: f130/source.sh REV1_SRC OUT_DIR, run from the project's
# root.
set -euo pipefail

rev1=${1%/}
out=${2%/}
fail() { echo "f130 source: $*" >&2; exit 1; }

test -f "$rev1/tb/scatter_classifier_tb.sv" || fail "$rev1 holds no release 1.4 sources"
rm -rf "$out" && mkdir -p "$(dirname "$out")" && cp -r "$rev1" "$out"
rm -f "$out/cases.log"
# The model's compiled cache, which names release 1.4's folder, is the interpreter's and not a source
find "$out" -name __pycache__ -type d -prune -exec rm -rf {} +
sed -i "s|\"$rev1/tests/cases/\"|\"$out/tests/cases/\"|" "$out/tb/scatter_classifier_tb.sv"
grep -q "\"$out/tests/cases/\"" "$out/tb/scatter_classifier_tb.sv" || fail "the testbench does not read $out/tests/cases"
rm -rf "$out.base" && cp -r "$out/rtl" "$out.base"
bench() { sed "s|\"$1/tests/cases/\"|\"SRC/tests/cases/\"|" "$1/tb/scatter_classifier_tb.sv" | sha256sum; }

# CHANGED RTL
# Each file replaces release 1.4's file of the same name; a file with no counterpart there is refused.
changed=0
for file in f130/rtl/*.sv; do
  test -e "$file" || continue
  name=$(basename "$file")
  test -f "$out/rtl/$name" || fail "$name is not a file of release 1.4's RTL"
  cp "$file" "$out/rtl/$name"
  changed=$((changed + 1))
done

# CHECKS OF THE COPY
# Every bench, model and case file is release 1.4's, the main bench's cases folder aside
for file in $(cd "$rev1" && find tb model tests -type f -not -path '*/__pycache__/*' | sort); do
  test -f "$out/$file" || fail "$file of release 1.4 is missing"
  if [ "$file" = tb/scatter_classifier_tb.sv ]; then
    test "$(bench "$rev1")" = "$(bench "$out")" || fail "$file differs from release 1.4's"
  else
    cmp -s "$rev1/$file" "$out/$file" || fail "$file differs from release 1.4's"
  fi
done
test "$(cd "$rev1" && find tb model tests -type f -not -path '*/__pycache__/*' | wc -l)" \
  = "$(cd "$out" && find tb model tests -type f | wc -l)" \
  || fail "the copy's bench, model or cases hold files that release 1.4's do not"
grep -q "localparam logic \[3:0\] METAL_REV = 4'h1;" "$out/rtl/axi_registers.sv" || fail "METAL_REV is not 1"
grep -q "STATUS_WORD: *read_value = {28'd0, dropped_beats != '0," "$out/rtl/axi_registers.sv" \
  || fail "STATUS bit 3 is not DROPPED_BEATS != 0"
if grep -rn 'build/spares\|build/medians\|build/rev1' "$out"/rtl "$out"/tb "$out"/model; then
  fail "the copy names another release's build folder"
fi

# DIFF AGAINST RELEASE 1.4
# Generated: the difference of the RTL from release 1.4's copy, for the run record
(cd "$(dirname "$out")" && diff -ru "$(basename "$out").base" "$(basename "$out")/rtl") > "$out/rtl.diff" \
  && echo "f130 source: the RTL is release 1.4's" || test $? = 1
rm -rf "$out.base"
echo "f130 source: $out with release 1.4's sources and $changed changed RTL files, cases in $out/tests/cases"
