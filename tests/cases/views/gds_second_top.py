# Second top cell beside roa
# check: gds
# expect: top

import klayout.db as db


def edit(layout):
    spare = layout.create_cell("roa_spare")
    spare.shapes(layout.layer(68, 20)).insert(db.Box(0, 0, 1000, 1000))
    return True
