#!/bin/bash
# Replace a stage's checksum file only when its content changes
#
# Usage: ... | scripts/update_sum.sh FILE
# The new content comes on standard input. The scratch file gets a name of
# its own, so that two makes that check the same stage at once (steps of
# make signoff run side by side) never remove or move each other's file.
set -euo pipefail
[ $# -eq 1 ] || { echo "usage: update_sum.sh FILE" >&2; exit 2; }
target=$1
scratch=$(mktemp "$target.XXXXXX")
trap 'rm -f "$scratch"' EXIT
cat > "$scratch"
[ -s "$scratch" ] || { echo "update_sum.sh: no checksum given for $target" >&2; exit 1; }
if cmp -s "$scratch" "$target"; then
  exit 0
fi
chmod 644 "$scratch"
mv -f "$scratch" "$target"
