#!/bin/sh
# Writes a digest of the named files and values to STAMP, only when it differs from the one there,
# so that make reruns a stage when the content of its inputs changes and not when their dates do.
stamp=$1
shift
digest=$(
  for item in "$@"; do
    if [ -f "$item" ]; then
      sha256sum "$item"
    else
      printf '%s\n' "$item"
    fi
  done | sha256sum | cut -d' ' -f1
)
if [ ! -f "$stamp" ] || [ "$(cat "$stamp")" != "$digest" ]; then
  mkdir -p "$(dirname "$stamp")"
  printf '%s\n' "$digest" > "$stamp"
fi
