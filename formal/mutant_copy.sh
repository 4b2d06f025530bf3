#!/usr/bin/env bash
set -euo pipefail

patch_file=$1
out=$2
suffix=$3
shift 3

tree=$(mktemp -d)
trap 'rm -rf "$tree"' EXIT
cp -r rtl "$tree/"
patch -s -p1 -F0 --no-backup-if-mismatch -d "$tree" < "$patch_file"

sources=()
for file in "$@"; do
  sources+=("$tree/$file")
done

# the changed copy stands beside the original in one design, so its modules
# take new names
mkdir -p "$(dirname "$out")"
if [ -n "$suffix" ]; then
  modules=$(sed -n 's/^module \([A-Za-z_0-9]*\).*/\1/p' "${sources[@]}" | paste -sd '|')
  [ -n "$modules" ] || { echo "mutant_copy: no module in $*" >&2; exit 1; }
  sed -E "s/\\b($modules)\\b/\\1$suffix/g" "${sources[@]}" > "$out.tmp"
else
  cat "${sources[@]}" > "$out.tmp"
fi
mv "$out.tmp" "$out"
