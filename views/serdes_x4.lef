# ---------------------------------------------------------------------------
# serdes_x4.lef: SerDes PHY abstract (black box)
# ---------------------------------------------------------------------------
# Written by views/make_views.py.
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO serdes_x4
  CLASS BLOCK ;
  FOREIGN serdes_x4 0 0 ;
  ORIGIN 0 0 ;
  SIZE 40.000 BY 90.000 ;
  SYMMETRY X Y ;
  PIN rx_data[63]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 0.960 0.000 0.984 0.192 ;
    END
  END rx_data[63]
  PIN rx_data[62]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 1.248 0.000 1.272 0.192 ;
    END
  END rx_data[62]
  PIN rx_data[61]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 1.536 0.000 1.560 0.192 ;
    END
  END rx_data[61]
  PIN rx_data[60]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 1.824 0.000 1.848 0.192 ;
    END
  END rx_data[60]
  PIN rx_data[59]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 2.112 0.000 2.136 0.192 ;
    END
  END rx_data[59]
  PIN rx_data[58]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 2.400 0.000 2.424 0.192 ;
    END
  END rx_data[58]
  PIN rx_data[57]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 2.688 0.000 2.712 0.192 ;
    END
  END rx_data[57]
  PIN rx_data[56]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 2.976 0.000 3.000 0.192 ;
    END
  END rx_data[56]
  PIN rx_data[55]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 3.264 0.000 3.288 0.192 ;
    END
  END rx_data[55]
  PIN rx_data[54]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 3.552 0.000 3.576 0.192 ;
    END
  END rx_data[54]
  PIN rx_data[53]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 3.840 0.000 3.864 0.192 ;
    END
  END rx_data[53]
  PIN rx_data[52]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 4.128 0.000 4.152 0.192 ;
    END
  END rx_data[52]
  PIN rx_data[51]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 4.416 0.000 4.440 0.192 ;
    END
  END rx_data[51]
  PIN rx_data[50]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 4.704 0.000 4.728 0.192 ;
    END
  END rx_data[50]
  PIN rx_data[49]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 4.992 0.000 5.016 0.192 ;
    END
  END rx_data[49]
  PIN rx_data[48]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 5.280 0.000 5.304 0.192 ;
    END
  END rx_data[48]
  PIN rx_data[47]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 5.568 0.000 5.592 0.192 ;
    END
  END rx_data[47]
  PIN rx_data[46]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 5.856 0.000 5.880 0.192 ;
    END
  END rx_data[46]
  PIN rx_data[45]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 6.144 0.000 6.168 0.192 ;
    END
  END rx_data[45]
  PIN rx_data[44]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 6.432 0.000 6.456 0.192 ;
    END
  END rx_data[44]
  PIN rx_data[43]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 6.720 0.000 6.744 0.192 ;
    END
  END rx_data[43]
  PIN rx_data[42]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 7.008 0.000 7.032 0.192 ;
    END
  END rx_data[42]
  PIN rx_data[41]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 7.296 0.000 7.320 0.192 ;
    END
  END rx_data[41]
  PIN rx_data[40]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 7.584 0.000 7.608 0.192 ;
    END
  END rx_data[40]
  PIN rx_data[39]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 7.872 0.000 7.896 0.192 ;
    END
  END rx_data[39]
  PIN rx_data[38]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 8.160 0.000 8.184 0.192 ;
    END
  END rx_data[38]
  PIN rx_data[37]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 8.448 0.000 8.472 0.192 ;
    END
  END rx_data[37]
  PIN rx_data[36]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 8.736 0.000 8.760 0.192 ;
    END
  END rx_data[36]
  PIN rx_data[35]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 9.024 0.000 9.048 0.192 ;
    END
  END rx_data[35]
  PIN rx_data[34]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 9.312 0.000 9.336 0.192 ;
    END
  END rx_data[34]
  PIN rx_data[33]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 9.600 0.000 9.624 0.192 ;
    END
  END rx_data[33]
  PIN rx_data[32]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 9.888 0.000 9.912 0.192 ;
    END
  END rx_data[32]
  PIN rx_data[31]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 10.176 0.000 10.200 0.192 ;
    END
  END rx_data[31]
  PIN rx_data[30]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 10.464 0.000 10.488 0.192 ;
    END
  END rx_data[30]
  PIN rx_data[29]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 10.752 0.000 10.776 0.192 ;
    END
  END rx_data[29]
  PIN rx_data[28]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 11.040 0.000 11.064 0.192 ;
    END
  END rx_data[28]
  PIN rx_data[27]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 11.328 0.000 11.352 0.192 ;
    END
  END rx_data[27]
  PIN rx_data[26]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 11.616 0.000 11.640 0.192 ;
    END
  END rx_data[26]
  PIN rx_data[25]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 11.904 0.000 11.928 0.192 ;
    END
  END rx_data[25]
  PIN rx_data[24]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 12.192 0.000 12.216 0.192 ;
    END
  END rx_data[24]
  PIN rx_data[23]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 12.480 0.000 12.504 0.192 ;
    END
  END rx_data[23]
  PIN rx_data[22]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 12.768 0.000 12.792 0.192 ;
    END
  END rx_data[22]
  PIN rx_data[21]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 13.056 0.000 13.080 0.192 ;
    END
  END rx_data[21]
  PIN rx_data[20]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 13.344 0.000 13.368 0.192 ;
    END
  END rx_data[20]
  PIN rx_data[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 13.632 0.000 13.656 0.192 ;
    END
  END rx_data[19]
  PIN rx_data[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 13.920 0.000 13.944 0.192 ;
    END
  END rx_data[18]
  PIN rx_data[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 14.208 0.000 14.232 0.192 ;
    END
  END rx_data[17]
  PIN rx_data[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 14.496 0.000 14.520 0.192 ;
    END
  END rx_data[16]
  PIN rx_data[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 14.784 0.000 14.808 0.192 ;
    END
  END rx_data[15]
  PIN rx_data[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 15.072 0.000 15.096 0.192 ;
    END
  END rx_data[14]
  PIN rx_data[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 15.360 0.000 15.384 0.192 ;
    END
  END rx_data[13]
  PIN rx_data[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 15.648 0.000 15.672 0.192 ;
    END
  END rx_data[12]
  PIN rx_data[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 15.936 0.000 15.960 0.192 ;
    END
  END rx_data[11]
  PIN rx_data[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 16.224 0.000 16.248 0.192 ;
    END
  END rx_data[10]
  PIN rx_data[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 16.512 0.000 16.536 0.192 ;
    END
  END rx_data[9]
  PIN rx_data[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 16.800 0.000 16.824 0.192 ;
    END
  END rx_data[8]
  PIN rx_data[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 17.088 0.000 17.112 0.192 ;
    END
  END rx_data[7]
  PIN rx_data[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 17.376 0.000 17.400 0.192 ;
    END
  END rx_data[6]
  PIN rx_data[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 17.664 0.000 17.688 0.192 ;
    END
  END rx_data[5]
  PIN rx_data[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 17.952 0.000 17.976 0.192 ;
    END
  END rx_data[4]
  PIN rx_data[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 18.240 0.000 18.264 0.192 ;
    END
  END rx_data[3]
  PIN rx_data[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 18.528 0.000 18.552 0.192 ;
    END
  END rx_data[2]
  PIN rx_data[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 18.816 0.000 18.840 0.192 ;
    END
  END rx_data[1]
  PIN rx_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 19.104 0.000 19.128 0.192 ;
    END
  END rx_data[0]
  PIN rx_sop
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 19.392 0.000 19.416 0.192 ;
    END
  END rx_sop
  PIN rx_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 19.680 0.000 19.704 0.192 ;
    END
  END rx_valid
  PIN clk
    DIRECTION INPUT ;
    USE CLOCK ;
    PORT
      LAYER M5 ;
        RECT 19.968 0.000 19.992 0.192 ;
    END
  END clk
  PIN tx_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 20.256 0.000 20.280 0.192 ;
    END
  END tx_valid
  PIN tx_sop
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 20.544 0.000 20.568 0.192 ;
    END
  END tx_sop
  PIN tx_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 20.832 0.000 20.856 0.192 ;
    END
  END tx_data[0]
  PIN tx_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 21.120 0.000 21.144 0.192 ;
    END
  END tx_data[1]
  PIN tx_data[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 21.408 0.000 21.432 0.192 ;
    END
  END tx_data[2]
  PIN tx_data[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 21.696 0.000 21.720 0.192 ;
    END
  END tx_data[3]
  PIN tx_data[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 21.984 0.000 22.008 0.192 ;
    END
  END tx_data[4]
  PIN tx_data[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 22.272 0.000 22.296 0.192 ;
    END
  END tx_data[5]
  PIN tx_data[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 22.560 0.000 22.584 0.192 ;
    END
  END tx_data[6]
  PIN tx_data[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 22.848 0.000 22.872 0.192 ;
    END
  END tx_data[7]
  PIN tx_data[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 23.136 0.000 23.160 0.192 ;
    END
  END tx_data[8]
  PIN tx_data[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 23.424 0.000 23.448 0.192 ;
    END
  END tx_data[9]
  PIN tx_data[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 23.712 0.000 23.736 0.192 ;
    END
  END tx_data[10]
  PIN tx_data[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 24.000 0.000 24.024 0.192 ;
    END
  END tx_data[11]
  PIN tx_data[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 24.288 0.000 24.312 0.192 ;
    END
  END tx_data[12]
  PIN tx_data[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 24.576 0.000 24.600 0.192 ;
    END
  END tx_data[13]
  PIN tx_data[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 24.864 0.000 24.888 0.192 ;
    END
  END tx_data[14]
  PIN tx_data[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 25.152 0.000 25.176 0.192 ;
    END
  END tx_data[15]
  PIN tx_data[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 25.440 0.000 25.464 0.192 ;
    END
  END tx_data[16]
  PIN tx_data[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 25.728 0.000 25.752 0.192 ;
    END
  END tx_data[17]
  PIN tx_data[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 26.016 0.000 26.040 0.192 ;
    END
  END tx_data[18]
  PIN tx_data[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 26.304 0.000 26.328 0.192 ;
    END
  END tx_data[19]
  PIN tx_data[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 26.592 0.000 26.616 0.192 ;
    END
  END tx_data[20]
  PIN tx_data[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 26.880 0.000 26.904 0.192 ;
    END
  END tx_data[21]
  PIN tx_data[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 27.168 0.000 27.192 0.192 ;
    END
  END tx_data[22]
  PIN tx_data[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 27.456 0.000 27.480 0.192 ;
    END
  END tx_data[23]
  PIN tx_data[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 27.744 0.000 27.768 0.192 ;
    END
  END tx_data[24]
  PIN tx_data[25]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 28.032 0.000 28.056 0.192 ;
    END
  END tx_data[25]
  PIN tx_data[26]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 28.320 0.000 28.344 0.192 ;
    END
  END tx_data[26]
  PIN tx_data[27]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 28.608 0.000 28.632 0.192 ;
    END
  END tx_data[27]
  PIN tx_data[28]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 28.896 0.000 28.920 0.192 ;
    END
  END tx_data[28]
  PIN tx_data[29]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 29.184 0.000 29.208 0.192 ;
    END
  END tx_data[29]
  PIN tx_data[30]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 29.472 0.000 29.496 0.192 ;
    END
  END tx_data[30]
  PIN tx_data[31]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 29.760 0.000 29.784 0.192 ;
    END
  END tx_data[31]
  PIN tx_data[32]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 30.048 0.000 30.072 0.192 ;
    END
  END tx_data[32]
  PIN tx_data[33]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 30.336 0.000 30.360 0.192 ;
    END
  END tx_data[33]
  PIN tx_data[34]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 30.624 0.000 30.648 0.192 ;
    END
  END tx_data[34]
  PIN tx_data[35]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 30.912 0.000 30.936 0.192 ;
    END
  END tx_data[35]
  PIN tx_data[36]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 31.200 0.000 31.224 0.192 ;
    END
  END tx_data[36]
  PIN tx_data[37]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 31.488 0.000 31.512 0.192 ;
    END
  END tx_data[37]
  PIN tx_data[38]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 31.776 0.000 31.800 0.192 ;
    END
  END tx_data[38]
  PIN tx_data[39]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 32.064 0.000 32.088 0.192 ;
    END
  END tx_data[39]
  PIN tx_data[40]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 32.352 0.000 32.376 0.192 ;
    END
  END tx_data[40]
  PIN tx_data[41]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 32.640 0.000 32.664 0.192 ;
    END
  END tx_data[41]
  PIN tx_data[42]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 32.928 0.000 32.952 0.192 ;
    END
  END tx_data[42]
  PIN tx_data[43]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 33.216 0.000 33.240 0.192 ;
    END
  END tx_data[43]
  PIN tx_data[44]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 33.504 0.000 33.528 0.192 ;
    END
  END tx_data[44]
  PIN tx_data[45]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 33.792 0.000 33.816 0.192 ;
    END
  END tx_data[45]
  PIN tx_data[46]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 34.080 0.000 34.104 0.192 ;
    END
  END tx_data[46]
  PIN tx_data[47]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 34.368 0.000 34.392 0.192 ;
    END
  END tx_data[47]
  PIN tx_data[48]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 34.656 0.000 34.680 0.192 ;
    END
  END tx_data[48]
  PIN tx_data[49]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 34.944 0.000 34.968 0.192 ;
    END
  END tx_data[49]
  PIN tx_data[50]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 35.232 0.000 35.256 0.192 ;
    END
  END tx_data[50]
  PIN tx_data[51]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 35.520 0.000 35.544 0.192 ;
    END
  END tx_data[51]
  PIN tx_data[52]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 35.808 0.000 35.832 0.192 ;
    END
  END tx_data[52]
  PIN tx_data[53]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 36.096 0.000 36.120 0.192 ;
    END
  END tx_data[53]
  PIN tx_data[54]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 36.384 0.000 36.408 0.192 ;
    END
  END tx_data[54]
  PIN tx_data[55]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 36.672 0.000 36.696 0.192 ;
    END
  END tx_data[55]
  PIN tx_data[56]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 36.960 0.000 36.984 0.192 ;
    END
  END tx_data[56]
  PIN tx_data[57]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 37.248 0.000 37.272 0.192 ;
    END
  END tx_data[57]
  PIN tx_data[58]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 37.536 0.000 37.560 0.192 ;
    END
  END tx_data[58]
  PIN tx_data[59]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 37.824 0.000 37.848 0.192 ;
    END
  END tx_data[59]
  PIN tx_data[60]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 38.112 0.000 38.136 0.192 ;
    END
  END tx_data[60]
  PIN tx_data[61]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 38.400 0.000 38.424 0.192 ;
    END
  END tx_data[61]
  PIN tx_data[62]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 38.688 0.000 38.712 0.192 ;
    END
  END tx_data[62]
  PIN tx_data[63]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 38.976 0.000 39.000 0.192 ;
    END
  END tx_data[63]
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT 3.200 0.000 4.800 90.000 ;
    END
    PORT
      LAYER M9 ;
        RECT 22.400 0.000 24.000 90.000 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M9 ;
        RECT 16.000 0.000 17.600 90.000 ;
    END
    PORT
      LAYER M9 ;
        RECT 35.200 0.000 36.800 90.000 ;
    END
  END VSS
  PIN VDDA
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT 8.800 0.000 12.000 90.000 ;
    END
    PORT
      LAYER M9 ;
        RECT 28.000 0.000 31.200 90.000 ;
    END
  END VDDA
  OBS
    LAYER M1 ;
      RECT 0.000 0.000 40.000 90.000 ;
    LAYER M2 ;
      RECT 0.000 0.000 40.000 90.000 ;
    LAYER M3 ;
      RECT 0.000 0.000 40.000 90.000 ;
    LAYER M4 ;
      RECT 0.000 0.000 40.000 90.000 ;
    LAYER M5 ;
      RECT 0.000 0.216 40.000 90.000 ;
      RECT 0.000 0.000 0.888 0.216 ;
      RECT 1.056 0.000 1.176 0.216 ;
      RECT 1.344 0.000 1.464 0.216 ;
      RECT 1.632 0.000 1.752 0.216 ;
      RECT 1.920 0.000 2.040 0.216 ;
      RECT 2.208 0.000 2.328 0.216 ;
      RECT 2.496 0.000 2.616 0.216 ;
      RECT 2.784 0.000 2.904 0.216 ;
      RECT 3.072 0.000 3.192 0.216 ;
      RECT 3.360 0.000 3.480 0.216 ;
      RECT 3.648 0.000 3.768 0.216 ;
      RECT 3.936 0.000 4.056 0.216 ;
      RECT 4.224 0.000 4.344 0.216 ;
      RECT 4.512 0.000 4.632 0.216 ;
      RECT 4.800 0.000 4.920 0.216 ;
      RECT 5.088 0.000 5.208 0.216 ;
      RECT 5.376 0.000 5.496 0.216 ;
      RECT 5.664 0.000 5.784 0.216 ;
      RECT 5.952 0.000 6.072 0.216 ;
      RECT 6.240 0.000 6.360 0.216 ;
      RECT 6.528 0.000 6.648 0.216 ;
      RECT 6.816 0.000 6.936 0.216 ;
      RECT 7.104 0.000 7.224 0.216 ;
      RECT 7.392 0.000 7.512 0.216 ;
      RECT 7.680 0.000 7.800 0.216 ;
      RECT 7.968 0.000 8.088 0.216 ;
      RECT 8.256 0.000 8.376 0.216 ;
      RECT 8.544 0.000 8.664 0.216 ;
      RECT 8.832 0.000 8.952 0.216 ;
      RECT 9.120 0.000 9.240 0.216 ;
      RECT 9.408 0.000 9.528 0.216 ;
      RECT 9.696 0.000 9.816 0.216 ;
      RECT 9.984 0.000 10.104 0.216 ;
      RECT 10.272 0.000 10.392 0.216 ;
      RECT 10.560 0.000 10.680 0.216 ;
      RECT 10.848 0.000 10.968 0.216 ;
      RECT 11.136 0.000 11.256 0.216 ;
      RECT 11.424 0.000 11.544 0.216 ;
      RECT 11.712 0.000 11.832 0.216 ;
      RECT 12.000 0.000 12.120 0.216 ;
      RECT 12.288 0.000 12.408 0.216 ;
      RECT 12.576 0.000 12.696 0.216 ;
      RECT 12.864 0.000 12.984 0.216 ;
      RECT 13.152 0.000 13.272 0.216 ;
      RECT 13.440 0.000 13.560 0.216 ;
      RECT 13.728 0.000 13.848 0.216 ;
      RECT 14.016 0.000 14.136 0.216 ;
      RECT 14.304 0.000 14.424 0.216 ;
      RECT 14.592 0.000 14.712 0.216 ;
      RECT 14.880 0.000 15.000 0.216 ;
      RECT 15.168 0.000 15.288 0.216 ;
      RECT 15.456 0.000 15.576 0.216 ;
      RECT 15.744 0.000 15.864 0.216 ;
      RECT 16.032 0.000 16.152 0.216 ;
      RECT 16.320 0.000 16.440 0.216 ;
      RECT 16.608 0.000 16.728 0.216 ;
      RECT 16.896 0.000 17.016 0.216 ;
      RECT 17.184 0.000 17.304 0.216 ;
      RECT 17.472 0.000 17.592 0.216 ;
      RECT 17.760 0.000 17.880 0.216 ;
      RECT 18.048 0.000 18.168 0.216 ;
      RECT 18.336 0.000 18.456 0.216 ;
      RECT 18.624 0.000 18.744 0.216 ;
      RECT 18.912 0.000 19.032 0.216 ;
      RECT 19.200 0.000 19.320 0.216 ;
      RECT 19.488 0.000 19.608 0.216 ;
      RECT 19.776 0.000 19.896 0.216 ;
      RECT 20.064 0.000 20.184 0.216 ;
      RECT 20.352 0.000 20.472 0.216 ;
      RECT 20.640 0.000 20.760 0.216 ;
      RECT 20.928 0.000 21.048 0.216 ;
      RECT 21.216 0.000 21.336 0.216 ;
      RECT 21.504 0.000 21.624 0.216 ;
      RECT 21.792 0.000 21.912 0.216 ;
      RECT 22.080 0.000 22.200 0.216 ;
      RECT 22.368 0.000 22.488 0.216 ;
      RECT 22.656 0.000 22.776 0.216 ;
      RECT 22.944 0.000 23.064 0.216 ;
      RECT 23.232 0.000 23.352 0.216 ;
      RECT 23.520 0.000 23.640 0.216 ;
      RECT 23.808 0.000 23.928 0.216 ;
      RECT 24.096 0.000 24.216 0.216 ;
      RECT 24.384 0.000 24.504 0.216 ;
      RECT 24.672 0.000 24.792 0.216 ;
      RECT 24.960 0.000 25.080 0.216 ;
      RECT 25.248 0.000 25.368 0.216 ;
      RECT 25.536 0.000 25.656 0.216 ;
      RECT 25.824 0.000 25.944 0.216 ;
      RECT 26.112 0.000 26.232 0.216 ;
      RECT 26.400 0.000 26.520 0.216 ;
      RECT 26.688 0.000 26.808 0.216 ;
      RECT 26.976 0.000 27.096 0.216 ;
      RECT 27.264 0.000 27.384 0.216 ;
      RECT 27.552 0.000 27.672 0.216 ;
      RECT 27.840 0.000 27.960 0.216 ;
      RECT 28.128 0.000 28.248 0.216 ;
      RECT 28.416 0.000 28.536 0.216 ;
      RECT 28.704 0.000 28.824 0.216 ;
      RECT 28.992 0.000 29.112 0.216 ;
      RECT 29.280 0.000 29.400 0.216 ;
      RECT 29.568 0.000 29.688 0.216 ;
      RECT 29.856 0.000 29.976 0.216 ;
      RECT 30.144 0.000 30.264 0.216 ;
      RECT 30.432 0.000 30.552 0.216 ;
      RECT 30.720 0.000 30.840 0.216 ;
      RECT 31.008 0.000 31.128 0.216 ;
      RECT 31.296 0.000 31.416 0.216 ;
      RECT 31.584 0.000 31.704 0.216 ;
      RECT 31.872 0.000 31.992 0.216 ;
      RECT 32.160 0.000 32.280 0.216 ;
      RECT 32.448 0.000 32.568 0.216 ;
      RECT 32.736 0.000 32.856 0.216 ;
      RECT 33.024 0.000 33.144 0.216 ;
      RECT 33.312 0.000 33.432 0.216 ;
      RECT 33.600 0.000 33.720 0.216 ;
      RECT 33.888 0.000 34.008 0.216 ;
      RECT 34.176 0.000 34.296 0.216 ;
      RECT 34.464 0.000 34.584 0.216 ;
      RECT 34.752 0.000 34.872 0.216 ;
      RECT 35.040 0.000 35.160 0.216 ;
      RECT 35.328 0.000 35.448 0.216 ;
      RECT 35.616 0.000 35.736 0.216 ;
      RECT 35.904 0.000 36.024 0.216 ;
      RECT 36.192 0.000 36.312 0.216 ;
      RECT 36.480 0.000 36.600 0.216 ;
      RECT 36.768 0.000 36.888 0.216 ;
      RECT 37.056 0.000 37.176 0.216 ;
      RECT 37.344 0.000 37.464 0.216 ;
      RECT 37.632 0.000 37.752 0.216 ;
      RECT 37.920 0.000 38.040 0.216 ;
      RECT 38.208 0.000 38.328 0.216 ;
      RECT 38.496 0.000 38.616 0.216 ;
      RECT 38.784 0.000 38.904 0.216 ;
      RECT 39.072 0.000 40.000 0.216 ;
    LAYER M6 ;
      RECT 0.000 0.000 40.000 90.000 ;
    LAYER M7 ;
      RECT 0.000 0.000 40.000 90.000 ;
    LAYER M8 ;
      RECT 0.000 0.000 40.000 90.000 ;
    LAYER M9 ;
      RECT 0.000 0.000 2.200 90.000 ;
      RECT 5.800 0.000 7.800 90.000 ;
      RECT 13.000 0.000 15.000 90.000 ;
      RECT 18.600 0.000 21.400 90.000 ;
      RECT 25.000 0.000 27.000 90.000 ;
      RECT 32.200 0.000 34.200 90.000 ;
      RECT 37.800 0.000 40.000 90.000 ;
  END
END serdes_x4

END LIBRARY
