# expect: 'resize' changes a cell, and a metal-only ECO adds, removes and resizes none
resize _073925_ sg13g2_nand2_2
