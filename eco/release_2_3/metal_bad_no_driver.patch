# expect: net metal_core_buffered would have no driver
move _074040_/A metal_core_buffered
