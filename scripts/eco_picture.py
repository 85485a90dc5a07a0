# KLayout script: the routed layout around the ECO's gates and flops, with the
# new cells outlined. Run with klayout -zz -r scripts/eco_picture.py
# -rd gds=GDS -rd cells=new_cells.txt -rd picture=PNG

import pya

boxes = []
with open(cells) as file:
    for line in file:
        name, x0, y0, x1, y1 = line.split()
        # the delay cells at the SRAM pins stand apart, so they are left out
        if name.startswith('ramp_eco_hold_'):
            continue
        boxes.append(pya.DBox(float(x0), float(y0), float(x1), float(y1)))

view = pya.LayoutView()
view.load_layout(gds, 0)
layout = view.cellview(0).layout()
top = view.cellview(0).cell
marks = layout.layer(1000, 0)
for box in boxes:
    top.shapes(marks).insert(box)
view.add_missing_layers()

# cells and the lower metals only, dimmed, with the new cells on top
for layer in view.each_layer():
    source = layer.source_layer
    visible = source in (1000, 8, 10)
    layer.visible = visible
    if source == 1000:
        layer.fill_color = 0xff2020
        layer.frame_color = 0xff0000
        layer.dither_pattern = 0
        layer.width = 3
    elif visible:
        layer.fill_color = 0x606060
        layer.frame_color = 0x808080
        layer.dither_pattern = 5

area = boxes[0]
for box in boxes[1:]:
    area += box
view.zoom_box(area.enlarged(8, 8))
view.max_hier()
view.save_image(picture, 1200, int(1200 * (area.height() + 16) / (area.width() + 16)))
