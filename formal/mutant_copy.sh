#!/usr/bin/env bash
# mutant_copy.sh PATCH OUT SUFFIX FILE...
# applies PATCH to a copy of rtl/ and writes the named files as one source
# OUT, with every module they define renamed NAME_SUFFIX unless SUFFIX is empty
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

mkdir -p "$(dirname "$out")"
if [ -n "$suffix" ]; then
  modules=$(sed -n 's/^module \([A-Za-z_0-9]*\).*/\1/p' "${sources[@]}" | paste -sd '|')
  [ -n "$modules" ] || { echo "mutant_copy: no module in $*" >&2; exit 1; }
  sed -E "s/\\b($modules)\\b/\\1$suffix/g" "${sources[@]}" > "$out.tmp"
else
  cat "${sources[@]}" > "$out.tmp"
fi
mv "$out.tmp" "$out"
