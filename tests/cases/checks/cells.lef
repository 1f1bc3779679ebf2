VERSION 5.8 ;
MACRO BUFx2_ASAP7_75t_R
  CLASS CORE ;
  SIZE 0.324 BY 0.270 ;
  PIN A
    DIRECTION INPUT ;
  END A
  PIN Y
    DIRECTION OUTPUT ;
  END Y
END BUFx2_ASAP7_75t_R
MACRO SDFHx1_ASAP7_75t_R
  CLASS CORE ;
  SIZE 1.188 BY 0.270 ;
END SDFHx1_ASAP7_75t_R
MACRO TAPCELL_ASAP7_75t_R
  CLASS CORE ;
  SIZE 0.108 BY 0.270 ;
END TAPCELL_ASAP7_75t_R
MACRO fakeram_256x64
  CLASS BLOCK ;
  SIZE 4.000 BY 2.700 ;
END fakeram_256x64
MACRO fakeregfile_128x64
  CLASS BLOCK ;
  SIZE 1.700 BY 2.700 ;
END fakeregfile_128x64
MACRO olu_bank
  CLASS BLOCK ;
  SIZE 67.932 BY 100.98 ;
END olu_bank
END LIBRARY
