# Label of the register acknowledge pin left out
# check: gds
# expect: labels

import klayout.db as db


def edit(layout):
    top = layout.cell("roa")
    index = layout.find_layer(69, 5)
    if index is None:
        return False
    for shape in top.shapes(index).each(db.Shapes.STexts):
        if shape.text_string == "reg_ack":
            shape.delete()
            return True
    return False
