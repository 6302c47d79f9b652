# Drawn copy of the scan enable pin shape left out
# check: gds
# expect: labels

import klayout.db as db


def edit(layout):
    top = layout.cell("roa")
    pins = layout.find_layer(69, 16)
    drawing = layout.find_layer(69, 20)
    boxes = [shape.box for shape in top.shapes(pins).each(db.Shapes.SBoxes)
             if shape.property(1) == "scan_en"]
    for shape in top.shapes(drawing).each(db.Shapes.SBoxes):
        if shape.box in boxes:
            shape.delete()
            return True
    return False
