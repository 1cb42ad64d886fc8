import klayout.db as db

# The chip owns met5 over the block: its supply straps and wires cross it
# there. The flow's fill also reaches met5, so the hand-off GDS is the final
# GDS without any shape on the layers above the block's top routing layer
# (drop_layers, GDS layer numbers).
layout = db.Layout()
layout.read(input_gds)
dropped = {int(number) for number in drop_layers.split()}
count = 0
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.layer in dropped:
        for cell in layout.each_cell():
            count += cell.shapes(index).size()
        layout.clear_layer(index)
layout.write(output_gds)
print(f"left out {count} shapes on GDS layers {', '.join(str(number) for number in sorted(dropped))}")
