VERSION 5.8 ;
UNITS
  DATABASE MICRONS 1000 ;
END UNITS

LAYER Metal1
  TYPE ROUTING ;
  DIRECTION HORIZONTAL ;
END Metal1

LAYER Metal2
  TYPE ROUTING ;
  DIRECTION VERTICAL ;
END Metal2

LAYER Metal3
  TYPE ROUTING ;
  DIRECTION HORIZONTAL ;
END Metal3

LAYER Metal4
  TYPE ROUTING ;
  DIRECTION VERTICAL ;
END Metal4

LAYER Metal5
  TYPE ROUTING ;
  DIRECTION HORIZONTAL ;
END Metal5

LAYER TopMetal1
  TYPE ROUTING ;
  DIRECTION VERTICAL ;
END TopMetal1

LAYER TopMetal2
  TYPE ROUTING ;
  DIRECTION HORIZONTAL ;
END TopMetal2

SITE CoreSite
  CLASS CORE ;
  SIZE 0.48 BY 3.78 ;
END CoreSite

MACRO sg13g2_sdfrbp_1
  CLASS CORE ;
  SIZE 24.96 BY 3.78 ;
  SITE CoreSite ;
  PIN D
    DIRECTION INPUT ;
  END D
  PIN SCD
    DIRECTION INPUT ;
  END SCD
  PIN SCE
    DIRECTION INPUT ;
  END SCE
  PIN CLK
    DIRECTION INPUT ;
  END CLK
  PIN RESET_B
    DIRECTION INPUT ;
  END RESET_B
  PIN Q
    DIRECTION OUTPUT ;
  END Q
END sg13g2_sdfrbp_1

MACRO sg13g2_buf_1
  CLASS CORE ;
  SIZE 2.88 BY 3.78 ;
  SITE CoreSite ;
  PIN A
    DIRECTION INPUT ;
  END A
  PIN X
    DIRECTION OUTPUT ;
  END X
END sg13g2_buf_1

MACRO sg13g2_inv_1
  CLASS CORE ;
  SIZE 1.44 BY 3.78 ;
  SITE CoreSite ;
  PIN A
    DIRECTION INPUT ;
  END A
  PIN Y
    DIRECTION OUTPUT ;
  END Y
END sg13g2_inv_1

MACRO RM_IHPSG13_1P_512x64_c2_bm_bist
  CLASS BLOCK ;
  SIZE 784.48 BY 191.34 ;
  PIN A_CLK
    DIRECTION INPUT ;
  END A_CLK
  PIN A_MEN
    DIRECTION INPUT ;
  END A_MEN
END RM_IHPSG13_1P_512x64_c2_bm_bist

END LIBRARY
