# expect: net metal_core_buffered would have no driver
move _091043_/B1 metal_core_buffered
