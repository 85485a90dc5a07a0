#!/bin/sh
# Builds the final revision 2's sources in a copy: the repository's sources
# with eco/crossfade.patch and then eco/ramp_status.patch applied, and
# eco/lock_frame_r2.patch, which moves lock_frame behind registers to keep the
# bench at twelve runs, a design description that names the copy's files from
# the project root, and the bench cases written again. Usage:
# scripts/r2_apply.sh TARGET, from the project root.
#
# The description keeps the final revision's file name (hapuku_dsp_final.json),
# so that scripts/grade_apply.sh makes the grade's revision 2 from this copy as
# it makes the grade from the final revision's.
set -e

target=${1%/}

rm -rf "$target"
mkdir -p "$target"
cp -r rtl tb model tests doc design.json "$target"/
patch -d "$target" -p1 --no-backup-if-mismatch < eco/crossfade.patch
patch -d "$target" -p1 --no-backup-if-mismatch < eco/ramp_status.patch
patch -d "$target" -p1 --no-backup-if-mismatch < eco/lock_frame_r2.patch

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
