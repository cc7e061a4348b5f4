# expect: 'resize' changes a cell, and a metal-only ECO adds, removes and resizes none
resize _056960_ sg13g2_nor4_2
