4e75a7a20da7a74f9435454c18e02ba3a9f1c4f7fd3c60dfa9a5ca3218bac51c  build/rfe/6_final.def
ac490bdba851b66ec3239f00c4d74a707b0e2c7028c64ce296b592e5193ba09f  build/rfe_eco/6_final.def
