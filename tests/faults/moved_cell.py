# deliberate test bug: a copy of a GDS with one standard cell moved by a site,
# or two equal cells swapped, for the mask list
# usage: env SOURCE_GDS=... DAMAGED_GDS=... [DAMAGE=move|swap] [CELL=instance] $PYTHON_EXE tests/faults/moved_cell.py

import os
import sys

import klayout.db as db

source = os.environ.get("SOURCE_GDS", "build/final_r2/final/hapuku_dsp.gds")
damaged = os.environ.get("DAMAGED_GDS", source)
damage = os.environ.get("DAMAGE", "move")
site_width = float(os.environ.get("SITE_WIDTH", "0.48"))

layout = db.Layout()
layout.read(source)
top = layout.top_cell()

# named standard cells, logic only
candidates = {}
for instance in top.each_inst():
    name = instance.property(1) if instance.prop_id else None
    cell = instance.cell.name
    if name is None or not cell.startswith("sg13g2_") or any(word in cell for word in ("fill", "decap", "tap")):
        continue
    candidates[name] = instance
if not candidates:
    sys.exit(f"no named standard cell in {source}")
name = os.environ.get("CELL", sorted(candidates)[len(candidates) // 2])
if name not in candidates:
    sys.exit(f"no standard cell {name} in {source}")
instance = candidates[name]

if damage == "move":
    instance.transform(db.Trans(db.Vector(round(site_width / layout.dbu), 0)))
    print(f"moved {name} ({instance.cell.name}) by {site_width} um to the east")

# A swap of two equal cells in the same orientation leaves every layer as it
# was, so only the placement comparison can see it.
elif damage == "swap":
    partner = None
    for other_name in sorted(candidates):
        other = candidates[other_name]
        if other_name != name and other.cell_index == instance.cell_index and other.trans.rot == instance.trans.rot:
            partner = other
            break
    if partner is None:
        sys.exit(f"no cell like {name} to swap with")
    first, second = instance.trans, partner.trans
    instance.trans = second
    partner.trans = first
    print(f"swapped {name} and {other_name} ({instance.cell.name})")

else:
    sys.exit(f"unknown damage '{damage}' (move or swap)")

os.makedirs(os.path.dirname(os.path.abspath(damaged)), exist_ok=True)
layout.write(damaged)
print(f"wrote {damaged}")
