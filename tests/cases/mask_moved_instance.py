# expect: MASK COMPARE FAIL: base layers differ: Activ.drawing 1/0, GatPoly.drawing 5/0, Cont.drawing 6/0
import pya

layout = pya.Layout()
layout.read(source)
top = layout.cell("rfe")

# MOVE ONE CELL
# The first inverter placed in the top cell moves one site (480 nm) to the right.
instance = next(placed for placed in top.each_inst() if placed.cell.name.startswith("sg13g2_inv_"))
before = str(instance.trans)
instance.transform(pya.Trans(480, 0))

layout.write(target)
print("mask case: moved %s from %s to %s" % (instance.cell.name, before, instance.trans))
