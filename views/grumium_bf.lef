VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO grumium_bf
  FOREIGN grumium_bf 0 0 ;
  CLASS BLOCK ;
  SIZE 262.116 BY 165.24 ;
  PIN cfg_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  130.56 0 130.584 0.2 ;
    END
  END cfg_clk
  PIN cfg_rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  132.528 0 132.552 0.2 ;
    END
  END cfg_rst_n
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  129.552 0 129.576 0.2 ;
    END
  END clk
  PIN emit_start
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  138.048 0 138.072 0.2 ;
    END
  END emit_start
  PIN m_bf_tlast
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  261.916 157.344 262.116 157.368 ;
    END
  END m_bf_tlast
  PIN m_bf_tready
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  261.916 161.904 262.116 161.928 ;
    END
  END m_bf_tready
  PIN m_bf_tvalid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  261.916 159.6 262.116 159.624 ;
    END
  END m_bf_tvalid
  PIN rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  131.568 0 131.592 0.2 ;
    END
  END rst_n
  PIN s_axil_araddr[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  23.856 0 23.88 0.2 ;
    END
  END s_axil_araddr[0]
  PIN s_axil_araddr[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  33.456 0 33.48 0.2 ;
    END
  END s_axil_araddr[10]
  PIN s_axil_araddr[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  34.416 0 34.44 0.2 ;
    END
  END s_axil_araddr[11]
  PIN s_axil_araddr[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  24.816 0 24.84 0.2 ;
    END
  END s_axil_araddr[1]
  PIN s_axil_araddr[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  25.776 0 25.8 0.2 ;
    END
  END s_axil_araddr[2]
  PIN s_axil_araddr[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  26.736 0 26.76 0.2 ;
    END
  END s_axil_araddr[3]
  PIN s_axil_araddr[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  27.696 0 27.72 0.2 ;
    END
  END s_axil_araddr[4]
  PIN s_axil_araddr[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  28.656 0 28.68 0.2 ;
    END
  END s_axil_araddr[5]
  PIN s_axil_araddr[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  29.616 0 29.64 0.2 ;
    END
  END s_axil_araddr[6]
  PIN s_axil_araddr[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  30.576 0 30.6 0.2 ;
    END
  END s_axil_araddr[7]
  PIN s_axil_araddr[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  31.536 0 31.56 0.2 ;
    END
  END s_axil_araddr[8]
  PIN s_axil_araddr[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  32.496 0 32.52 0.2 ;
    END
  END s_axil_araddr[9]
  PIN s_axil_arready
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  35.328 0 35.352 0.2 ;
    END
  END s_axil_arready
  PIN s_axil_arvalid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  36.288 0 36.312 0.2 ;
    END
  END s_axil_arvalid
  PIN s_axil_awaddr[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  37.248 0 37.272 0.2 ;
    END
  END s_axil_awaddr[0]
  PIN s_axil_awaddr[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  46.848 0 46.872 0.2 ;
    END
  END s_axil_awaddr[10]
  PIN s_axil_awaddr[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  47.808 0 47.832 0.2 ;
    END
  END s_axil_awaddr[11]
  PIN s_axil_awaddr[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  38.208 0 38.232 0.2 ;
    END
  END s_axil_awaddr[1]
  PIN s_axil_awaddr[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  39.168 0 39.192 0.2 ;
    END
  END s_axil_awaddr[2]
  PIN s_axil_awaddr[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  40.128 0 40.152 0.2 ;
    END
  END s_axil_awaddr[3]
  PIN s_axil_awaddr[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  41.088 0 41.112 0.2 ;
    END
  END s_axil_awaddr[4]
  PIN s_axil_awaddr[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  42.048 0 42.072 0.2 ;
    END
  END s_axil_awaddr[5]
  PIN s_axil_awaddr[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  43.008 0 43.032 0.2 ;
    END
  END s_axil_awaddr[6]
  PIN s_axil_awaddr[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  43.968 0 43.992 0.2 ;
    END
  END s_axil_awaddr[7]
  PIN s_axil_awaddr[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  44.928 0 44.952 0.2 ;
    END
  END s_axil_awaddr[8]
  PIN s_axil_awaddr[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  45.888 0 45.912 0.2 ;
    END
  END s_axil_awaddr[9]
  PIN s_axil_awready
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  48.768 0 48.792 0.2 ;
    END
  END s_axil_awready
  PIN s_axil_awvalid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  49.728 0 49.752 0.2 ;
    END
  END s_axil_awvalid
  PIN s_axil_bready
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  50.688 0 50.712 0.2 ;
    END
  END s_axil_bready
  PIN s_axil_bresp[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  51.648 0 51.672 0.2 ;
    END
  END s_axil_bresp[0]
  PIN s_axil_rresp[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  86.208 0 86.232 0.2 ;
    END
  END s_axil_rresp[0]
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  138.864 165.04 138.888 165.24 ;
    END
  END scan_out[0]
  PIN scan_out[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  216.96 165.04 216.984 165.24 ;
    END
  END scan_out[10]
  PIN scan_out[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  224.784 165.04 224.808 165.24 ;
    END
  END scan_out[11]
  PIN scan_out[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  232.608 165.04 232.632 165.24 ;
    END
  END scan_out[12]
  PIN scan_out[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  240.432 165.04 240.456 165.24 ;
    END
  END scan_out[13]
  PIN scan_out[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  248.208 165.04 248.232 165.24 ;
    END
  END scan_out[14]
  PIN scan_out[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  256.032 165.04 256.056 165.24 ;
    END
  END scan_out[15]
  PIN scan_out[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  146.688 165.04 146.712 165.24 ;
    END
  END scan_out[1]
  PIN scan_out[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  154.464 165.04 154.488 165.24 ;
    END
  END scan_out[2]
  PIN scan_out[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  162.288 165.04 162.312 165.24 ;
    END
  END scan_out[3]
  PIN scan_out[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  170.112 165.04 170.136 165.24 ;
    END
  END scan_out[4]
  PIN scan_out[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  177.936 165.04 177.96 165.24 ;
    END
  END scan_out[5]
  PIN scan_out[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  185.712 165.04 185.736 165.24 ;
    END
  END scan_out[6]
  PIN scan_out[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  193.536 165.04 193.56 165.24 ;
    END
  END scan_out[7]
  PIN scan_out[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  201.36 165.04 201.384 165.24 ;
    END
  END scan_out[8]
  PIN scan_out[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  209.184 165.04 209.208 165.24 ;
    END
  END scan_out[9]
  PIN s_axil_bvalid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  53.568 0 53.592 0.2 ;
    END
  END s_axil_bvalid
  PIN s_axil_rready
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  85.248 0 85.272 0.2 ;
    END
  END s_axil_rready
  PIN s_axil_rvalid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  88.128 0 88.152 0.2 ;
    END
  END s_axil_rvalid
  PIN s_axil_wdata[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  89.088 0 89.112 0.2 ;
    END
  END s_axil_wdata[0]
  PIN s_axil_wdata[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  98.688 0 98.712 0.2 ;
    END
  END s_axil_wdata[10]
  PIN s_axil_wdata[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  99.648 0 99.672 0.2 ;
    END
  END s_axil_wdata[11]
  PIN s_axil_wdata[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  100.608 0 100.632 0.2 ;
    END
  END s_axil_wdata[12]
  PIN s_axil_wdata[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  101.52 0 101.544 0.2 ;
    END
  END s_axil_wdata[13]
  PIN s_axil_wdata[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  102.48 0 102.504 0.2 ;
    END
  END s_axil_wdata[14]
  PIN s_axil_wdata[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  103.44 0 103.464 0.2 ;
    END
  END s_axil_wdata[15]
  PIN s_axil_wdata[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  104.4 0 104.424 0.2 ;
    END
  END s_axil_wdata[16]
  PIN s_axil_wdata[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  105.36 0 105.384 0.2 ;
    END
  END s_axil_wdata[17]
  PIN s_axil_wdata[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  106.32 0 106.344 0.2 ;
    END
  END s_axil_wdata[18]
  PIN s_axil_wdata[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  107.28 0 107.304 0.2 ;
    END
  END s_axil_wdata[19]
  PIN s_axil_wdata[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  90.048 0 90.072 0.2 ;
    END
  END s_axil_wdata[1]
  PIN s_axil_wdata[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  108.24 0 108.264 0.2 ;
    END
  END s_axil_wdata[20]
  PIN s_axil_wdata[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  109.2 0 109.224 0.2 ;
    END
  END s_axil_wdata[21]
  PIN s_axil_wdata[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  110.16 0 110.184 0.2 ;
    END
  END s_axil_wdata[22]
  PIN s_axil_wdata[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  111.12 0 111.144 0.2 ;
    END
  END s_axil_wdata[23]
  PIN s_axil_wdata[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  112.08 0 112.104 0.2 ;
    END
  END s_axil_wdata[24]
  PIN s_axil_wdata[25]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  113.04 0 113.064 0.2 ;
    END
  END s_axil_wdata[25]
  PIN s_axil_wdata[26]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  114 0 114.024 0.2 ;
    END
  END s_axil_wdata[26]
  PIN s_axil_wdata[27]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  114.96 0 114.984 0.2 ;
    END
  END s_axil_wdata[27]
  PIN s_axil_wdata[28]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  115.92 0 115.944 0.2 ;
    END
  END s_axil_wdata[28]
  PIN s_axil_wdata[29]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  116.88 0 116.904 0.2 ;
    END
  END s_axil_wdata[29]
  PIN s_axil_wdata[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  91.008 0 91.032 0.2 ;
    END
  END s_axil_wdata[2]
  PIN s_axil_wdata[30]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  117.84 0 117.864 0.2 ;
    END
  END s_axil_wdata[30]
  PIN s_axil_wdata[31]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  118.8 0 118.824 0.2 ;
    END
  END s_axil_wdata[31]
  PIN s_axil_wdata[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  91.968 0 91.992 0.2 ;
    END
  END s_axil_wdata[3]
  PIN s_axil_wdata[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  92.928 0 92.952 0.2 ;
    END
  END s_axil_wdata[4]
  PIN s_axil_wdata[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  93.888 0 93.912 0.2 ;
    END
  END s_axil_wdata[5]
  PIN s_axil_wdata[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  94.848 0 94.872 0.2 ;
    END
  END s_axil_wdata[6]
  PIN s_axil_wdata[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  95.808 0 95.832 0.2 ;
    END
  END s_axil_wdata[7]
  PIN s_axil_wdata[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  96.768 0 96.792 0.2 ;
    END
  END s_axil_wdata[8]
  PIN s_axil_wdata[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  97.728 0 97.752 0.2 ;
    END
  END s_axil_wdata[9]
  PIN s_axil_wready
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  119.76 0 119.784 0.2 ;
    END
  END s_axil_wready
  PIN s_axil_wstrb[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  120.72 0 120.744 0.2 ;
    END
  END s_axil_wstrb[0]
  PIN s_axil_wstrb[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  121.68 0 121.704 0.2 ;
    END
  END s_axil_wstrb[1]
  PIN s_axil_wstrb[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  122.64 0 122.664 0.2 ;
    END
  END s_axil_wstrb[2]
  PIN s_axil_wstrb[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  123.6 0 123.624 0.2 ;
    END
  END s_axil_wstrb[3]
  PIN s_axil_wvalid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  124.56 0 124.584 0.2 ;
    END
  END s_axil_wvalid
  PIN s_echo_tdata[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 3.264 0.2 3.288 ;
    END
  END s_echo_tdata[0]
  PIN s_echo_tdata[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 25.632 0.2 25.656 ;
    END
  END s_echo_tdata[10]
  PIN s_echo_tdata[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 27.84 0.2 27.864 ;
    END
  END s_echo_tdata[11]
  PIN s_echo_tdata[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 30.096 0.2 30.12 ;
    END
  END s_echo_tdata[12]
  PIN s_echo_tdata[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 32.304 0.2 32.328 ;
    END
  END s_echo_tdata[13]
  PIN s_echo_tdata[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 34.56 0.2 34.584 ;
    END
  END s_echo_tdata[14]
  PIN s_echo_tdata[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 36.768 0.2 36.792 ;
    END
  END s_echo_tdata[15]
  PIN s_echo_tdata[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 39.024 0.2 39.048 ;
    END
  END s_echo_tdata[16]
  PIN s_echo_tdata[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 41.28 0.2 41.304 ;
    END
  END s_echo_tdata[17]
  PIN s_echo_tdata[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 43.488 0.2 43.512 ;
    END
  END s_echo_tdata[18]
  PIN s_echo_tdata[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 45.744 0.2 45.768 ;
    END
  END s_echo_tdata[19]
  PIN s_echo_tdata[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 5.52 0.2 5.544 ;
    END
  END s_echo_tdata[1]
  PIN s_echo_tdata[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 47.952 0.2 47.976 ;
    END
  END s_echo_tdata[20]
  PIN s_echo_tdata[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 50.208 0.2 50.232 ;
    END
  END s_echo_tdata[21]
  PIN s_echo_tdata[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 52.416 0.2 52.44 ;
    END
  END s_echo_tdata[22]
  PIN s_echo_tdata[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 54.672 0.2 54.696 ;
    END
  END s_echo_tdata[23]
  PIN s_echo_tdata[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 56.928 0.2 56.952 ;
    END
  END s_echo_tdata[24]
  PIN s_echo_tdata[25]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 59.136 0.2 59.16 ;
    END
  END s_echo_tdata[25]
  PIN s_echo_tdata[26]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 61.392 0.2 61.416 ;
    END
  END s_echo_tdata[26]
  PIN s_echo_tdata[27]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 63.6 0.2 63.624 ;
    END
  END s_echo_tdata[27]
  PIN s_echo_tdata[28]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 65.856 0.2 65.88 ;
    END
  END s_echo_tdata[28]
  PIN s_echo_tdata[29]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 68.064 0.2 68.088 ;
    END
  END s_echo_tdata[29]
  PIN s_echo_tdata[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 7.728 0.2 7.752 ;
    END
  END s_echo_tdata[2]
  PIN s_echo_tdata[30]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 70.32 0.2 70.344 ;
    END
  END s_echo_tdata[30]
  PIN s_echo_tdata[31]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 72.528 0.2 72.552 ;
    END
  END s_echo_tdata[31]
  PIN s_echo_tdata[32]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 74.784 0.2 74.808 ;
    END
  END s_echo_tdata[32]
  PIN s_echo_tdata[33]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 77.04 0.2 77.064 ;
    END
  END s_echo_tdata[33]
  PIN s_echo_tdata[34]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 79.248 0.2 79.272 ;
    END
  END s_echo_tdata[34]
  PIN s_echo_tdata[35]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 81.504 0.2 81.528 ;
    END
  END s_echo_tdata[35]
  PIN s_echo_tdata[36]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 83.712 0.2 83.736 ;
    END
  END s_echo_tdata[36]
  PIN s_echo_tdata[37]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 85.968 0.2 85.992 ;
    END
  END s_echo_tdata[37]
  PIN s_echo_tdata[38]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 88.176 0.2 88.2 ;
    END
  END s_echo_tdata[38]
  PIN s_echo_tdata[39]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 90.432 0.2 90.456 ;
    END
  END s_echo_tdata[39]
  PIN s_echo_tdata[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 9.984 0.2 10.008 ;
    END
  END s_echo_tdata[3]
  PIN s_echo_tdata[40]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 92.688 0.2 92.712 ;
    END
  END s_echo_tdata[40]
  PIN s_echo_tdata[41]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 94.896 0.2 94.92 ;
    END
  END s_echo_tdata[41]
  PIN s_echo_tdata[42]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 97.152 0.2 97.176 ;
    END
  END s_echo_tdata[42]
  PIN s_echo_tdata[43]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 99.36 0.2 99.384 ;
    END
  END s_echo_tdata[43]
  PIN s_echo_tdata[44]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 101.616 0.2 101.64 ;
    END
  END s_echo_tdata[44]
  PIN s_echo_tdata[45]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 103.824 0.2 103.848 ;
    END
  END s_echo_tdata[45]
  PIN s_echo_tdata[46]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 106.08 0.2 106.104 ;
    END
  END s_echo_tdata[46]
  PIN s_echo_tdata[47]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 108.288 0.2 108.312 ;
    END
  END s_echo_tdata[47]
  PIN s_echo_tdata[48]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 110.544 0.2 110.568 ;
    END
  END s_echo_tdata[48]
  PIN s_echo_tdata[49]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 112.8 0.2 112.824 ;
    END
  END s_echo_tdata[49]
  PIN s_echo_tdata[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 12.192 0.2 12.216 ;
    END
  END s_echo_tdata[4]
  PIN s_echo_tdata[50]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 115.008 0.2 115.032 ;
    END
  END s_echo_tdata[50]
  PIN s_echo_tdata[51]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 117.264 0.2 117.288 ;
    END
  END s_echo_tdata[51]
  PIN s_echo_tdata[52]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 119.472 0.2 119.496 ;
    END
  END s_echo_tdata[52]
  PIN s_echo_tdata[53]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 121.728 0.2 121.752 ;
    END
  END s_echo_tdata[53]
  PIN s_echo_tdata[54]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 123.936 0.2 123.96 ;
    END
  END s_echo_tdata[54]
  PIN s_echo_tdata[55]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 126.192 0.2 126.216 ;
    END
  END s_echo_tdata[55]
  PIN s_echo_tdata[56]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 128.448 0.2 128.472 ;
    END
  END s_echo_tdata[56]
  PIN s_echo_tdata[57]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 130.656 0.2 130.68 ;
    END
  END s_echo_tdata[57]
  PIN s_echo_tdata[58]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 132.912 0.2 132.936 ;
    END
  END s_echo_tdata[58]
  PIN s_echo_tdata[59]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 135.12 0.2 135.144 ;
    END
  END s_echo_tdata[59]
  PIN s_echo_tdata[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 14.448 0.2 14.472 ;
    END
  END s_echo_tdata[5]
  PIN s_echo_tdata[60]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 137.376 0.2 137.4 ;
    END
  END s_echo_tdata[60]
  PIN s_echo_tdata[61]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 139.584 0.2 139.608 ;
    END
  END s_echo_tdata[61]
  PIN s_echo_tdata[62]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 141.84 0.2 141.864 ;
    END
  END s_echo_tdata[62]
  PIN s_echo_tdata[63]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 144.048 0.2 144.072 ;
    END
  END s_echo_tdata[63]
  PIN s_echo_tdata[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 16.656 0.2 16.68 ;
    END
  END s_echo_tdata[6]
  PIN s_echo_tdata[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 18.912 0.2 18.936 ;
    END
  END s_echo_tdata[7]
  PIN s_echo_tdata[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 21.168 0.2 21.192 ;
    END
  END s_echo_tdata[8]
  PIN s_echo_tdata[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 23.376 0.2 23.4 ;
    END
  END s_echo_tdata[9]
  PIN s_echo_tready
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 161.952 0.2 161.976 ;
    END
  END s_echo_tready
  PIN s_echo_tuser[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 146.304 0.2 146.328 ;
    END
  END s_echo_tuser[0]
  PIN s_echo_tuser[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 148.56 0.2 148.584 ;
    END
  END s_echo_tuser[1]
  PIN s_echo_tuser[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 150.768 0.2 150.792 ;
    END
  END s_echo_tuser[2]
  PIN s_echo_tuser[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 153.024 0.2 153.048 ;
    END
  END s_echo_tuser[3]
  PIN s_echo_tuser[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 155.232 0.2 155.256 ;
    END
  END s_echo_tuser[4]
  PIN s_echo_tuser[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 157.488 0.2 157.512 ;
    END
  END s_echo_tuser[5]
  PIN s_echo_tvalid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 159.696 0.2 159.72 ;
    END
  END s_echo_tvalid
  PIN scan_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  6.048 165.04 6.072 165.24 ;
    END
  END scan_en
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  13.872 165.04 13.896 165.24 ;
    END
  END scan_in[0]
  PIN scan_in[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  91.968 165.04 91.992 165.24 ;
    END
  END scan_in[10]
  PIN scan_in[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  99.792 165.04 99.816 165.24 ;
    END
  END scan_in[11]
  PIN scan_in[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  107.616 165.04 107.64 165.24 ;
    END
  END scan_in[12]
  PIN scan_in[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  115.44 165.04 115.464 165.24 ;
    END
  END scan_in[13]
  PIN scan_in[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  123.216 165.04 123.24 165.24 ;
    END
  END scan_in[14]
  PIN scan_in[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  131.04 165.04 131.064 165.24 ;
    END
  END scan_in[15]
  PIN scan_in[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  21.696 165.04 21.72 165.24 ;
    END
  END scan_in[1]
  PIN scan_in[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  29.472 165.04 29.496 165.24 ;
    END
  END scan_in[2]
  PIN scan_in[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  37.296 165.04 37.32 165.24 ;
    END
  END scan_in[3]
  PIN scan_in[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  45.12 165.04 45.144 165.24 ;
    END
  END scan_in[4]
  PIN scan_in[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  52.944 165.04 52.968 165.24 ;
    END
  END scan_in[5]
  PIN scan_in[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  60.72 165.04 60.744 165.24 ;
    END
  END scan_in[6]
  PIN scan_in[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  68.544 165.04 68.568 165.24 ;
    END
  END scan_in[7]
  PIN scan_in[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  76.368 165.04 76.392 165.24 ;
    END
  END scan_in[8]
  PIN scan_in[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  84.192 165.04 84.216 165.24 ;
    END
  END scan_in[9]
  PIN m_bf_tdata[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  261.916 83.76 262.116 83.784 ;
    END
  END m_bf_tdata[0]
  PIN m_bf_tdata[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  261.916 106.752 262.116 106.776 ;
    END
  END m_bf_tdata[10]
  PIN m_bf_tdata[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  261.916 109.056 262.116 109.08 ;
    END
  END m_bf_tdata[11]
  PIN m_bf_tdata[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  261.916 111.36 262.116 111.384 ;
    END
  END m_bf_tdata[12]
  PIN m_bf_tdata[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  261.916 113.664 262.116 113.688 ;
    END
  END m_bf_tdata[13]
  PIN m_bf_tdata[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  261.916 115.92 262.116 115.944 ;
    END
  END m_bf_tdata[14]
  PIN m_bf_tdata[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  261.916 118.224 262.116 118.248 ;
    END
  END m_bf_tdata[15]
  PIN m_bf_tdata[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  261.916 120.528 262.116 120.552 ;
    END
  END m_bf_tdata[16]
  PIN m_bf_tdata[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  261.916 122.832 262.116 122.856 ;
    END
  END m_bf_tdata[17]
  PIN m_bf_tdata[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  261.916 125.136 262.116 125.16 ;
    END
  END m_bf_tdata[18]
  PIN m_bf_tdata[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  261.916 127.44 262.116 127.464 ;
    END
  END m_bf_tdata[19]
  PIN m_bf_tdata[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  261.916 86.064 262.116 86.088 ;
    END
  END m_bf_tdata[1]
  PIN m_bf_tdata[20]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  261.916 129.744 262.116 129.768 ;
    END
  END m_bf_tdata[20]
  PIN m_bf_tdata[21]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  261.916 132.048 262.116 132.072 ;
    END
  END m_bf_tdata[21]
  PIN m_bf_tdata[22]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  261.916 134.352 262.116 134.376 ;
    END
  END m_bf_tdata[22]
  PIN m_bf_tdata[23]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  261.916 136.608 262.116 136.632 ;
    END
  END m_bf_tdata[23]
  PIN m_bf_tdata[24]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  261.916 138.912 262.116 138.936 ;
    END
  END m_bf_tdata[24]
  PIN m_bf_tdata[25]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  261.916 141.216 262.116 141.24 ;
    END
  END m_bf_tdata[25]
  PIN m_bf_tdata[26]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  261.916 143.52 262.116 143.544 ;
    END
  END m_bf_tdata[26]
  PIN m_bf_tdata[27]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  261.916 145.824 262.116 145.848 ;
    END
  END m_bf_tdata[27]
  PIN m_bf_tdata[28]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  261.916 148.128 262.116 148.152 ;
    END
  END m_bf_tdata[28]
  PIN m_bf_tdata[29]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  261.916 150.432 262.116 150.456 ;
    END
  END m_bf_tdata[29]
  PIN m_bf_tdata[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  261.916 88.368 262.116 88.392 ;
    END
  END m_bf_tdata[2]
  PIN m_bf_tdata[30]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  261.916 152.736 262.116 152.76 ;
    END
  END m_bf_tdata[30]
  PIN m_bf_tdata[31]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  261.916 155.04 262.116 155.064 ;
    END
  END m_bf_tdata[31]
  PIN m_bf_tdata[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  261.916 90.672 262.116 90.696 ;
    END
  END m_bf_tdata[3]
  PIN m_bf_tdata[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  261.916 92.976 262.116 93 ;
    END
  END m_bf_tdata[4]
  PIN m_bf_tdata[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  261.916 95.232 262.116 95.256 ;
    END
  END m_bf_tdata[5]
  PIN m_bf_tdata[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  261.916 97.536 262.116 97.56 ;
    END
  END m_bf_tdata[6]
  PIN m_bf_tdata[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  261.916 99.84 262.116 99.864 ;
    END
  END m_bf_tdata[7]
  PIN m_bf_tdata[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  261.916 102.144 262.116 102.168 ;
    END
  END m_bf_tdata[8]
  PIN m_bf_tdata[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  261.916 104.448 262.116 104.472 ;
    END
  END m_bf_tdata[9]
  PIN s_axil_bresp[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  52.608 0 52.632 0.2 ;
    END
  END s_axil_bresp[1]
  PIN s_axil_rdata[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  54.528 0 54.552 0.2 ;
    END
  END s_axil_rdata[0]
  PIN s_axil_rdata[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  64.128 0 64.152 0.2 ;
    END
  END s_axil_rdata[10]
  PIN s_axil_rdata[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  65.088 0 65.112 0.2 ;
    END
  END s_axil_rdata[11]
  PIN s_axil_rdata[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  66.048 0 66.072 0.2 ;
    END
  END s_axil_rdata[12]
  PIN s_axil_rdata[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  67.008 0 67.032 0.2 ;
    END
  END s_axil_rdata[13]
  PIN s_axil_rdata[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  67.968 0 67.992 0.2 ;
    END
  END s_axil_rdata[14]
  PIN s_axil_rdata[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  68.928 0 68.952 0.2 ;
    END
  END s_axil_rdata[15]
  PIN s_axil_rdata[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  69.888 0 69.912 0.2 ;
    END
  END s_axil_rdata[16]
  PIN s_axil_rdata[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  70.848 0 70.872 0.2 ;
    END
  END s_axil_rdata[17]
  PIN s_axil_rdata[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  71.808 0 71.832 0.2 ;
    END
  END s_axil_rdata[18]
  PIN s_axil_rdata[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  72.768 0 72.792 0.2 ;
    END
  END s_axil_rdata[19]
  PIN s_axil_rdata[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  55.488 0 55.512 0.2 ;
    END
  END s_axil_rdata[1]
  PIN s_axil_rdata[20]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  73.728 0 73.752 0.2 ;
    END
  END s_axil_rdata[20]
  PIN s_axil_rdata[21]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  74.688 0 74.712 0.2 ;
    END
  END s_axil_rdata[21]
  PIN s_axil_rdata[22]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  75.648 0 75.672 0.2 ;
    END
  END s_axil_rdata[22]
  PIN s_axil_rdata[23]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  76.608 0 76.632 0.2 ;
    END
  END s_axil_rdata[23]
  PIN s_axil_rdata[24]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  77.568 0 77.592 0.2 ;
    END
  END s_axil_rdata[24]
  PIN s_axil_rdata[25]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  78.528 0 78.552 0.2 ;
    END
  END s_axil_rdata[25]
  PIN s_axil_rdata[26]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  79.488 0 79.512 0.2 ;
    END
  END s_axil_rdata[26]
  PIN s_axil_rdata[27]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  80.448 0 80.472 0.2 ;
    END
  END s_axil_rdata[27]
  PIN s_axil_rdata[28]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  81.408 0 81.432 0.2 ;
    END
  END s_axil_rdata[28]
  PIN s_axil_rdata[29]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  82.368 0 82.392 0.2 ;
    END
  END s_axil_rdata[29]
  PIN s_axil_rdata[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  56.448 0 56.472 0.2 ;
    END
  END s_axil_rdata[2]
  PIN s_axil_rdata[30]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  83.328 0 83.352 0.2 ;
    END
  END s_axil_rdata[30]
  PIN s_axil_rdata[31]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  84.288 0 84.312 0.2 ;
    END
  END s_axil_rdata[31]
  PIN s_axil_rdata[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  57.408 0 57.432 0.2 ;
    END
  END s_axil_rdata[3]
  PIN s_axil_rdata[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  58.368 0 58.392 0.2 ;
    END
  END s_axil_rdata[4]
  PIN s_axil_rdata[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  59.328 0 59.352 0.2 ;
    END
  END s_axil_rdata[5]
  PIN s_axil_rdata[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  60.288 0 60.312 0.2 ;
    END
  END s_axil_rdata[6]
  PIN s_axil_rdata[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  61.248 0 61.272 0.2 ;
    END
  END s_axil_rdata[7]
  PIN s_axil_rdata[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  62.208 0 62.232 0.2 ;
    END
  END s_axil_rdata[8]
  PIN s_axil_rdata[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  63.168 0 63.192 0.2 ;
    END
  END s_axil_rdata[9]
  PIN s_axil_rresp[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  87.168 0 87.192 0.2 ;
    END
  END s_axil_rresp[1]
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M9 ;
        RECT  259.035 2.12 259.635 163.12 ;
        RECT  256.335 2.12 256.935 163.12 ;
        RECT  253.635 2.12 254.235 163.12 ;
        RECT  250.935 2.12 251.535 163.12 ;
        RECT  248.235 2.12 248.835 163.12 ;
        RECT  245.535 2.12 246.135 163.12 ;
        RECT  242.835 2.12 243.435 163.12 ;
        RECT  240.135 2.12 240.735 163.12 ;
        RECT  237.435 2.12 238.035 163.12 ;
        RECT  234.735 2.12 235.335 163.12 ;
        RECT  232.035 2.12 232.635 163.12 ;
        RECT  229.335 2.12 229.935 163.12 ;
        RECT  226.635 2.12 227.235 163.12 ;
        RECT  223.935 2.12 224.535 163.12 ;
        RECT  221.235 2.12 221.835 163.12 ;
        RECT  218.535 2.12 219.135 163.12 ;
        RECT  215.835 2.12 216.435 163.12 ;
        RECT  213.135 2.12 213.735 163.12 ;
        RECT  210.435 2.12 211.035 163.12 ;
        RECT  207.735 2.12 208.335 163.12 ;
        RECT  205.035 2.12 205.635 163.12 ;
        RECT  202.335 2.12 202.935 163.12 ;
        RECT  199.635 2.12 200.235 163.12 ;
        RECT  196.935 2.12 197.535 163.12 ;
        RECT  194.235 2.12 194.835 163.12 ;
        RECT  191.535 2.12 192.135 163.12 ;
        RECT  188.835 2.12 189.435 163.12 ;
        RECT  186.135 2.12 186.735 163.12 ;
        RECT  183.435 2.12 184.035 163.12 ;
        RECT  180.735 2.12 181.335 163.12 ;
        RECT  178.035 2.12 178.635 163.12 ;
        RECT  175.335 2.12 175.935 163.12 ;
        RECT  172.635 2.12 173.235 163.12 ;
        RECT  169.935 2.12 170.535 163.12 ;
        RECT  167.235 2.12 167.835 163.12 ;
        RECT  164.535 2.12 165.135 163.12 ;
        RECT  161.835 2.12 162.435 163.12 ;
        RECT  159.135 2.12 159.735 163.12 ;
        RECT  156.435 2.12 157.035 163.12 ;
        RECT  153.735 2.12 154.335 163.12 ;
        RECT  151.035 2.12 151.635 163.12 ;
        RECT  148.335 2.12 148.935 163.12 ;
        RECT  145.635 2.12 146.235 163.12 ;
        RECT  142.935 2.12 143.535 163.12 ;
        RECT  140.235 2.12 140.835 163.12 ;
        RECT  137.535 2.12 138.135 163.12 ;
        RECT  134.835 2.12 135.435 163.12 ;
        RECT  132.135 2.12 132.735 163.12 ;
        RECT  129.435 2.12 130.035 163.12 ;
        RECT  126.735 2.12 127.335 163.12 ;
        RECT  124.035 2.12 124.635 163.12 ;
        RECT  121.335 2.12 121.935 163.12 ;
        RECT  118.635 2.12 119.235 163.12 ;
        RECT  115.935 2.12 116.535 163.12 ;
        RECT  113.235 2.12 113.835 163.12 ;
        RECT  110.535 2.12 111.135 163.12 ;
        RECT  107.835 2.12 108.435 163.12 ;
        RECT  105.135 2.12 105.735 163.12 ;
        RECT  102.435 2.12 103.035 163.12 ;
        RECT  99.735 2.12 100.335 163.12 ;
        RECT  97.035 2.12 97.635 163.12 ;
        RECT  94.335 2.12 94.935 163.12 ;
        RECT  91.635 2.12 92.235 163.12 ;
        RECT  88.935 2.12 89.535 163.12 ;
        RECT  86.235 2.12 86.835 163.12 ;
        RECT  83.535 2.12 84.135 163.12 ;
        RECT  80.835 2.12 81.435 163.12 ;
        RECT  78.135 2.12 78.735 163.12 ;
        RECT  75.435 2.12 76.035 163.12 ;
        RECT  72.735 2.12 73.335 163.12 ;
        RECT  70.035 2.151 70.635 163.12 ;
        RECT  67.335 2.151 67.935 163.12 ;
        RECT  64.635 2.151 65.235 163.12 ;
        RECT  61.935 2.151 62.535 163.12 ;
        RECT  59.235 2.151 59.835 163.12 ;
        RECT  56.535 2.151 57.135 163.12 ;
        RECT  53.835 2.151 54.435 163.12 ;
        RECT  51.135 2.12 51.735 163.12 ;
        RECT  48.435 2.12 49.035 163.12 ;
        RECT  45.735 2.12 46.335 163.12 ;
        RECT  43.035 2.12 43.635 163.12 ;
        RECT  40.335 2.12 40.935 163.12 ;
        RECT  37.635 2.12 38.235 163.12 ;
        RECT  34.935 2.12 35.535 163.12 ;
        RECT  32.235 2.12 32.835 163.12 ;
        RECT  29.535 2.12 30.135 163.12 ;
        RECT  26.835 2.12 27.435 163.12 ;
        RECT  24.135 2.12 24.735 163.12 ;
        RECT  21.435 2.12 22.035 163.12 ;
        RECT  18.735 2.12 19.335 163.12 ;
        RECT  16.035 2.12 16.635 163.12 ;
        RECT  13.335 2.12 13.935 163.12 ;
        RECT  10.635 2.12 11.235 163.12 ;
        RECT  7.935 2.12 8.535 163.12 ;
        RECT  5.235 2.12 5.835 163.12 ;
        RECT  2.535 2.12 3.135 163.12 ;
    END
  END VSS
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT  257.685 2.151 258.285 163.089 ;
        RECT  254.985 2.151 255.585 163.089 ;
        RECT  252.285 2.151 252.885 163.089 ;
        RECT  249.585 2.151 250.185 163.089 ;
        RECT  246.885 2.151 247.485 163.089 ;
        RECT  244.185 2.151 244.785 163.089 ;
        RECT  241.485 2.151 242.085 163.089 ;
        RECT  238.785 2.151 239.385 163.089 ;
        RECT  236.085 2.151 236.685 163.089 ;
        RECT  233.385 2.151 233.985 163.089 ;
        RECT  230.685 2.151 231.285 163.089 ;
        RECT  227.985 2.151 228.585 163.089 ;
        RECT  225.285 2.151 225.885 163.089 ;
        RECT  222.585 2.151 223.185 163.089 ;
        RECT  219.885 2.151 220.485 163.089 ;
        RECT  217.185 2.151 217.785 163.089 ;
        RECT  214.485 2.151 215.085 163.089 ;
        RECT  211.785 2.151 212.385 163.089 ;
        RECT  209.085 2.151 209.685 163.089 ;
        RECT  206.385 2.151 206.985 163.089 ;
        RECT  203.685 2.151 204.285 163.089 ;
        RECT  200.985 2.151 201.585 163.089 ;
        RECT  198.285 2.151 198.885 163.089 ;
        RECT  195.585 2.151 196.185 163.089 ;
        RECT  192.885 2.151 193.485 163.089 ;
        RECT  190.185 2.151 190.785 163.089 ;
        RECT  187.485 2.151 188.085 163.089 ;
        RECT  184.785 2.151 185.385 163.089 ;
        RECT  182.085 2.151 182.685 163.089 ;
        RECT  179.385 2.151 179.985 163.089 ;
        RECT  176.685 2.151 177.285 163.089 ;
        RECT  173.985 2.151 174.585 163.089 ;
        RECT  171.285 2.151 171.885 163.089 ;
        RECT  168.585 2.151 169.185 163.089 ;
        RECT  165.885 2.151 166.485 163.089 ;
        RECT  163.185 2.151 163.785 163.089 ;
        RECT  160.485 2.151 161.085 163.089 ;
        RECT  157.785 2.151 158.385 163.089 ;
        RECT  155.085 2.151 155.685 163.089 ;
        RECT  152.385 2.151 152.985 163.089 ;
        RECT  149.685 2.151 150.285 163.089 ;
        RECT  146.985 2.151 147.585 163.089 ;
        RECT  144.285 2.151 144.885 163.089 ;
        RECT  141.585 2.151 142.185 163.089 ;
        RECT  138.885 2.151 139.485 163.089 ;
        RECT  136.185 2.151 136.785 163.089 ;
        RECT  133.485 2.151 134.085 163.089 ;
        RECT  130.785 2.151 131.385 163.089 ;
        RECT  128.085 2.151 128.685 163.089 ;
        RECT  125.385 2.151 125.985 163.089 ;
        RECT  122.685 2.151 123.285 163.089 ;
        RECT  119.985 2.151 120.585 163.089 ;
        RECT  117.285 2.151 117.885 163.089 ;
        RECT  114.585 2.151 115.185 163.089 ;
        RECT  111.885 2.151 112.485 163.089 ;
        RECT  109.185 2.151 109.785 163.089 ;
        RECT  106.485 2.151 107.085 163.089 ;
        RECT  103.785 2.151 104.385 163.089 ;
        RECT  101.085 2.151 101.685 163.089 ;
        RECT  98.385 2.151 98.985 163.089 ;
        RECT  95.685 2.151 96.285 163.089 ;
        RECT  92.985 2.151 93.585 163.089 ;
        RECT  90.285 2.151 90.885 163.089 ;
        RECT  87.585 2.151 88.185 163.089 ;
        RECT  84.885 2.151 85.485 163.089 ;
        RECT  82.185 2.151 82.785 163.089 ;
        RECT  79.485 2.151 80.085 163.089 ;
        RECT  76.785 2.151 77.385 163.089 ;
        RECT  74.085 2.151 74.685 163.089 ;
        RECT  71.385 2.151 71.985 163.089 ;
        RECT  68.685 2.151 69.285 163.089 ;
        RECT  65.985 2.151 66.585 163.089 ;
        RECT  63.285 2.151 63.885 163.089 ;
        RECT  60.585 2.151 61.185 163.089 ;
        RECT  57.885 2.151 58.485 163.089 ;
        RECT  55.185 2.151 55.785 163.089 ;
        RECT  52.485 2.151 53.085 163.089 ;
        RECT  49.785 2.151 50.385 163.089 ;
        RECT  47.085 2.151 47.685 163.089 ;
        RECT  44.385 2.151 44.985 163.089 ;
        RECT  41.685 2.151 42.285 163.089 ;
        RECT  38.985 2.151 39.585 163.089 ;
        RECT  36.285 2.151 36.885 163.089 ;
        RECT  33.585 2.151 34.185 163.089 ;
        RECT  30.885 2.151 31.485 163.089 ;
        RECT  28.185 2.151 28.785 163.089 ;
        RECT  25.485 2.151 26.085 163.089 ;
        RECT  22.785 2.151 23.385 163.089 ;
        RECT  20.085 2.151 20.685 163.089 ;
        RECT  17.385 2.151 17.985 163.089 ;
        RECT  14.685 2.151 15.285 163.089 ;
        RECT  11.985 2.151 12.585 163.089 ;
        RECT  9.285 2.151 9.885 163.089 ;
        RECT  6.585 2.151 7.185 163.089 ;
        RECT  3.885 2.151 4.485 163.089 ;
    END
  END VDD
  OBS
    LAYER LVTN ;
     RECT  0 0 262.116 165.24 ;
    LAYER LVTP ;
     RECT  0 0 262.116 165.24 ;
    LAYER RVTN ;
     RECT  0 0 262.116 165.24 ;
    LAYER RVTP ;
     RECT  0 0 262.116 165.24 ;
    LAYER SLVTN ;
     RECT  0 0 262.116 165.24 ;
    LAYER SLVTP ;
     RECT  0 0 262.116 165.24 ;
    LAYER M1 ;
     RECT  0 0 262.116 165.24 ;
    LAYER M2 ;
     RECT  0 0 262.116 165.24 ;
    LAYER M3 ;
     RECT  0 0 262.116 165.24 ;
    LAYER M4 ;
     RECT  0 0 262.116 165.24 ;
    LAYER M5 ;
     RECT  0 0 262.116 165.24 ;
    LAYER M6 ;
     RECT  0 0 262.116 165.24 ;
    LAYER M7 ;
     RECT  0 0 262.116 165.24 ;
    LAYER M8 ;
     RECT  0 0 262.116 165.24 ;
    LAYER M9 ;
     RECT  0 0 262.116 165.24 ;
  END
END grumium_bf
END LIBRARY
