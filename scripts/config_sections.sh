#!/usr/bin/env bash
# usage: config_sections.sh FILE SECTION..
set -euo pipefail

file=$1
shift
if [ ! -f "$file" ]; then
  echo "config_sections.sh: missing $file" >&2
  exit 1
fi
for section in "$@"; do
  if ! grep -qx "# $section" "$file"; then
    echo "config_sections.sh: no section $section in $file" >&2
    exit 1
  fi
  awk -v head="# $section" '
    $0 == head { inside = 1; print; next }
    /^# [A-Z][A-Z ]*$/ { inside = 0 }
    inside && NF { print }
  ' "$file"
done
