# expect: spare spare_06_08_buf_0 is already in use
# base: patched
connect spare_06_08_buf_0/A _001362_
connect spare_06_08_buf_0/X metal_core_buffered
move _074040_/A metal_core_buffered
