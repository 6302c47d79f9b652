# met1 shape drawn 5 um beyond the east edge
# check: gds
# expect: bbox

import klayout.db as db


def edit(layout):
    top = layout.cell("roa")
    top.shapes(layout.layer(68, 20)).insert(db.Box(2785000, 100000, 2787540, 101000))
    return True
