# expect: no cell metal_new_buffer, and a metal-only ECO adds none
connect metal_new_buffer/A _020609_
connect metal_new_buffer/X metal_core_buffered
move _091043_/B1 metal_core_buffered
