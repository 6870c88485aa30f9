import klayout.db as db

# PIN SHAPES AS METAL
# The streamed GDS carries the partition's pins on the pin datatype alone, and
# the kit's decks and the top's extraction read metal from the drawing one, so
# a top wire that ends on a pin would stop short of the partition's metal.
# Each pin shape of the top cell is copied to the drawing datatype.
PIN_DATATYPE = 16
DRAWING_DATATYPE = 20

layout = db.Layout()
layout.read(source)
top = layout.top_cell()

copied = 0
for index in list(layout.layer_indexes()):
    info = layout.get_info(index)
    if info.datatype != PIN_DATATYPE:
        continue
    pins = top.shapes(index)
    if pins.is_empty():
        continue
    drawing = layout.layer(info.layer, DRAWING_DATATYPE)
    for shape in pins.each():
        top.shapes(drawing).insert(shape)
        copied += 1

if copied == 0:
    raise RuntimeError(f"no pin shapes on datatype {PIN_DATATYPE} in {top.name}")

layout.write(target)
print(f"copied {copied} pin shapes of {top.name} to datatype {DRAWING_DATATYPE}")
