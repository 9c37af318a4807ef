VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO redbox
  FOREIGN redbox 0 0 ;
  CLASS BLOCK ;
  SIZE 2965.92 BY 2320.92 ;
  PIN IOVDD
    DIRECTION INPUT ;
    USE POWER ;
    PORT
      LAYER TopMetal2 ;
        RECT  2825 1671 2895 1741 ;
    END
    PORT
      LAYER TopMetal2 ;
        RECT  2544 2180 2614 2250 ;
    END
    PORT
      LAYER TopMetal2 ;
        RECT  2194 70 2264 140 ;
    END
    PORT
      LAYER TopMetal2 ;
        RECT  70 1083 140 1153 ;
    END
  END IOVDD
  PIN IOVSS
    DIRECTION INPUT ;
    USE GROUND ;
    PORT
      LAYER TopMetal2 ;
        RECT  2825 1755 2895 1825 ;
    END
    PORT
      LAYER TopMetal2 ;
        RECT  351 2180 421 2250 ;
    END
    PORT
      LAYER TopMetal2 ;
        RECT  700 70 770 140 ;
    END
    PORT
      LAYER TopMetal2 ;
        RECT  70 1167 140 1237 ;
    END
  END IOVSS
  PIN VDD
    DIRECTION INPUT ;
    USE POWER ;
    PORT
      LAYER TopMetal2 ;
        RECT  2825 1419 2895 1489 ;
    END
    PORT
      LAYER TopMetal2 ;
        RECT  2825 1839 2895 1909 ;
    END
    PORT
      LAYER TopMetal2 ;
        RECT  1125 2180 1195 2250 ;
    END
    PORT
      LAYER TopMetal2 ;
        RECT  2286 2180 2356 2250 ;
    END
    PORT
      LAYER TopMetal2 ;
        RECT  534 70 604 140 ;
    END
    PORT
      LAYER TopMetal2 ;
        RECT  2360 70 2430 140 ;
    END
    PORT
      LAYER TopMetal2 ;
        RECT  70 411 140 481 ;
    END
    PORT
      LAYER TopMetal2 ;
        RECT  70 1839 140 1909 ;
    END
  END VDD
  PIN VSS
    DIRECTION INPUT ;
    USE GROUND ;
    PORT
      LAYER TopMetal2 ;
        RECT  2825 1503 2895 1573 ;
    END
    PORT
      LAYER TopMetal2 ;
        RECT  2825 1923 2895 1993 ;
    END
    PORT
      LAYER TopMetal2 ;
        RECT  480 2180 550 2250 ;
    END
    PORT
      LAYER TopMetal2 ;
        RECT  2415 2180 2485 2250 ;
    END
    PORT
      LAYER TopMetal2 ;
        RECT  368 70 438 140 ;
    END
    PORT
      LAYER TopMetal2 ;
        RECT  2526 70 2596 140 ;
    END
    PORT
      LAYER TopMetal2 ;
        RECT  70 327 140 397 ;
    END
    PORT
      LAYER TopMetal2 ;
        RECT  70 1923 140 1993 ;
    END
  END VSS
  PIN core_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT  1383 2177 1453 2180 ;
    END
  END core_clk
  PIN mii_a_rx_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT  140 1251 143 1321 ;
    END
  END mii_a_rx_clk
  PIN mii_a_rx_dv
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT  140 1671 143 1741 ;
    END
  END mii_a_rx_dv
  PIN mii_a_rx_er
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT  140 1755 143 1825 ;
    END
  END mii_a_rx_er
  PIN mii_a_rxd[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT  140 1335 143 1405 ;
    END
  END mii_a_rxd[0]
  PIN mii_a_rxd[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT  140 1419 143 1489 ;
    END
  END mii_a_rxd[1]
  PIN mii_a_rxd[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT  140 1503 143 1573 ;
    END
  END mii_a_rxd[2]
  PIN mii_a_rxd[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT  140 1587 143 1657 ;
    END
  END mii_a_rxd[3]
  PIN mii_a_tx_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT  140 495 143 565 ;
    END
  END mii_a_tx_clk
  PIN mii_a_tx_en
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT  140 915 143 985 ;
    END
  END mii_a_tx_en
  PIN mii_a_tx_er
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT  140 999 143 1069 ;
    END
  END mii_a_tx_er
  PIN mii_a_txd[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT  140 579 143 649 ;
    END
  END mii_a_txd[0]
  PIN mii_a_txd[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT  140 663 143 733 ;
    END
  END mii_a_txd[1]
  PIN mii_a_txd[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT  140 747 143 817 ;
    END
  END mii_a_txd[2]
  PIN mii_a_txd[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT  140 831 143 901 ;
    END
  END mii_a_txd[3]
  PIN mii_b_rx_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT  2822 915 2825 985 ;
    END
  END mii_b_rx_clk
  PIN mii_b_rx_dv
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT  2822 1335 2825 1405 ;
    END
  END mii_b_rx_dv
  PIN mii_b_rx_er
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT  2822 1587 2825 1657 ;
    END
  END mii_b_rx_er
  PIN mii_b_rxd[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT  2822 999 2825 1069 ;
    END
  END mii_b_rxd[0]
  PIN mii_b_rxd[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT  2822 1083 2825 1153 ;
    END
  END mii_b_rxd[1]
  PIN mii_b_rxd[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT  2822 1167 2825 1237 ;
    END
  END mii_b_rxd[2]
  PIN mii_b_rxd[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT  2822 1251 2825 1321 ;
    END
  END mii_b_rxd[3]
  PIN mii_b_tx_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT  2822 327 2825 397 ;
    END
  END mii_b_tx_clk
  PIN mii_b_tx_en
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT  2822 747 2825 817 ;
    END
  END mii_b_tx_en
  PIN mii_b_tx_er
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT  2822 831 2825 901 ;
    END
  END mii_b_tx_er
  PIN mii_b_txd[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT  2822 411 2825 481 ;
    END
  END mii_b_txd[0]
  PIN mii_b_txd[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT  2822 495 2825 565 ;
    END
  END mii_b_txd[1]
  PIN mii_b_txd[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT  2822 579 2825 649 ;
    END
  END mii_b_txd[2]
  PIN mii_b_txd[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT  2822 663 2825 733 ;
    END
  END mii_b_txd[3]
  PIN rmii_c_crs_dv
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT  1032 140 1102 143 ;
    END
  END rmii_c_crs_dv
  PIN rmii_c_ref_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT  866 140 936 143 ;
    END
  END rmii_c_ref_clk
  PIN rmii_c_rx_er
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT  1530 140 1600 143 ;
    END
  END rmii_c_rx_er
  PIN rmii_c_rxd[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT  1198 140 1268 143 ;
    END
  END rmii_c_rxd[0]
  PIN rmii_c_rxd[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT  1364 140 1434 143 ;
    END
  END rmii_c_rxd[1]
  PIN rmii_c_tx_en
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT  1696 140 1766 143 ;
    END
  END rmii_c_tx_en
  PIN rmii_c_txd[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT  1862 140 1932 143 ;
    END
  END rmii_c_txd[0]
  PIN rmii_c_txd[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT  2028 140 2098 143 ;
    END
  END rmii_c_txd[1]
  PIN rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT  1512 2177 1582 2180 ;
    END
  END rst_n
  PIN scan_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT  1254 2177 1324 2180 ;
    END
  END scan_en
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT  609 2177 679 2180 ;
    END
  END scan_in[0]
  PIN scan_in[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT  738 2177 808 2180 ;
    END
  END scan_in[1]
  PIN scan_in[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT  867 2177 937 2180 ;
    END
  END scan_in[2]
  PIN scan_in[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT  996 2177 1066 2180 ;
    END
  END scan_in[3]
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT  1770 2177 1840 2180 ;
    END
  END scan_out[0]
  PIN scan_out[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT  1899 2177 1969 2180 ;
    END
  END scan_out[1]
  PIN scan_out[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT  2028 2177 2098 2180 ;
    END
  END scan_out[2]
  PIN scan_out[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT  2157 2177 2227 2180 ;
    END
  END scan_out[3]
  PIN test_mode
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT  1641 2177 1711 2180 ;
    END
  END test_mode
  OBS
    LAYER Metal1 ;
     RECT  70 70 2895 1661.82 ;
     RECT  70 1961.82 2895 2250 ;
     RECT  70 1661.82 2305.92 1961.82 ;
     RECT  2605.92 1661.82 2895 1961.82 ;
    LAYER Via1 ;
     RECT  70 70 2895 1661.82 ;
     RECT  70 1961.82 2895 2250 ;
     RECT  70 1661.82 2305.92 1961.82 ;
     RECT  2605.92 1661.82 2895 1961.82 ;
    LAYER Metal2 ;
     RECT  70 70 2895 1661.82 ;
     RECT  70 1961.82 2895 2250 ;
     RECT  70 1661.82 2305.92 1961.82 ;
     RECT  2605.92 1661.82 2895 1961.82 ;
    LAYER Via2 ;
     RECT  70 70 2895 1661.82 ;
     RECT  70 1961.82 2895 2250 ;
     RECT  70 1661.82 2305.92 1961.82 ;
     RECT  2605.92 1661.82 2895 1961.82 ;
    LAYER Metal3 ;
     RECT  70 70 2895 1661.82 ;
     RECT  70 1961.82 2895 2250 ;
     RECT  70 1661.82 2305.92 1961.82 ;
     RECT  2605.92 1661.82 2895 1961.82 ;
    LAYER Via3 ;
     RECT  70 70 2895 1661.82 ;
     RECT  70 1961.82 2895 2250 ;
     RECT  70 1661.82 2305.92 1961.82 ;
     RECT  2605.92 1661.82 2895 1961.82 ;
    LAYER Metal4 ;
     RECT  70 70 2895 1661.82 ;
     RECT  70 1961.82 2895 2250 ;
     RECT  70 1661.82 2305.92 1961.82 ;
     RECT  2605.92 1661.82 2895 1961.82 ;
    LAYER Via4 ;
     RECT  70 70 2895 1661.82 ;
     RECT  70 1961.82 2895 2250 ;
     RECT  70 1661.82 2305.92 1961.82 ;
     RECT  2605.92 1661.82 2895 1961.82 ;
    LAYER Metal5 ;
     RECT  70 70 2895 1661.82 ;
     RECT  70 1961.82 2895 2250 ;
     RECT  70 1661.82 2305.92 1961.82 ;
     RECT  2605.92 1661.82 2895 1961.82 ;
    LAYER TopVia1 ;
     RECT  70 70 2895 2250 ;
    LAYER TopMetal1 ;
     RECT  70 70 2895 2250 ;
    LAYER TopVia2 ;
     RECT  70 70 2895 2250 ;
    LAYER TopMetal2 ;
     RECT  70 70 2895 2250 ;
  END
END redbox
END LIBRARY
