# Streams the routed DEF to GDS with the kit's cell layouts (run with klayout -zz -r, names passed by -rd)
#
# The platform's technology file would look for the LEFs next to the DEF and,
# when they are not there, write a GDS without signal vias after a warning
# only. We name every LEF here, and stop when the routing holds no via from
# the technology LEF.

import os
import sys

import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
sram = "RM_IHPSG13_1P_256x32_c2_bm_bist"

lef_files = [
    os.path.join(kit, "sg13g2_stdcell", "lef", "sg13g2_tech.lef"),
    os.path.join(kit, "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef"),
    os.path.join(kit, "sg13g2_sram", "lef", sram + ".lef"),
]
gds_files = [
    os.path.join(kit, "sg13g2_stdcell", "gds", "sg13g2_stdcell.gds"),
    os.path.join(kit, "sg13g2_sram", "gds", sram + ".gds"),
]


def read_def():
    technology = pya.Technology()
    technology.load(os.path.join(platform, "sg13g2.lyt"))
    options = technology.load_layout_options
    options.lefdef_config.map_file = os.path.join(platform, "sg13g2.map")
    options.lefdef_config.read_lef_with_def = False
    options.lefdef_config.lef_files = lef_files
    layout = pya.Layout()
    layout.read(def_file, options)  # noqa: F821 (set by -rd)
    return layout


# LEF vias
# The DEF defines the supply grid's vias itself, and the router's vias come
# from the technology LEF. Those are what go missing when the LEFs are not
# found, so each must have geometry and the routing must use some.
def_vias = set()
with open(def_file) as stream:  # noqa: F821
    in_vias = False
    for line in stream:
        words = line.split()
        if words[:1] == ["VIAS"]:
            in_vias = True
        elif words[:2] == ["END", "VIAS"]:
            break
        elif in_vias and words[:1] == ["-"]:
            def_vias.add("VIA_" + words[1])

layout = read_def()
top = layout.cell(design)  # noqa: F821
errors = 0
lef_via_count = 0
for cell in layout.each_cell():
    if not cell.name.startswith("VIA_") or cell.name in def_vias:
        continue
    uses = sum(parent.child_inst().size() for parent in cell.each_parent_inst())
    print(f"{cell.name:32s} {uses} placed")
    if cell.is_empty():
        print(f"ERROR via {cell.name} has no geometry")
        errors += 1
    lef_via_count += uses
print(f"{lef_via_count} vias from the technology LEF")
if lef_via_count == 0:
    print("ERROR the routing has no vias from the technology LEF")
    errors += 1

# cell layouts
# Cells read from the LEFs are emptied and filled from the kit's GDS. The via
# cells that the DEF reader made are kept.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for path in gds_files:
    layout.read(path)

# top cell and what it uses, nothing else
result = pya.Layout()
result.dbu = layout.dbu
result_top = result.create_cell(design)  # noqa: F821
result_top.copy_tree(top)

for index in result_top.each_child_cell():
    cell = result.cell(index)
    if cell.is_empty():
        print(f"ERROR cell {cell.name} has no layout")
        errors += 1

if errors:
    sys.exit(1)

result.write(gds_file)  # noqa: F821
print(f"wrote {gds_file}")  # noqa: F821
