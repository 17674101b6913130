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
      RECT 0.000 0.000 0.936 0.216 ;
      RECT 1.008 0.000 1.224 0.216 ;
      RECT 1.296 0.000 1.512 0.216 ;
      RECT 1.584 0.000 1.800 0.216 ;
      RECT 1.872 0.000 2.088 0.216 ;
      RECT 2.160 0.000 2.376 0.216 ;
      RECT 2.448 0.000 2.664 0.216 ;
      RECT 2.736 0.000 2.952 0.216 ;
      RECT 3.024 0.000 3.240 0.216 ;
      RECT 3.312 0.000 3.528 0.216 ;
      RECT 3.600 0.000 3.816 0.216 ;
      RECT 3.888 0.000 4.104 0.216 ;
      RECT 4.176 0.000 4.392 0.216 ;
      RECT 4.464 0.000 4.680 0.216 ;
      RECT 4.752 0.000 4.968 0.216 ;
      RECT 5.040 0.000 5.256 0.216 ;
      RECT 5.328 0.000 5.544 0.216 ;
      RECT 5.616 0.000 5.832 0.216 ;
      RECT 5.904 0.000 6.120 0.216 ;
      RECT 6.192 0.000 6.408 0.216 ;
      RECT 6.480 0.000 6.696 0.216 ;
      RECT 6.768 0.000 6.984 0.216 ;
      RECT 7.056 0.000 7.272 0.216 ;
      RECT 7.344 0.000 7.560 0.216 ;
      RECT 7.632 0.000 7.848 0.216 ;
      RECT 7.920 0.000 8.136 0.216 ;
      RECT 8.208 0.000 8.424 0.216 ;
      RECT 8.496 0.000 8.712 0.216 ;
      RECT 8.784 0.000 9.000 0.216 ;
      RECT 9.072 0.000 9.288 0.216 ;
      RECT 9.360 0.000 9.576 0.216 ;
      RECT 9.648 0.000 9.864 0.216 ;
      RECT 9.936 0.000 10.152 0.216 ;
      RECT 10.224 0.000 10.440 0.216 ;
      RECT 10.512 0.000 10.728 0.216 ;
      RECT 10.800 0.000 11.016 0.216 ;
      RECT 11.088 0.000 11.304 0.216 ;
      RECT 11.376 0.000 11.592 0.216 ;
      RECT 11.664 0.000 11.880 0.216 ;
      RECT 11.952 0.000 12.168 0.216 ;
      RECT 12.240 0.000 12.456 0.216 ;
      RECT 12.528 0.000 12.744 0.216 ;
      RECT 12.816 0.000 13.032 0.216 ;
      RECT 13.104 0.000 13.320 0.216 ;
      RECT 13.392 0.000 13.608 0.216 ;
      RECT 13.680 0.000 13.896 0.216 ;
      RECT 13.968 0.000 14.184 0.216 ;
      RECT 14.256 0.000 14.472 0.216 ;
      RECT 14.544 0.000 14.760 0.216 ;
      RECT 14.832 0.000 15.048 0.216 ;
      RECT 15.120 0.000 15.336 0.216 ;
      RECT 15.408 0.000 15.624 0.216 ;
      RECT 15.696 0.000 15.912 0.216 ;
      RECT 15.984 0.000 16.200 0.216 ;
      RECT 16.272 0.000 16.488 0.216 ;
      RECT 16.560 0.000 16.776 0.216 ;
      RECT 16.848 0.000 17.064 0.216 ;
      RECT 17.136 0.000 17.352 0.216 ;
      RECT 17.424 0.000 17.640 0.216 ;
      RECT 17.712 0.000 17.928 0.216 ;
      RECT 18.000 0.000 18.216 0.216 ;
      RECT 18.288 0.000 18.504 0.216 ;
      RECT 18.576 0.000 18.792 0.216 ;
      RECT 18.864 0.000 19.080 0.216 ;
      RECT 19.152 0.000 19.368 0.216 ;
      RECT 19.440 0.000 19.656 0.216 ;
      RECT 19.728 0.000 19.944 0.216 ;
      RECT 20.016 0.000 20.232 0.216 ;
      RECT 20.304 0.000 20.520 0.216 ;
      RECT 20.592 0.000 20.808 0.216 ;
      RECT 20.880 0.000 21.096 0.216 ;
      RECT 21.168 0.000 21.384 0.216 ;
      RECT 21.456 0.000 21.672 0.216 ;
      RECT 21.744 0.000 21.960 0.216 ;
      RECT 22.032 0.000 22.248 0.216 ;
      RECT 22.320 0.000 22.536 0.216 ;
      RECT 22.608 0.000 22.824 0.216 ;
      RECT 22.896 0.000 23.112 0.216 ;
      RECT 23.184 0.000 23.400 0.216 ;
      RECT 23.472 0.000 23.688 0.216 ;
      RECT 23.760 0.000 23.976 0.216 ;
      RECT 24.048 0.000 24.264 0.216 ;
      RECT 24.336 0.000 24.552 0.216 ;
      RECT 24.624 0.000 24.840 0.216 ;
      RECT 24.912 0.000 25.128 0.216 ;
      RECT 25.200 0.000 25.416 0.216 ;
      RECT 25.488 0.000 25.704 0.216 ;
      RECT 25.776 0.000 25.992 0.216 ;
      RECT 26.064 0.000 26.280 0.216 ;
      RECT 26.352 0.000 26.568 0.216 ;
      RECT 26.640 0.000 26.856 0.216 ;
      RECT 26.928 0.000 27.144 0.216 ;
      RECT 27.216 0.000 27.432 0.216 ;
      RECT 27.504 0.000 27.720 0.216 ;
      RECT 27.792 0.000 28.008 0.216 ;
      RECT 28.080 0.000 28.296 0.216 ;
      RECT 28.368 0.000 28.584 0.216 ;
      RECT 28.656 0.000 28.872 0.216 ;
      RECT 28.944 0.000 29.160 0.216 ;
      RECT 29.232 0.000 29.448 0.216 ;
      RECT 29.520 0.000 29.736 0.216 ;
      RECT 29.808 0.000 30.024 0.216 ;
      RECT 30.096 0.000 30.312 0.216 ;
      RECT 30.384 0.000 30.600 0.216 ;
      RECT 30.672 0.000 30.888 0.216 ;
      RECT 30.960 0.000 31.176 0.216 ;
      RECT 31.248 0.000 31.464 0.216 ;
      RECT 31.536 0.000 31.752 0.216 ;
      RECT 31.824 0.000 32.040 0.216 ;
      RECT 32.112 0.000 32.328 0.216 ;
      RECT 32.400 0.000 32.616 0.216 ;
      RECT 32.688 0.000 32.904 0.216 ;
      RECT 32.976 0.000 33.192 0.216 ;
      RECT 33.264 0.000 33.480 0.216 ;
      RECT 33.552 0.000 33.768 0.216 ;
      RECT 33.840 0.000 34.056 0.216 ;
      RECT 34.128 0.000 34.344 0.216 ;
      RECT 34.416 0.000 34.632 0.216 ;
      RECT 34.704 0.000 34.920 0.216 ;
      RECT 34.992 0.000 35.208 0.216 ;
      RECT 35.280 0.000 35.496 0.216 ;
      RECT 35.568 0.000 35.784 0.216 ;
      RECT 35.856 0.000 36.072 0.216 ;
      RECT 36.144 0.000 36.360 0.216 ;
      RECT 36.432 0.000 36.648 0.216 ;
      RECT 36.720 0.000 36.936 0.216 ;
      RECT 37.008 0.000 37.224 0.216 ;
      RECT 37.296 0.000 37.512 0.216 ;
      RECT 37.584 0.000 37.800 0.216 ;
      RECT 37.872 0.000 38.088 0.216 ;
      RECT 38.160 0.000 38.376 0.216 ;
      RECT 38.448 0.000 38.664 0.216 ;
      RECT 38.736 0.000 38.952 0.216 ;
      RECT 39.024 0.000 40.000 0.216 ;
    LAYER M6 ;
      RECT 0.000 0.000 40.000 90.000 ;
    LAYER M7 ;
      RECT 0.000 0.000 40.000 90.000 ;
    LAYER M8 ;
      RECT 0.000 0.000 40.000 90.000 ;
    LAYER M9 ;
      RECT 0.000 0.000 3.000 90.000 ;
      RECT 5.000 0.000 8.600 90.000 ;
      RECT 12.200 0.000 15.800 90.000 ;
      RECT 17.800 0.000 22.200 90.000 ;
      RECT 24.200 0.000 27.800 90.000 ;
      RECT 31.400 0.000 35.000 90.000 ;
      RECT 37.000 0.000 40.000 90.000 ;
  END
END serdes_x4

END LIBRARY
