# expect: MASK COMPARE FAIL: base layers differ: Activ.drawing 1/0
import pya

layout = pya.Layout()
layout.read(source)
top = layout.cell("rfe")
activ = layout.find_layer(1, 0)

# The first inverter placed in the top cell gets its own copy of the cell,
# with one Activ shape 10 nm to the right. Every other layer of the copy draws
# as before.
instance = next(placed for placed in top.each_inst() if placed.cell.name.startswith("sg13g2_inv_"))
original = instance.cell
variant = layout.create_cell(original.name + "_moved")
variant.copy_shapes(original)
shape = next(iter(variant.shapes(activ).each()))
shape.transform(pya.Trans(10, 0))
instance.cell = variant

layout.write(target)
print("mask case: moved an Activ shape of %s at %s" % (original.name, instance.trans))
