# expect: no cell metal_new_buffer, and a metal-only ECO adds none
connect metal_new_buffer/A _013044_
connect metal_new_buffer/X metal_core_buffered
move _063763_/A metal_core_buffered
