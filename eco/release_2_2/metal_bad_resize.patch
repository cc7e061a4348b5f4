# expect: 'resize' changes a cell, and a metal-only ECO adds, removes and resizes none
resize _064044_ sg13g2_nand2_2
