# expect: spare spare_06_02_buf_0 is already in use
# base: patched
connect spare_06_02_buf_0/A _013044_
connect spare_06_02_buf_0/X metal_core_buffered
move _063763_/A metal_core_buffered
