#!/bin/bash
set -euo pipefail

src=${1%/}
out=$2
own=$3
# A derivative whose top module has a file of its own name gives it here
top_file=${TOP_FILE:-scatter_classifier.sv}
fail() { echo "faults: $*" >&2; exit 1; }
case $src in /*) fail "$src must be relative to the project's root" ;; esac
test -d "$src/rtl" || fail "$src holds no sources"

rm -rf "$out" && mkdir -p "$out"
scratch=$(mktemp -d)
trap 'rm -rf "$scratch"' EXIT

# Changed lines of a patch, without its file names
changes() { grep -E '^[-+]' "$1" | grep -vE '^(---|\+\+\+) ' | sort || true; }

# RELEASE FAULTS
# Each patch is applied to a scratch copy of the derivative's sources and written again as the difference, so its
# context and line numbers are those of the copy. Context that release 1.1's patches or the renamed top changed may
# need fuzz, which is allowed only where the changed lines stay exactly as they were.
moved=0
adjusted=()
for patch in tests/faults/*.patch eco/medians/faults/*.patch; do
  name=$(basename "$patch")
  test ! -e "$out/$name" || fail "two faults named $name"
  case $patch in
    tests/faults/*) from=rtl ;;
    eco/medians/faults/*) from=build/medians/src/rtl ;;
  esac
  grep -qE "^\+\+\+ b/$from/" "$patch" || fail "$patch does not patch $from"

  rm -rf "$scratch/a" "$scratch/b" && mkdir -p "$scratch/a/$src" "$scratch/b/$src"
  cp -r "$src/rtl" "$scratch/a/$src/"
  cp -r "$src/rtl" "$scratch/b/$src/"
  sed -E -e "s#^(---|\+\+\+) ([ab])/$from/#\1 \2/$src/rtl/#" \
    -e "s#^(---|\+\+\+) ([ab])/$src/rtl/scatter_classifier\.sv\$#\1 \2/$src/rtl/$top_file#" "$patch" > "$scratch/moved.patch"
  patch -p1 -d "$scratch/b" --no-backup-if-mismatch < "$scratch/moved.patch" > "$scratch/apply.log" 2>&1 \
    || { cat "$scratch/apply.log" >&2; fail "$patch does not apply to $src"; }

  sed -n '/^\(diff \|--- \)/q;p' "$patch" > "$out/$name"
  (cd "$scratch" && diff -ruN "a/$src/rtl" "b/$src/rtl" || true) \
    | sed -E 's#^(---|\+\+\+) (\S+)\t.*#\1 \2#' >> "$out/$name"
  if [ "$(changes "$patch")" != "$(changes "$out/$name")" ]; then
    fail "$patch changes other lines in $src"
  fi
  if grep -q 'with fuzz' "$scratch/apply.log"; then adjusted+=("${name%.patch}"); fi
  moved=$((moved + 1))
done

# THE RELEASE'S OWN FAULTS
for patch in "$own"/*.patch; do
  test -e "$patch" || continue
  name=$(basename "$patch")
  test ! -e "$out/$name" || fail "two faults named $name"
  cp "$patch" "$out/$name"
done

# DRY RUN ON THE COPY
strip=$(($(tr -cd / <<< "$src/" | wc -c) + 1))
count=0
for patch in "$out"/*.patch; do
  head -1 "$patch" | grep -q 'deliberate test bug' || fail "$patch does not begin with its description"
  if grep -E '^\+\+\+ ' "$patch" | grep -vqE "^\+\+\+ b/$src/"; then fail "$patch names a file outside $src"; fi
  patch -p$strip -d "$src" --dry-run --fuzz=0 -s < "$patch" > /dev/null || fail "$patch does not apply to $src"
  count=$((count + 1))
done
echo "faults: $count patches in $out apply to $src; $moved moved from the releases, ${#adjusted[@]} of them to changed context${adjusted[*]:+ (${adjusted[*]})}"
