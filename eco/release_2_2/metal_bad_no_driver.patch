# expect: net metal_core_buffered would have no driver
move _063763_/A metal_core_buffered
