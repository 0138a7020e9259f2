#!/bin/sh
# ============================================================================
# content_stamp.sh
# Rewrites a stamp only when its inputs' content changes
# ============================================================================
# Usage: content_stamp.sh STAMP FILE...

stamp=$1
shift
mkdir -p "$(dirname "$stamp")"
new="$stamp.new"
sha256sum "$@" > "$new" || exit 1
if cmp -s "$new" "$stamp"; then
  rm -f "$new"
else
  mv "$new" "$stamp"
fi
