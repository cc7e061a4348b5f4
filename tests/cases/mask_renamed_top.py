# expect: has no top cell rfe
import pya

layout = pya.Layout()
layout.read(source)
layout.cell("rfe").name = "rfe_old"

layout.write(target)
print("mask case: renamed the top cell to rfe_old")
