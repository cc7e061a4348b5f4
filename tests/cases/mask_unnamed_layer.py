# expect: MASK COMPARE FAIL: layers with no name in the kit's layer list
import pya

layout = pya.Layout()
layout.read(source)
top = layout.cell("rfe")

# Layer 255/0 is not in the kit's list.
top.shapes(layout.layer(255, 0)).insert(pya.Box(0, 0, 1000, 1000))

layout.write(target)
print("mask case: added a box on 255/0")
