# SRAM cell emptied, as in a layout written from its abstract alone
# check: gds
# expect: sram


def edit(layout):
    sram = layout.cell("sky130_sram_2kbyte_1rw1r_32x512_8")
    if sram is None:
        return False
    sram.clear()
    return True
