#!/bin/sh
# Holds files to their counterparts byte for byte: same_files.sh FROM_DIR TO_DIR FILE..
# A missing file on either side fails like one that differs.
set -u
from=$1
to=$2
shift 2
failed=0
for file in "$@"; do
  if [ ! -f "$from/$file" ] || [ ! -f "$to/$file" ]; then
    echo "missing: $file"
    failed=1
  elif cmp -s "$from/$file" "$to/$file"; then
    echo "same: $file ($(wc -c < "$to/$file") bytes)"
  else
    echo "differs: $file"
    failed=1
  fi
done
[ "$failed" -eq 0 ]
