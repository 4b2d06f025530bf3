#!/usr/bin/env bash
set -uo pipefail

name=$1
task=$2
dir=$3
expect=$4

mkdir -p "$(dirname "$dir")"
log="$dir.log"
start=$(date +%s)
(cd formal && sby -f -d "../$dir" "$name.sby" "$task") > "$log" 2>&1
status=$(awk 'NR == 1 {print $1}' "$dir/status" 2>/dev/null)
seconds=$(( $(date +%s) - start ))
[ -n "$status" ] || status=ERROR

summary=$(grep -o 'summary: .*\(successful proof\|returned\|failed assertion\).*' "$log" | sed 's/^summary: //' | paste -sd ';' -)
echo "PROOF $name $task: $status in $seconds s ($summary)"

# a time-out, an undecided proof or an error matches neither PASS nor FAIL
[ "$status" = "$expect" ]
