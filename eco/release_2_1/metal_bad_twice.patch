# expect: spare_04_01_buf_0/A is named twice
connect spare_04_01_buf_0/A _020609_
connect spare_04_01_buf_0/X metal_core_buffered
move _091043_/B1 metal_core_buffered
connect spare_04_01_buf_0/A _022927_
