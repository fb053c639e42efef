#!/usr/bin/env bash
# Write the release 1.1 patch from an edited source tree
#
# eco/write_patch.sh TREE compares TREE's rtl, model, tb and tests folders with the repository's and
# writes eco/ratid-1.1-rtl.patch (rtl) and eco/ratid-1.1-bench.patch (model, bench and cases), which
# make applies to a copy (make eco-source). Only the first feeds synthesis.
set -euo pipefail
cd "$(dirname "$0")/.."
tree=$(realpath "$1")
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

# Lay both trees side by side under the names the patch uses
mkdir -p "$work/a" "$work/b"
for folder in rtl model tb tests; do
  cp -r "$folder" "$work/a/"
  cp -r "$tree/$folder" "$work/b/"
done
find "$work" -name __pycache__ -prune -exec rm -rf {} +

# Write the differences of each part
write_part() {
  local out=$1
  shift
  local status=0
  (cd "$work" && for folder in "$@"; do diff -ruN "a/$folder" "b/$folder" || [ $? -eq 1 ]; done) > "$work/part" || status=$?
  if [ $status -ne 0 ]; then echo "write_patch: FAIL diff ended with $status"; exit 1; fi

  # Keep an unchanged patch as it is, so that make redoes nothing
  if cmp -s "$work/part" "$out"; then
    echo "write_patch: $out unchanged"
  else
    mv "$work/part" "$out"
    echo "write_patch: $(grep -c '^diff ' "$out") files in $out"
  fi
}
write_part eco/ratid-1.1-rtl.patch rtl
write_part eco/ratid-1.1-bench.patch model tb tests
