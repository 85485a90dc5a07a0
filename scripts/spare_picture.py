# KLayout script: the routed layout with every spare cell and cluster marked.
# Run with klayout -zz -r scripts/spare_picture.py -rd gds=GDS
# -rd clusters=clusters.txt -rd picture=PNG

import pya

WIDTH = 1600
# Spare cells are 1.4 to 17 um wide on a 1,610 um die, so each is drawn
# 3 um larger on every side to stay visible at this size.
MARK = 3.0

view = pya.LayoutView()
view.load_layout(gds, 0)  # noqa: F821 (set by -rd)
layout = view.cellview(0).layout()
top = view.cellview(0).cell
dbu = layout.dbu
marks_layer = layout.layer(1000, 0)
labels = layout.layer(1001, 0)
srams = layout.layer(1002, 0)

cells = {}
with open(clusters) as file:  # noqa: F821
    for line in file:
        name, x0, y0, x1, y1 = line.split()
        cells.setdefault(name, []).append(pya.DBox(float(x0), float(y0), float(x1), float(y1)))
for name, boxes in cells.items():
    marks = pya.Region()
    for box in boxes:
        marks.insert(pya.DPolygon(box.enlarged(MARK, MARK)).to_itype(dbu))
    top.shapes(marks_layer).insert(marks.merged())
    # The label goes beside the middle cell, since the flop and its tie cell
    # may stand apart, and to the left near the die's east edge.
    middle = min(boxes, key=lambda box: sum(box.center().distance(other.center()) for other in boxes))
    x = middle.center().x + 12 if middle.center().x < top.dbbox().right - 50 else middle.center().x - 40
    top.shapes(labels).insert(pya.DText(name, x, middle.center().y))

for instance in top.each_inst():
    if instance.cell.name.startswith("RM_IHPSG13"):
        box = instance.dbbox()
        outline = pya.Region(pya.DPolygon(box).to_itype(dbu)) - pya.Region(pya.DPolygon(box.enlarged(-3, -3)).to_itype(dbu))
        top.shapes(srams).insert(outline)
view.add_missing_layers()

# Metal1 and Metal2 faint, the SRAM outlines blue and the spare cells red
for layer in view.each_layer():
    source = layer.source_layer
    layer.visible = source in (1000, 1001, 1002, 8, 10)
    if source in (1000, 1001):
        layer.fill_color = 0xe00000
        layer.frame_color = 0xe00000
        layer.text_color = 0xe00000
        layer.dither_pattern = 0
    elif source == 1002:
        layer.fill_color = 0x2040c0
        layer.frame_color = 0x2040c0
        layer.dither_pattern = 0
    else:
        layer.fill_color = 0xc8c8c8
        layer.frame_color = 0xc8c8c8
        layer.dither_pattern = 0

view.set_config("background-color", "#ffffff")
view.set_config("text-visible", "true")
view.set_config("default-text-size", "3")
box = top.dbbox()
view.zoom_box(box)
view.max_hier()
view.save_image(picture, WIDTH, int(WIDTH * box.height() / box.width()))  # noqa: F821
print(f"wrote {picture}")  # noqa: F821
