# agadez_sdm abstract, written by scripts/views.tcl (make views)
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO agadez_sdm
  FOREIGN agadez_sdm 0 0 ;
  CLASS BLOCK ;
  SIZE 246.24 BY 155.52 ;
  PIN ahb_haddr[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  132.96 155.436 132.984 155.52 ;
    END
  END ahb_haddr[0]
  PIN ahb_haddr[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  130.656 155.436 130.68 155.52 ;
    END
  END ahb_haddr[10]
  PIN ahb_haddr[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  141.312 155.436 141.336 155.52 ;
    END
  END ahb_haddr[11]
  PIN ahb_haddr[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  130.464 155.436 130.488 155.52 ;
    END
  END ahb_haddr[12]
  PIN ahb_haddr[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  130.176 155.436 130.2 155.52 ;
    END
  END ahb_haddr[13]
  PIN ahb_haddr[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  139.776 155.436 139.8 155.52 ;
    END
  END ahb_haddr[14]
  PIN ahb_haddr[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  138.624 155.436 138.648 155.52 ;
    END
  END ahb_haddr[15]
  PIN ahb_haddr[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  132.864 155.436 132.888 155.52 ;
    END
  END ahb_haddr[1]
  PIN ahb_haddr[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  144.288 155.436 144.312 155.52 ;
    END
  END ahb_haddr[2]
  PIN ahb_haddr[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  144.384 155.436 144.408 155.52 ;
    END
  END ahb_haddr[3]
  PIN ahb_haddr[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  139.68 155.436 139.704 155.52 ;
    END
  END ahb_haddr[4]
  PIN ahb_haddr[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  136.416 155.436 136.44 155.52 ;
    END
  END ahb_haddr[5]
  PIN ahb_haddr[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  143.04 155.436 143.064 155.52 ;
    END
  END ahb_haddr[6]
  PIN ahb_haddr[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  143.136 155.436 143.16 155.52 ;
    END
  END ahb_haddr[7]
  PIN ahb_haddr[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  141.696 155.436 141.72 155.52 ;
    END
  END ahb_haddr[8]
  PIN ahb_haddr[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  141.216 155.436 141.24 155.52 ;
    END
  END ahb_haddr[9]
  PIN ahb_hrdata[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  139.584 155.436 139.608 155.52 ;
    END
  END ahb_hrdata[0]
  PIN ahb_hrdata[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  132.288 155.436 132.312 155.52 ;
    END
  END ahb_hrdata[10]
  PIN ahb_hrdata[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  131.232 155.436 131.256 155.52 ;
    END
  END ahb_hrdata[11]
  PIN ahb_hrdata[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  117.408 155.436 117.432 155.52 ;
    END
  END ahb_hrdata[12]
  PIN ahb_hrdata[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  114.624 155.436 114.648 155.52 ;
    END
  END ahb_hrdata[13]
  PIN ahb_hrdata[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  115.872 155.436 115.896 155.52 ;
    END
  END ahb_hrdata[14]
  PIN ahb_hrdata[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  112.416 155.436 112.44 155.52 ;
    END
  END ahb_hrdata[15]
  PIN ahb_hrdata[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  110.976 155.436 111 155.52 ;
    END
  END ahb_hrdata[16]
  PIN ahb_hrdata[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  114.432 155.436 114.456 155.52 ;
    END
  END ahb_hrdata[17]
  PIN ahb_hrdata[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  111.168 155.436 111.192 155.52 ;
    END
  END ahb_hrdata[18]
  PIN ahb_hrdata[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  116.736 155.436 116.76 155.52 ;
    END
  END ahb_hrdata[19]
  PIN ahb_hrdata[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  131.136 155.436 131.16 155.52 ;
    END
  END ahb_hrdata[1]
  PIN ahb_hrdata[20]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  136.32 155.436 136.344 155.52 ;
    END
  END ahb_hrdata[20]
  PIN ahb_hrdata[21]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  139.872 155.436 139.896 155.52 ;
    END
  END ahb_hrdata[21]
  PIN ahb_hrdata[22]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  113.664 155.436 113.688 155.52 ;
    END
  END ahb_hrdata[22]
  PIN ahb_hrdata[23]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  112.224 155.436 112.248 155.52 ;
    END
  END ahb_hrdata[23]
  PIN ahb_hrdata[24]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  140.16 155.436 140.184 155.52 ;
    END
  END ahb_hrdata[24]
  PIN ahb_hrdata[25]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  110.88 155.436 110.904 155.52 ;
    END
  END ahb_hrdata[25]
  PIN ahb_hrdata[26]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  137.088 155.436 137.112 155.52 ;
    END
  END ahb_hrdata[26]
  PIN ahb_hrdata[27]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  135.168 155.436 135.192 155.52 ;
    END
  END ahb_hrdata[27]
  PIN ahb_hrdata[28]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  134.496 155.436 134.52 155.52 ;
    END
  END ahb_hrdata[28]
  PIN ahb_hrdata[29]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  115.008 155.436 115.032 155.52 ;
    END
  END ahb_hrdata[29]
  PIN ahb_hrdata[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  133.248 155.436 133.272 155.52 ;
    END
  END ahb_hrdata[2]
  PIN ahb_hrdata[30]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  137.664 155.436 137.688 155.52 ;
    END
  END ahb_hrdata[30]
  PIN ahb_hrdata[31]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  134.784 155.436 134.808 155.52 ;
    END
  END ahb_hrdata[31]
  PIN ahb_hrdata[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  131.04 155.436 131.064 155.52 ;
    END
  END ahb_hrdata[3]
  PIN ahb_hrdata[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  130.752 155.436 130.776 155.52 ;
    END
  END ahb_hrdata[4]
  PIN ahb_hrdata[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  130.944 155.436 130.968 155.52 ;
    END
  END ahb_hrdata[5]
  PIN ahb_hrdata[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  133.152 155.436 133.176 155.52 ;
    END
  END ahb_hrdata[6]
  PIN ahb_hrdata[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  132.672 155.436 132.696 155.52 ;
    END
  END ahb_hrdata[7]
  PIN ahb_hrdata[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  117.216 155.436 117.24 155.52 ;
    END
  END ahb_hrdata[8]
  PIN ahb_hrdata[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  114.816 155.436 114.84 155.52 ;
    END
  END ahb_hrdata[9]
  PIN ahb_hready
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  137.472 155.436 137.496 155.52 ;
    END
  END ahb_hready
  PIN ahb_hreadyout
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  139.104 155.436 139.128 155.52 ;
    END
  END ahb_hreadyout
  PIN ahb_hresp
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  134.4 155.436 134.424 155.52 ;
    END
  END ahb_hresp
  PIN ahb_hsel
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  137.76 155.436 137.784 155.52 ;
    END
  END ahb_hsel
  PIN ahb_hsize[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  131.904 155.436 131.928 155.52 ;
    END
  END ahb_hsize[0]
  PIN ahb_hsize[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  130.56 155.436 130.584 155.52 ;
    END
  END ahb_hsize[1]
  PIN ahb_hsize[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  132.576 155.436 132.6 155.52 ;
    END
  END ahb_hsize[2]
  PIN ahb_htrans[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  211.872 155.436 211.896 155.52 ;
    END
  END ahb_htrans[0]
  PIN ahb_htrans[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  137.856 155.436 137.88 155.52 ;
    END
  END ahb_htrans[1]
  PIN ahb_hwdata[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  148.896 155.436 148.92 155.52 ;
    END
  END ahb_hwdata[0]
  PIN ahb_hwdata[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  151.584 155.436 151.608 155.52 ;
    END
  END ahb_hwdata[10]
  PIN ahb_hwdata[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  146.304 155.436 146.328 155.52 ;
    END
  END ahb_hwdata[11]
  PIN ahb_hwdata[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  147.84 155.436 147.864 155.52 ;
    END
  END ahb_hwdata[12]
  PIN ahb_hwdata[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  148.608 155.436 148.632 155.52 ;
    END
  END ahb_hwdata[13]
  PIN ahb_hwdata[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  143.808 155.436 143.832 155.52 ;
    END
  END ahb_hwdata[14]
  PIN ahb_hwdata[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  142.176 155.436 142.2 155.52 ;
    END
  END ahb_hwdata[15]
  PIN ahb_hwdata[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  135.744 155.436 135.768 155.52 ;
    END
  END ahb_hwdata[16]
  PIN ahb_hwdata[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  138.72 155.436 138.744 155.52 ;
    END
  END ahb_hwdata[17]
  PIN ahb_hwdata[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  137.568 155.436 137.592 155.52 ;
    END
  END ahb_hwdata[18]
  PIN ahb_hwdata[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  135.84 155.436 135.864 155.52 ;
    END
  END ahb_hwdata[19]
  PIN ahb_hwdata[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  144.768 155.436 144.792 155.52 ;
    END
  END ahb_hwdata[1]
  PIN ahb_hwdata[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  136.512 155.436 136.536 155.52 ;
    END
  END ahb_hwdata[20]
  PIN ahb_hwdata[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  139.968 155.436 139.992 155.52 ;
    END
  END ahb_hwdata[21]
  PIN ahb_hwdata[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  140.832 155.436 140.856 155.52 ;
    END
  END ahb_hwdata[22]
  PIN ahb_hwdata[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  140.544 155.436 140.568 155.52 ;
    END
  END ahb_hwdata[23]
  PIN ahb_hwdata[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  142.272 155.436 142.296 155.52 ;
    END
  END ahb_hwdata[24]
  PIN ahb_hwdata[25]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  144.96 155.436 144.984 155.52 ;
    END
  END ahb_hwdata[25]
  PIN ahb_hwdata[26]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  149.088 155.436 149.112 155.52 ;
    END
  END ahb_hwdata[26]
  PIN ahb_hwdata[27]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  145.152 155.436 145.176 155.52 ;
    END
  END ahb_hwdata[27]
  PIN ahb_hwdata[28]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  149.184 155.436 149.208 155.52 ;
    END
  END ahb_hwdata[28]
  PIN ahb_hwdata[29]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  148.224 155.436 148.248 155.52 ;
    END
  END ahb_hwdata[29]
  PIN ahb_hwdata[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  145.44 155.436 145.464 155.52 ;
    END
  END ahb_hwdata[2]
  PIN ahb_hwdata[30]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  146.496 155.436 146.52 155.52 ;
    END
  END ahb_hwdata[30]
  PIN ahb_hwdata[31]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  144.864 155.436 144.888 155.52 ;
    END
  END ahb_hwdata[31]
  PIN ahb_hwdata[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  148.8 155.436 148.824 155.52 ;
    END
  END ahb_hwdata[3]
  PIN ahb_hwdata[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  146.208 155.436 146.232 155.52 ;
    END
  END ahb_hwdata[4]
  PIN ahb_hwdata[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  148.416 155.436 148.44 155.52 ;
    END
  END ahb_hwdata[5]
  PIN ahb_hwdata[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  149.664 155.436 149.688 155.52 ;
    END
  END ahb_hwdata[6]
  PIN ahb_hwdata[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  151.392 155.436 151.416 155.52 ;
    END
  END ahb_hwdata[7]
  PIN ahb_hwdata[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  151.776 155.436 151.8 155.52 ;
    END
  END ahb_hwdata[8]
  PIN ahb_hwdata[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  151.488 155.436 151.512 155.52 ;
    END
  END ahb_hwdata[9]
  PIN ahb_hwrite
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  141.408 155.436 141.432 155.52 ;
    END
  END ahb_hwrite
  PIN clk_core
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 109.056 0.084 109.08 ;
    END
  END clk_core
  PIN egr_tdata[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  246.156 62.112 246.24 62.136 ;
    END
  END egr_tdata[0]
  PIN egr_tdata[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  246.156 61.536 246.24 61.56 ;
    END
  END egr_tdata[10]
  PIN egr_tdata[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  246.156 61.728 246.24 61.752 ;
    END
  END egr_tdata[11]
  PIN egr_tdata[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  246.156 61.824 246.24 61.848 ;
    END
  END egr_tdata[12]
  PIN egr_tdata[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  246.156 62.208 246.24 62.232 ;
    END
  END egr_tdata[13]
  PIN egr_tdata[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  246.156 61.92 246.24 61.944 ;
    END
  END egr_tdata[14]
  PIN egr_tdata[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  246.156 61.44 246.24 61.464 ;
    END
  END egr_tdata[15]
  PIN egr_tdata[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  246.156 61.248 246.24 61.272 ;
    END
  END egr_tdata[16]
  PIN egr_tdata[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  246.156 60.96 246.24 60.984 ;
    END
  END egr_tdata[17]
  PIN egr_tdata[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  246.156 62.304 246.24 62.328 ;
    END
  END egr_tdata[18]
  PIN egr_tdata[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  246.156 62.4 246.24 62.424 ;
    END
  END egr_tdata[19]
  PIN egr_tdata[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  246.156 62.88 246.24 62.904 ;
    END
  END egr_tdata[1]
  PIN egr_tdata[20]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  246.156 63.264 246.24 63.288 ;
    END
  END egr_tdata[20]
  PIN egr_tdata[21]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  246.156 63.168 246.24 63.192 ;
    END
  END egr_tdata[21]
  PIN egr_tdata[22]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  246.156 62.784 246.24 62.808 ;
    END
  END egr_tdata[22]
  PIN egr_tdata[23]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  246.156 63.552 246.24 63.576 ;
    END
  END egr_tdata[23]
  PIN egr_tdata[24]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  246.156 63.84 246.24 63.864 ;
    END
  END egr_tdata[24]
  PIN egr_tdata[25]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  246.156 64.032 246.24 64.056 ;
    END
  END egr_tdata[25]
  PIN egr_tdata[26]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  246.156 64.128 246.24 64.152 ;
    END
  END egr_tdata[26]
  PIN egr_tdata[27]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  246.156 64.224 246.24 64.248 ;
    END
  END egr_tdata[27]
  PIN egr_tdata[28]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  246.156 64.32 246.24 64.344 ;
    END
  END egr_tdata[28]
  PIN egr_tdata[29]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  246.156 64.608 246.24 64.632 ;
    END
  END egr_tdata[29]
  PIN egr_tdata[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  246.156 62.976 246.24 63 ;
    END
  END egr_tdata[2]
  PIN egr_tdata[30]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  246.156 64.896 246.24 64.92 ;
    END
  END egr_tdata[30]
  PIN egr_tdata[31]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  246.156 64.992 246.24 65.016 ;
    END
  END egr_tdata[31]
  PIN egr_tdata[32]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  246.156 65.184 246.24 65.208 ;
    END
  END egr_tdata[32]
  PIN egr_tdata[33]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  246.156 65.088 246.24 65.112 ;
    END
  END egr_tdata[33]
  PIN egr_tdata[34]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  246.156 65.76 246.24 65.784 ;
    END
  END egr_tdata[34]
  PIN egr_tdata[35]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  246.156 65.952 246.24 65.976 ;
    END
  END egr_tdata[35]
  PIN egr_tdata[36]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  246.156 66.048 246.24 66.072 ;
    END
  END egr_tdata[36]
  PIN egr_tdata[37]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  246.156 65.856 246.24 65.88 ;
    END
  END egr_tdata[37]
  PIN egr_tdata[38]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  246.156 66.144 246.24 66.168 ;
    END
  END egr_tdata[38]
  PIN egr_tdata[39]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  246.156 66.432 246.24 66.456 ;
    END
  END egr_tdata[39]
  PIN egr_tdata[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  246.156 62.016 246.24 62.04 ;
    END
  END egr_tdata[3]
  PIN egr_tdata[40]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  246.156 67.104 246.24 67.128 ;
    END
  END egr_tdata[40]
  PIN egr_tdata[41]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  246.156 67.008 246.24 67.032 ;
    END
  END egr_tdata[41]
  PIN egr_tdata[42]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  246.156 66.72 246.24 66.744 ;
    END
  END egr_tdata[42]
  PIN egr_tdata[43]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  246.156 67.2 246.24 67.224 ;
    END
  END egr_tdata[43]
  PIN egr_tdata[44]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  246.156 67.584 246.24 67.608 ;
    END
  END egr_tdata[44]
  PIN egr_tdata[45]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  246.156 68.256 246.24 68.28 ;
    END
  END egr_tdata[45]
  PIN egr_tdata[46]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  246.156 67.776 246.24 67.8 ;
    END
  END egr_tdata[46]
  PIN egr_tdata[47]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  246.156 67.68 246.24 67.704 ;
    END
  END egr_tdata[47]
  PIN egr_tdata[48]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  246.156 67.872 246.24 67.896 ;
    END
  END egr_tdata[48]
  PIN egr_tdata[49]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  246.156 68.928 246.24 68.952 ;
    END
  END egr_tdata[49]
  PIN egr_tdata[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  246.156 60.768 246.24 60.792 ;
    END
  END egr_tdata[4]
  PIN egr_tdata[50]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  246.156 69.216 246.24 69.24 ;
    END
  END egr_tdata[50]
  PIN egr_tdata[51]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  246.156 68.832 246.24 68.856 ;
    END
  END egr_tdata[51]
  PIN egr_tdata[52]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  246.156 69.12 246.24 69.144 ;
    END
  END egr_tdata[52]
  PIN egr_tdata[53]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  246.156 68.736 246.24 68.76 ;
    END
  END egr_tdata[53]
  PIN egr_tdata[54]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  246.156 68.448 246.24 68.472 ;
    END
  END egr_tdata[54]
  PIN egr_tdata[55]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  246.156 68.352 246.24 68.376 ;
    END
  END egr_tdata[55]
  PIN egr_tdata[56]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  246.156 69.696 246.24 69.72 ;
    END
  END egr_tdata[56]
  PIN egr_tdata[57]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  246.156 68.544 246.24 68.568 ;
    END
  END egr_tdata[57]
  PIN egr_tdata[58]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  246.156 68.64 246.24 68.664 ;
    END
  END egr_tdata[58]
  PIN egr_tdata[59]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  246.156 69.408 246.24 69.432 ;
    END
  END egr_tdata[59]
  PIN egr_tdata[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  246.156 60.864 246.24 60.888 ;
    END
  END egr_tdata[5]
  PIN egr_tdata[60]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  246.156 69.888 246.24 69.912 ;
    END
  END egr_tdata[60]
  PIN egr_tdata[61]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  246.156 69.312 246.24 69.336 ;
    END
  END egr_tdata[61]
  PIN egr_tdata[62]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  246.156 69.792 246.24 69.816 ;
    END
  END egr_tdata[62]
  PIN egr_tdata[63]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  246.156 69.504 246.24 69.528 ;
    END
  END egr_tdata[63]
  PIN egr_tdata[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  246.156 60.672 246.24 60.696 ;
    END
  END egr_tdata[6]
  PIN egr_tdata[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  246.156 61.152 246.24 61.176 ;
    END
  END egr_tdata[7]
  PIN egr_tdata[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  246.156 61.056 246.24 61.08 ;
    END
  END egr_tdata[8]
  PIN egr_tdata[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  246.156 61.344 246.24 61.368 ;
    END
  END egr_tdata[9]
  PIN egr_tdest[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  246.156 78.24 246.24 78.264 ;
    END
  END egr_tdest[0]
  PIN egr_tdest[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  246.156 78.432 246.24 78.456 ;
    END
  END egr_tdest[1]
  PIN egr_tdest[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  246.156 78.144 246.24 78.168 ;
    END
  END egr_tdest[2]
  PIN egr_tdest[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  246.156 78.336 246.24 78.36 ;
    END
  END egr_tdest[3]
  PIN egr_tdest[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  246.156 78.624 246.24 78.648 ;
    END
  END egr_tdest[4]
  PIN egr_tdest[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  246.156 70.56 246.24 70.584 ;
    END
  END egr_tdest[5]
  PIN egr_tvalid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  246.156 79.584 246.24 79.608 ;
    END
  END egr_tvalid
  PIN hclk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  132.768 155.436 132.792 155.52 ;
    END
  END hclk
  PIN hresetn
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  135.072 155.436 135.096 155.52 ;
    END
  END hresetn
  PIN ing_tdata[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 50.688 0.084 50.712 ;
    END
  END ing_tdata[0]
  PIN ing_tdata[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 49.44 0.084 49.464 ;
    END
  END ing_tdata[10]
  PIN ing_tdata[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 50.784 0.084 50.808 ;
    END
  END ing_tdata[11]
  PIN ing_tdata[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 50.976 0.084 51 ;
    END
  END ing_tdata[12]
  PIN ing_tdata[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 46.272 0.084 46.296 ;
    END
  END ing_tdata[13]
  PIN ing_tdata[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 46.848 0.084 46.872 ;
    END
  END ing_tdata[14]
  PIN ing_tdata[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 50.208 0.084 50.232 ;
    END
  END ing_tdata[15]
  PIN ing_tdata[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 46.944 0.084 46.968 ;
    END
  END ing_tdata[16]
  PIN ing_tdata[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 48.48 0.084 48.504 ;
    END
  END ing_tdata[17]
  PIN ing_tdata[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 83.904 0.084 83.928 ;
    END
  END ing_tdata[18]
  PIN ing_tdata[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 50.88 0.084 50.904 ;
    END
  END ing_tdata[19]
  PIN ing_tdata[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 96.48 0.084 96.504 ;
    END
  END ing_tdata[1]
  PIN ing_tdata[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 51.168 0.084 51.192 ;
    END
  END ing_tdata[20]
  PIN ing_tdata[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 84 0.084 84.024 ;
    END
  END ing_tdata[21]
  PIN ing_tdata[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 51.456 0.084 51.48 ;
    END
  END ing_tdata[22]
  PIN ing_tdata[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 51.072 0.084 51.096 ;
    END
  END ing_tdata[23]
  PIN ing_tdata[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 45.408 0.084 45.432 ;
    END
  END ing_tdata[24]
  PIN ing_tdata[25]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 48.96 0.084 48.984 ;
    END
  END ing_tdata[25]
  PIN ing_tdata[26]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 99.456 0.084 99.48 ;
    END
  END ing_tdata[26]
  PIN ing_tdata[27]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 46.464 0.084 46.488 ;
    END
  END ing_tdata[27]
  PIN ing_tdata[28]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 82.944 0.084 82.968 ;
    END
  END ing_tdata[28]
  PIN ing_tdata[29]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 45.504 0.084 45.528 ;
    END
  END ing_tdata[29]
  PIN ing_tdata[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 51.36 0.084 51.384 ;
    END
  END ing_tdata[2]
  PIN ing_tdata[30]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 48.288 0.084 48.312 ;
    END
  END ing_tdata[30]
  PIN ing_tdata[31]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 49.056 0.084 49.08 ;
    END
  END ing_tdata[31]
  PIN ing_tdata[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 85.152 0.084 85.176 ;
    END
  END ing_tdata[3]
  PIN ing_tdata[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 45.312 0.084 45.336 ;
    END
  END ing_tdata[4]
  PIN ing_tdata[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 47.712 0.084 47.736 ;
    END
  END ing_tdata[5]
  PIN ing_tdata[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 51.264 0.084 51.288 ;
    END
  END ing_tdata[6]
  PIN ing_tdata[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 50.4 0.084 50.424 ;
    END
  END ing_tdata[7]
  PIN ing_tdata[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 50.304 0.084 50.328 ;
    END
  END ing_tdata[8]
  PIN ing_tdata[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 45.6 0.084 45.624 ;
    END
  END ing_tdata[9]
  PIN ing_tdest[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 106.464 0.084 106.488 ;
    END
  END ing_tdest[0]
  PIN ing_tdest[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 106.656 0.084 106.68 ;
    END
  END ing_tdest[1]
  PIN ing_tdest[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 106.272 0.084 106.296 ;
    END
  END ing_tdest[2]
  PIN ing_tdest[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 106.368 0.084 106.392 ;
    END
  END ing_tdest[3]
  PIN ing_tdest[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 106.56 0.084 106.584 ;
    END
  END ing_tdest[4]
  PIN ing_tdest[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 107.04 0.084 107.064 ;
    END
  END ing_tdest[5]
  PIN ing_tvalid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 100.608 0.084 100.632 ;
    END
  END ing_tvalid
  PIN irq
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  130.848 155.436 130.872 155.52 ;
    END
  END irq
  PIN rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 100.8 0.084 100.824 ;
    END
  END rst_n
  PIN scan_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  132.96 0 132.984 0.084 ;
    END
  END scan_clk
  PIN scan_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  98.4 0 98.424 0.084 ;
    END
  END scan_en
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  138.72 0 138.744 0.084 ;
    END
  END scan_in[0]
  PIN scan_in[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  183.936 0 183.96 0.084 ;
    END
  END scan_in[1]
  PIN scan_in[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  197.664 0 197.688 0.084 ;
    END
  END scan_in[2]
  PIN scan_in[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  196.608 0 196.632 0.084 ;
    END
  END scan_in[3]
  PIN scan_in[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  210.24 0 210.264 0.084 ;
    END
  END scan_in[4]
  PIN scan_in[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  186.336 0 186.36 0.084 ;
    END
  END scan_in[5]
  PIN scan_in[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  98.304 0 98.328 0.084 ;
    END
  END scan_in[6]
  PIN scan_in[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  151.008 0 151.032 0.084 ;
    END
  END scan_in[7]
  PIN scan_mode
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  98.496 0 98.52 0.084 ;
    END
  END scan_mode
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  183.552 0 183.576 0.084 ;
    END
  END scan_out[0]
  PIN scan_out[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  197.376 0 197.4 0.084 ;
    END
  END scan_out[1]
  PIN scan_out[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  196.32 0 196.344 0.084 ;
    END
  END scan_out[2]
  PIN scan_out[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  209.664 0 209.688 0.084 ;
    END
  END scan_out[3]
  PIN scan_out[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  186.24 0 186.264 0.084 ;
    END
  END scan_out[4]
  PIN scan_out[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  98.208 0 98.232 0.084 ;
    END
  END scan_out[5]
  PIN scan_out[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  150.72 0 150.744 0.084 ;
    END
  END scan_out[6]
  PIN scan_out[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  110.112 0 110.136 0.084 ;
    END
  END scan_out[7]
  PIN sync
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 99.936 0.084 99.96 ;
    END
  END sync
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M9 ;
        RECT  222.76 2.151 224.36 153.369 ;
        RECT  201.16 2.151 202.76 153.369 ;
        RECT  179.56 2.151 181.16 153.369 ;
        RECT  157.96 2.151 159.56 153.369 ;
        RECT  136.36 2.151 137.96 153.369 ;
        RECT  114.76 2.151 116.36 153.369 ;
        RECT  93.16 2.151 94.76 153.369 ;
        RECT  71.56 2.151 73.16 153.369 ;
        RECT  49.96 2.151 51.56 153.369 ;
        RECT  28.36 2.151 29.96 153.369 ;
        RECT  6.76 2.151 8.36 153.369 ;
    END
  END VSS
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT  225.96 2.151 227.56 153.369 ;
        RECT  204.36 2.151 205.96 153.369 ;
        RECT  182.76 2.151 184.36 153.369 ;
        RECT  161.16 2.151 162.76 153.369 ;
        RECT  139.56 2.151 141.16 153.369 ;
        RECT  117.96 2.151 119.56 153.369 ;
        RECT  96.36 2.151 97.96 153.369 ;
        RECT  74.76 2.151 76.36 153.369 ;
        RECT  53.16 2.151 54.76 153.369 ;
        RECT  31.56 2.151 33.16 153.369 ;
        RECT  9.96 2.151 11.56 153.369 ;
    END
  END VDD
  OBS
    LAYER LVTN ;
     RECT  0 0 246.24 155.52 ;
    LAYER LVTP ;
     RECT  0 0 246.24 155.52 ;
    LAYER RVTN ;
     RECT  0 0 246.24 155.52 ;
    LAYER RVTP ;
     RECT  0 0 246.24 155.52 ;
    LAYER SLVTN ;
     RECT  0 0 246.24 155.52 ;
    LAYER SLVTP ;
     RECT  0 0 246.24 155.52 ;
    LAYER M1 ;
     RECT  0 0 246.24 155.52 ;
    LAYER M2 ;
     RECT  0 0 246.24 155.52 ;
    LAYER M3 ;
     RECT  0 0 246.24 155.52 ;
    LAYER M4 ;
     RECT  0 0 246.24 155.52 ;
    LAYER M5 ;
     RECT  0 0 246.24 155.52 ;
    LAYER M6 ;
     RECT  0 0 246.24 155.52 ;
    LAYER M7 ;
     RECT  0 0 246.24 155.52 ;
    LAYER M8 ;
     RECT  0 0 246.24 155.52 ;
    LAYER M9 ;
     RECT  0 0 246.24 155.52 ;
  END
END agadez_sdm
END LIBRARY
