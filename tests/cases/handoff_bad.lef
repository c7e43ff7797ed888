VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
  DATABASE MICRONS 1000 ;
END UNITS

MACRO tideway_hog
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  FOREIGN tideway_hog 0 0 ;
  SIZE 4000.000 BY 1274.540 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT 0.000 568.670 0.800 568.970 ;
    END
  END clk
  PIN ring_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT 0.000 572.670 0.800 572.970 ;
    END
  END ring_clk
  PIN hist_tready
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT 1729.760 0.000 1729.900 0.485 ;
    END
  END hist_tready
  PIN hist_tvalid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT 1739.760 1274.055 1739.900 1274.540 ;
    END
  END hist_tvalid
  PIN ring_in_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT 0.000 580.670 0.800 580.970 ;
    END
  END ring_in_valid
  PIN ring_out_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT 3999.860 600.000 4000.000 600.485 ;
    END
  END ring_out_valid
  PIN scan_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT 0.000 590.670 0.800 590.970 ;
    END
  END scan_en
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT 0.000 594.670 0.800 594.970 ;
    END
  END scan_out[0]
  PIN scan_out[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT 0.000 598.670 0.800 598.970 ;
    END
  END scan_out[1]
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER met4 ;
        RECT 4.140 1255.840 3996.000 1257.440 ;
    END
  END VDD
  OBS
    LAYER met1 ;
      RECT 0.000 0.000 4000.000 1274.540 ;
    LAYER met2 ;
      RECT 0.000 1.000 4000.000 1273.000 ;
    LAYER met3 ;
      RECT 2.000 0.000 4000.000 1274.540 ;
    LAYER met5 ;
      RECT 0.000 0.000 4000.000 1274.540 ;
  END
END tideway_hog

END LIBRARY
