#!/usr/bin/env bash
# Writes rtl/ and tb/ with the patches applied into a folder:
#   sources.sh PROJECT_DIR OUT_DIR PATCH...
# The patches are applied in a staging folder beside OUT_DIR; one that does
# not apply exactly (no fuzz, not already applied) stops it with exit 1 and
# leaves OUT_DIR as it was. Only files whose content differs are written, so
# a kept build folder keeps its dates.
set -u
project=$1
out=$2
shift 2
parent=$(dirname "$out")
mkdir -p "$parent" || exit 1
staging=$(mktemp -d "$parent/.sources.XXXXXX") || exit 1
trap 'rm -rf "$staging"' EXIT
cp -r "$project/rtl" "$project/tb" "$staging/" || exit 1
for patch in "$@"; do
  if ! patch -p1 -s -F 0 -N --no-backup-if-mismatch -r - -d "$staging" < "$patch" > "$staging/patch.log" 2>&1; then
    echo "sources: $(basename "$patch") does not apply: $(head -n 3 "$staging/patch.log" | tr '\n' ' ')"
    exit 1
  fi
done
rm -f "$staging/patch.log"
mkdir -p "$out" || exit 1
rsync -r -c --delete "$staging/" "$out/" || exit 1
