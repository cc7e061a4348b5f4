# expect: no cell metal_new_buffer, and a metal-only ECO adds none
connect metal_new_buffer/A _001362_
connect metal_new_buffer/X metal_core_buffered
move _074040_/A metal_core_buffered
