#!/usr/bin/env bash
# Writes the patches that take this release's power control and benches back to release 1.0
# (d5b33c9) and to release 1.1 (8f5a93f, whose changes were patches in eco/). Run it from the
# project's root after any change to the files below; make applies the patches to copies.
set -euo pipefail

files="rtl/upl_power.sv rtl/upl_top.sv tb/upl_top_tb.sv tb/upl_lane_tb.sv"
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

for file in $files; do
  name=$(basename "$file" .sv)
  mkdir -p "$work/1_0" "$work/1_1"
  git show "d5b33c9:$file" > "$work/1_0/$name.sv"
  git show "8f5a93f:$file" > "$work/1_1/$name.sv"
  if git cat-file -e "8f5a93f:eco/$name.patch" 2>/dev/null; then
    git show "8f5a93f:eco/$name.patch" > "$work/$name.eco"
    patch --quiet "$work/1_1/$name.sv" "$work/$name.eco"
  fi
  for release in 1_0 1_1; do
    mkdir -p "tests/releases/to_$release"
    diff -u --label "$file" --label "$file" "$file" "$work/$release/$name.sv" \
      > "tests/releases/to_$release/$name.patch" || true
    test -s "tests/releases/to_$release/$name.patch" || rm -f "tests/releases/to_$release/$name.patch"
  done
done
