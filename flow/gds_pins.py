# Pin shapes as drawn metal
#
# The stream from the routed DEF has the block's pins on the pin datatype (16) alone, so the wires of the
# level above can stop short of them. Copy every pin shape of the top cell onto the drawing datatype (20).
import pya

layout = pya.Layout()
layout.read(input)
top = layout.top_cell()

# Copy each pin layer onto its drawing layer
copied = 0
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.datatype != 16:
        continue
    drawing = layout.layer(info.layer, 20)
    shapes = top.shapes(index)
    for shape in shapes.each(pya.Shapes.SPolygons | pya.Shapes.SBoxes | pya.Shapes.SPaths):
        top.shapes(drawing).insert(shape)
        copied += 1
    print(f"gds pins: layer {info.layer}/16: {shapes.size()} shapes")

if copied == 0:
    raise SystemExit("gds pins: no pin shapes found in the top cell")
layout.write(output)
print(f"gds pins: {copied} pin shapes copied to datatype 20 in {output}")
