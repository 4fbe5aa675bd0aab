#!/bin/bash
# Makes release 1.6's sources: release 1.4's source copy (REV1_SRC, made by eco/rev1/source.sh) with the
# derivative's changed and new RTL files of lp/rtl put in whole, the top module file scatter_classifier_lp.sv in place
# of scatter_classifier.sv, the three testbenches instantiating scatter_classifier_lp, and the main bench reading the
# release's own copy of the cases; and a diff of the RTL against release 1.4's copy for the run record. Every other
# bench, model and case file stays release 1.4's, which the script checks. Usage: lp/source.sh REV1_SRC OUT_DIR, run
# from the project's root.
set -euo pipefail

rev1=${1%/}
out=${2%/}
top=scatter_classifier_lp
fail() { echo "lp source: $*" >&2; exit 1; }

test -f "$rev1/tb/scatter_classifier_tb.sv" || fail "$rev1 holds no release 1.4 sources"
test -f lp/rtl/$top.sv || fail "lp/rtl/$top.sv is missing"
rm -rf "$out" && mkdir -p "$(dirname "$out")" && cp -r "$rev1" "$out"
rm -f "$out/cases.log"
# The model's compiled cache, which names release 1.4's folder, is the interpreter's and not a source
find "$out" -name __pycache__ -type d -prune -exec rm -rf {} +
rm -rf "$out.base" && cp -r "$out/rtl" "$out.base"

# CHANGED AND NEW RTL
changed=0
added=0
rm "$out/rtl/scatter_classifier.sv"
for file in lp/rtl/*.sv; do
  name=$(basename "$file")
  if [ -f "$out/rtl/$name" ]; then
    changed=$((changed + 1))
  else
    added=$((added + 1))
  fi
  cp "$file" "$out/rtl/$name"
done

# TESTBENCHES
# The dut's module name and the main bench's cases folder are the only edits.
for bench in scatter_classifier_tb scan_shift_tb x_check_tb; do
  sed -i "s/^\( *\)scatter_classifier dut\b/\1$top dut/" "$out/tb/$bench.sv"
done
sed -i "s|\"$rev1/tests/cases/\"|\"$out/tests/cases/\"|" "$out/tb/scatter_classifier_tb.sv"

# CHECKS OF THE COPY
grep -q "^module $top\b" "$out/rtl/$top.sv" || fail "rtl/$top.sv does not declare $top"
if grep -rnE '^\s*module\s+scatter_classifier\b\s*(#|\(|;|$)' "$out/rtl" "$out/tb"; then
  fail "the copy still declares scatter_classifier"
fi
if grep -rnE '\bscatter_classifier\s+(#|dut\b|u_)' "$out/rtl" "$out/tb"; then
  fail "the copy still instantiates scatter_classifier"
fi
for bench in scatter_classifier_tb scan_shift_tb x_check_tb; do
  grep -qE "^\s*$top dut\b" "$out/tb/$bench.sv" || fail "tb/$bench.sv does not instantiate $top as dut"
done
grep -q "\"$out/tests/cases/\"" "$out/tb/scatter_classifier_tb.sv" || fail "the testbench does not read $out/tests/cases"

# Each bench equals release 1.4's once the dut's module name and the cases folder are set back; every model and
# case file is release 1.4's.
normal() {
  sed -e "s/^\( *\)$top dut\b/\1scatter_classifier dut/" -e "s|\"$2/tests/cases/\"|\"SRC/tests/cases/\"|" "$1"
}
for file in $(cd "$rev1" && find tb model tests -type f -not -path '*/__pycache__/*' | sort); do
  test -f "$out/$file" || fail "$file of release 1.4 is missing"
  case $file in
    tb/*.sv)
      cmp -s <(normal "$rev1/$file" "$rev1") <(normal "$out/$file" "$out") \
        || fail "$file differs from release 1.4's in more than the dut's module name" ;;
    *)
      cmp -s "$rev1/$file" "$out/$file" || fail "$file differs from release 1.4's" ;;
  esac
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
(cd "$(dirname "$out")" && diff -ruN "$(basename "$out").base" "$(basename "$out")/rtl") > "$out/rtl.diff" || test $? = 1
rm -rf "$out.base"
echo "lp source: $out with release 1.4's sources, $changed changed and $added new RTL files, top $top"
