#!/bin/sh
# Builds the final revision 3's sources in a copy: the repository's sources
# with eco/crossfade.patch, eco/ramp_status.patch and then eco/ramp_done.patch
# applied, and eco/lock_frame_r3.patch, which moves lock_frame behind
# registers to keep the bench at twelve runs, a design description that names
# the copy's files from the project root, and the bench cases written again.
# Usage: scripts/r3_apply.sh TARGET, from the project root.
#
# The description keeps the final revision's file name (hapuku_dsp_final.json),
# as scripts/r2_apply.sh does.
set -e

target=${1%/}

rm -rf "$target"
mkdir -p "$target"
cp -r rtl tb model tests doc design.json "$target"/
patch -d "$target" -p1 --no-backup-if-mismatch < eco/crossfade.patch
patch -d "$target" -p1 --no-backup-if-mismatch < eco/ramp_status.patch
patch -d "$target" -p1 --no-backup-if-mismatch < eco/ramp_done.patch
patch -d "$target" -p1 --no-backup-if-mismatch < eco/lock_frame_r3.patch

# design description for sign-off, as scripts/eco_apply.sh writes it
python3 - "$target" <<'PYTHON'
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
PYTHON

cd "$target"
python3 -m model.make_cases
