# expect: macro u_bank1.u_sym.u_macro
# One SRAM mirrored.
s/^\(    - u_bank1\.u_sym\.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( [0-9]* [0-9]* ) \)N ;/\1FS ;/
