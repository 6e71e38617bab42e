#!/usr/bin/env bash
# Patched copy of the frozen sources
#
# Usage: eco/patch_tree.sh OUT LIST PATCH...
# LIST names the frozen files to copy, one a line, relative to the checkout.
set -euo pipefail
[ $# -ge 3 ] || { echo "usage: patch_tree.sh OUT LIST PATCH..." >&2; exit 2; }
out=$1
list=$2
shift 2

# Copy the frozen files
rm -rf "$out"
mkdir -p "$out"
tar -cf - -T "$list" | tar -xf - -C "$out"
echo "eco: copied $(wc -l < "$list") frozen files into $out"

# Apply each patch exactly
# A hunk that needs fuzz is refused (--fuzz=0), and so is a patch that is
# already in the tree (--forward), because either can leave the copy quietly
# unlike what the patch was written against.
for patch in "$@"; do
  log="$out.$(basename "$patch").log"
  if ! patch -d "$out" -p1 --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- \
      < "$patch" > "$log" 2>&1; then
    sed 's/^/    /' "$log"
    echo "eco: FAIL $patch does not apply to the frozen sources"
    exit 1
  fi
  echo "eco: applied $patch, $(grep -c '^patching file' "$log") files"
done

# Take the ECO's design files as the copy's own
# Their paths then name files inside the copy, so that make and the benches
# run there read only patched files.
for design in sbs sbs_bank; do
  sed 's|build/eco/src/||g' "$out/designs/${design}_eco.json" > "$out/designs/$design.json"
done
echo "eco: design files of the copy taken from designs/sbs_eco.json and designs/sbs_bank_eco.json"
