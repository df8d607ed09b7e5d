#!/usr/bin/env bash
# ==========================================================================
# stamp.sh
# Content stamp of a stage's inputs
# ==========================================================================
# stamp.sh STAMP [FILE | -s TEXT] ..
# Writes the sha256 of the files' contents and of the texts into STAMP, and
# leaves STAMP untouched when that sum has not changed, so that make redoes a
# stage only when the content of its inputs changes.
set -euo pipefail

stamp=$1
shift
mkdir -p "$(dirname "$stamp")"

sum=$(
  while [ $# -gt 0 ]; do
    if [ "$1" = "-s" ]; then
      printf 'text %s\n' "$2"
      shift 2
    else
      if [ ! -f "$1" ]; then
        echo "stamp.sh: no input $1" >&2
        exit 1
      fi
      printf 'file %s %s\n' "$1" "$(sha256sum < "$1" | cut -d' ' -f1)"
      shift
    fi
  done | sha256sum | cut -d' ' -f1
)

if [ ! -f "$stamp" ] || [ "$(cat "$stamp")" != "$sum" ]; then
  echo "$sum" > "$stamp"
  echo "stamp.sh: $stamp changed"
fi
