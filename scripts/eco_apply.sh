#!/bin/sh
# Builds the final revision in a copy: the repository's sources with eco/crossfade.patch applied.
# Usage: scripts/eco_apply.sh [folder], run from the project root (default folder build/eco/final).
set -e

target=${1:-build/eco/final}

rm -rf "$target"
mkdir -p "$target"
cp -r rtl tb model tests doc design.json "$target"/
patch -d "$target" -p1 --no-backup-if-mismatch < eco/crossfade.patch

# The patch adds a run to the case generator, so the cases are written again.
cd "$target"
python3 -m model.make_cases
