767f03218a30a7ed12adbd0ba0b72de51c90839aad83bc32cd67dff8bb3abfe4  build/rfe/6_final.def
88b92b4b8089dd76d23394a88fbc368725591622edc60c0b9b109d80dd14ca08  build/rfe_eco/6_final.def
