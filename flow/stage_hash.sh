#!/bin/sh
# Input hash of a layout stage, rewritten only when it changes
#
#   STAGE_SETTINGS=... flow/stage_hash.sh STAMP INPUT...
#
# make compares the stamp's date with the stage's own output, so the stage
# runs again only when the content of an input or the settings changed.
set -e
stamp=$1
shift
mkdir -p "$(dirname "$stamp")"

{
  echo "settings $STAGE_SETTINGS"
  for input in "$@"; do
    # A result that an earlier stage has yet to write (make -n on a clean
    # build) is hashed as missing, and the stage then runs.
    if [ -f "$input" ]; then
      echo "$(sha256sum < "$input" | cut -d ' ' -f 1) $input"
    else
      echo "missing $input"
    fi
  done
} > "$stamp.new"

if cmp -s "$stamp.new" "$stamp"; then
  rm "$stamp.new"
else
  if [ -f "$stamp" ]; then
    echo "$(basename "$stamp" .hash): inputs changed:"
    diff "$stamp" "$stamp.new" | sed -n 's/^> [^ ]* /  /p'
  fi
  mv "$stamp.new" "$stamp"
fi
