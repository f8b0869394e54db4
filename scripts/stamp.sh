#!/bin/sh
# Writes the hash of the words after OUT into OUT, and leaves OUT alone when
# the hash is unchanged. A word that names a file stands for its content.
set -e
out=$1
shift
mkdir -p "$(dirname "$out")"
for word in "$@"; do
  if [ -f "$word" ]; then
    printf '%s %s\n' "$word" "$(sha256sum < "$word" | cut -d' ' -f1)"
  else
    printf '%s\n' "$word"
  fi
done | sha256sum | cut -d' ' -f1 > "$out.new"
if cmp -s "$out.new" "$out"; then
  rm "$out.new"
else
  mv "$out.new" "$out"
fi
