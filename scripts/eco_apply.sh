#!/bin/sh
# Builds the final revision in a copy: the repository's sources with eco/crossfade.patch applied.
# Usage: scripts/eco_apply.sh [folder], run from the project root (default folder build/eco/final).
set -e

target=${1:-build/eco/final}
target=${target%/}

rm -rf "$target"
mkdir -p "$target"
cp -r rtl tb model tests doc design.json "$target"/
patch -d "$target" -p1 --no-backup-if-mismatch < eco/crossfade.patch

# design description for sign-off
# The sign-off tool reads a design's files and runs its bench from the project
# root, so this copy of design.json names the patched files by their path from
# there, and every bench run reads the copy's cases.
python3 - "$target" <<'EOF'
import json
import sys

target = sys.argv[1]
with open(f"{target}/design.json") as file:
    design = json.load(file)

def moved(paths):
    return [f"{target}/{path}" for path in paths]

design["files"] = moved(design["files"])
design["inc"] = moved(design["inc"])
design["model"] = f"{target}/{design['model']}"
design["spec"] = f"{target}/{design['spec']}"
bench = design["bench"]
bench["files"] = moved(bench["files"])
bench["inc"] = moved(bench["inc"])
bench["data"] = moved(bench["data"])
bench["plusargs"] = [f"{run} +cases={target}/tests/cases/" for run in bench["plusargs"]]

with open(f"{target}/hapuku_dsp_final.json", "w") as file:
    json.dump(design, file, indent=2)
    file.write("\n")
EOF

# The patch adds a run to the case generator, so the cases are written again.
cd "$target"
python3 -m model.make_cases
