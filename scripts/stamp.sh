#!/usr/bin/env bash
# usage: stamp.sh STAMP FILE.. [-- WORD..]
set -euo pipefail

if [ $# -lt 2 ]; then
  echo "usage: stamp.sh STAMP FILE.. [-- WORD..]" >&2
  exit 2
fi
stamp=$1
shift

# FILES AND WORDS
files=()
words=()
while [ $# -gt 0 ]; do
  if [ "$1" = "--" ]; then
    shift
    words=("$@")
    break
  fi
  files+=("$1")
  shift
done

# HASH
sum=$(
  for file in "${files[@]}"; do
    if [ ! -f "$file" ]; then
      echo "stamp.sh: missing input $file" >&2
      exit 1
    fi
    printf '%s %s\n' "$(sha256sum < "$file" | cut -d' ' -f1)" "$file"
  done
  printf '%s\n' "${words[@]+"${words[@]}"}"
) || exit 1
sum=$(printf '%s' "$sum" | sha256sum | cut -d' ' -f1)

# REWRITE ONLY ON CHANGE
# An unchanged stamp keeps its date, so make leaves the stages behind it alone.
mkdir -p "$(dirname "$stamp")"
if [ -f "$stamp" ] && [ "$(cat "$stamp")" = "$sum" ]; then
  exit 0
fi
printf '%s\n' "$sum" > "$stamp"
echo "stamp: $stamp changed"
