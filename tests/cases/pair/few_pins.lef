VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO dpd_tile
  CLASS BLOCK ;
  SIZE 323.136 BY 202.77 ;
  PIN ch_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 6.272 0.07 6.304 ;
    END
  END ch_data[0]
  PIN dac_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  323.066 44.736 323.136 44.768 ;
    END
  END dac_data[0]
  PIN dac_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  323.066 200.192 323.136 200.224 ;
    END
  END dac_valid
  PIN rx_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  2.752 202.7 2.784 202.77 ;
    END
  END rx_in[0]
  PIN rx_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  2.752 0 2.784 0.07 ;
    END
  END rx_out[0]
  PIN clk_dsp
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  161.536 0 161.568 0.07 ;
    END
  END clk_dsp
  OBS
    LAYER M6 ;
     RECT  0 0 323.136 202.77 ;
    LAYER M7 ;
     RECT  0 0 323.136 202.77 ;
  END
END dpd_tile

END LIBRARY
