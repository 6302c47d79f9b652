# SRAM of one bank left out
# check: gds
# expect: sram


def edit(layout):
    top = layout.cell("roa")
    for instance in top.each_inst():
        if instance.cell.name == "sky130_sram_2kbyte_1rw1r_32x512_8":
            instance.delete()
            return True
    return False
