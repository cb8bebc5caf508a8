VERSION 5.8 ;
MACRO pbu
  CLASS BLOCK ;
  SIZE 160.000 BY 164.160 ;
  PIN clk
    DIRECTION INPUT ;
  END clk
  PIN req_out_valid
    DIRECTION OUTPUT ;
  END req_out_valid
END pbu
END LIBRARY
