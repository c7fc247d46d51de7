VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO thermal_droop_sensor
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  FOREIGN thermal_droop_sensor 0 0 ;
  SIZE 14.000 BY 10.000 ;
  SYMMETRY X Y ;
  PIN CODE[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 1.560 0.000 1.608 0.192 ;
    END
  END CODE[0]
  PIN CODE[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 2.136 0.000 2.184 0.192 ;
    END
  END CODE[1]
  PIN CODE[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 2.712 0.000 2.760 0.192 ;
    END
  END CODE[2]
  PIN CODE[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 3.288 0.000 3.336 0.192 ;
    END
  END CODE[3]
  PIN CODE[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 3.864 0.000 3.912 0.192 ;
    END
  END CODE[4]
  PIN CODE[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 4.440 0.000 4.488 0.192 ;
    END
  END CODE[5]
  PIN CODE[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 5.016 0.000 5.064 0.192 ;
    END
  END CODE[6]
  PIN CODE[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 5.592 0.000 5.640 0.192 ;
    END
  END CODE[7]
  PIN CODE[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 6.168 0.000 6.216 0.192 ;
    END
  END CODE[8]
  PIN CODE[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 6.744 0.000 6.792 0.192 ;
    END
  END CODE[9]
  PIN CLK
    DIRECTION INPUT ;
    USE CLOCK ;
    PORT
      LAYER M4 ;
        RECT 7.896 0.000 7.944 0.192 ;
    END
  END CLK
  PIN EN
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 9.048 0.000 9.096 0.192 ;
    END
  END EN
  PIN TRIM[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 9.624 0.000 9.672 0.192 ;
    END
  END TRIM[0]
  PIN TRIM[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 10.200 0.000 10.248 0.192 ;
    END
  END TRIM[1]
  PIN TRIM[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 10.776 0.000 10.824 0.192 ;
    END
  END TRIM[2]
  PIN TRIM[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 11.352 0.000 11.400 0.192 ;
    END
  END TRIM[3]
  PIN TRIM[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 11.928 0.000 11.976 0.192 ;
    END
  END TRIM[4]
  PIN TRIM[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 12.504 0.000 12.552 0.192 ;
    END
  END TRIM[5]
  PIN AVDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M5 ;
        RECT 4.800 0.480 5.280 9.520 ;
    END
  END AVDD
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M5 ;
        RECT 8.640 0.480 9.120 9.520 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M5 ;
        RECT 0.480 0.480 0.960 9.520 ;
        RECT 13.040 0.480 13.520 9.520 ;
    END
  END VSS
  OBS
    LAYER M1 ;
      RECT 0.000 0.000 14.000 10.000 ;
    LAYER M2 ;
      RECT 0.000 0.000 14.000 10.000 ;
    LAYER M3 ;
      RECT 0.000 0.000 14.000 10.000 ;
    LAYER M4 ;
      RECT 0.000 0.240 14.000 10.000 ;
      RECT 0.000 0.000 1.536 0.240 ;
      RECT 1.632 0.000 2.112 0.240 ;
      RECT 2.208 0.000 2.688 0.240 ;
      RECT 2.784 0.000 3.264 0.240 ;
      RECT 3.360 0.000 3.840 0.240 ;
      RECT 3.936 0.000 4.416 0.240 ;
      RECT 4.512 0.000 4.992 0.240 ;
      RECT 5.088 0.000 5.568 0.240 ;
      RECT 5.664 0.000 6.144 0.240 ;
      RECT 6.240 0.000 6.720 0.240 ;
      RECT 6.816 0.000 7.872 0.240 ;
      RECT 7.968 0.000 9.024 0.240 ;
      RECT 9.120 0.000 9.600 0.240 ;
      RECT 9.696 0.000 10.176 0.240 ;
      RECT 10.272 0.000 10.752 0.240 ;
      RECT 10.848 0.000 11.328 0.240 ;
      RECT 11.424 0.000 11.904 0.240 ;
      RECT 12.000 0.000 12.480 0.240 ;
      RECT 12.576 0.000 14.000 0.240 ;
    LAYER M5 ;
      RECT 0.000 0.240 14.000 0.432 ;
      RECT 0.000 9.568 14.000 10.000 ;
      RECT 0.000 0.432 0.432 9.568 ;
      RECT 1.008 0.432 4.752 9.568 ;
      RECT 5.328 0.432 8.592 9.568 ;
      RECT 9.168 0.432 12.992 9.568 ;
      RECT 13.568 0.432 14.000 9.568 ;
  END
END thermal_droop_sensor

END LIBRARY
