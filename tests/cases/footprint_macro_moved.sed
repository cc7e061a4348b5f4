# expect: macro u_pass0.u_sym.u_macro
# One SRAM moved by one site.
s/^\(    - u_pass0\.u_sym\.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( \)95040 /\195520 /
