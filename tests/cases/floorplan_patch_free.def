# expect: spare_00_00_nand2_0 is connected by the patch but drives no net
# patch: tests/cases/floorplan_patch_free.patch
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rfe ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2315520 1198260 ) ;
ROW ROW_0 CoreSite 4800 3780 FS DO 4804 BY 1 STEP 480 0 ;
ROW ROW_314 CoreSite 4800 1190700 N DO 4804 BY 1 STEP 480 0 ;
COMPONENTS 14 ;
    - u_bank0.u_map.u_macro RM_IHPSG13_1P_512x32_c2_bm_bist + FIXED ( 1516320 941720 ) N ;
    - u_bank0.u_sym.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 1516320 65200 ) FS ;
    - u_bank1.u_map.u_macro RM_IHPSG13_1P_512x32_c2_bm_bist + FIXED ( 1516320 609520 ) FS ;
    - u_bank1.u_sym.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 1516320 397400 ) N ;
    - u_pass0.u_rel.u_macro RM_IHPSG13_1P_512x32_c2_bm_bist + FIXED ( 889440 65200 ) FS ;
    - u_pass0.u_sym.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 95040 65200 ) FS ;
    - u_pass1.u_rel.u_macro RM_IHPSG13_1P_512x32_c2_bm_bist + FIXED ( 889440 397400 ) N ;
    - u_pass1.u_sym.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 95040 397400 ) N ;
    - u_pass2.u_rel.u_macro RM_IHPSG13_1P_512x32_c2_bm_bist + FIXED ( 889440 609520 ) FS ;
    - u_pass2.u_sym.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 95040 609520 ) FS ;
    - u_pass3.u_rel.u_macro RM_IHPSG13_1P_512x32_c2_bm_bist + FIXED ( 889440 941720 ) N ;
    - u_pass3.u_sym.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 95040 941720 ) N ;
    - spare_00_00_nand2_0 sg13g2_nand2_1 + PLACED ( 500000 3780 ) N ;
    - spare_00_00_tielow_0 sg13g2_tielo + PLACED ( 504800 3780 ) N ;
END COMPONENTS
PINS 3 ;
    - rc_valid + NET rc_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 348600 ) N ;
    - cd_valid + NET cd_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 2000160 1197900 ) N ;
    - reg_req + NET reg_req + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 600000 360 ) N ;
END PINS
NETS 4 ;
    - rc_valid ( PIN rc_valid ) + USE SIGNAL ;
    - cd_valid ( PIN cd_valid ) + USE SIGNAL ;
    - reg_req ( PIN reg_req ) + USE SIGNAL ;
    - spare_00_00_low0 ( spare_00_00_tielow_0 L_LO ) ( spare_00_00_nand2_0 A ) ( spare_00_00_nand2_0 B ) + USE SIGNAL ;
END NETS
END DESIGN
