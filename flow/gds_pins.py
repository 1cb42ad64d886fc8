import klayout.db as db

# The streamed GDS carries the block's pins on datatype 16 alone, where a
# wire of the chip that ends on a pin would find no metal. Each pin shape of
# the top cell is copied to the drawing datatype 20 of its metal.
PIN = 16
DRAWING = 20
METALS = range(67, 73)  # li1 to met5

layout = db.Layout()
layout.read(input_gds)
top = layout.top_cell()
copied = 0
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.datatype == PIN and info.layer in METALS:
        target = layout.layer(info.layer, DRAWING)
        for shape in top.shapes(index).each():
            if shape.is_box() or shape.is_polygon() or shape.is_path():
                top.shapes(target).insert(shape)
                copied += 1
layout.write(output_gds)
print(f"copied {copied} pin shapes of {top.name} to datatype {DRAWING}")
