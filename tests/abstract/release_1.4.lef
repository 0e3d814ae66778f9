# Abstract of release 1.4 (commit 8c09012), written by its make handoff; make abstract-compare holds the block's abstract to it
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO terceira_enc
  FOREIGN terceira_enc 0 0 ;
  CLASS BLOCK ;
  SIZE 226.8 BY 113.4 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  143.136 0 143.16 0.084 ;
    END
  END clk
  PIN haddr[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  137.664 0 137.688 0.084 ;
    END
  END haddr[0]
  PIN haddr[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  135.936 0 135.96 0.084 ;
    END
  END haddr[10]
  PIN haddr[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  135.648 0 135.672 0.084 ;
    END
  END haddr[11]
  PIN haddr[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  136.512 0 136.536 0.084 ;
    END
  END haddr[12]
  PIN haddr[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  137.376 0 137.4 0.084 ;
    END
  END haddr[1]
  PIN haddr[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  136.608 0 136.632 0.084 ;
    END
  END haddr[2]
  PIN haddr[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  136.8 0 136.824 0.084 ;
    END
  END haddr[3]
  PIN haddr[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  135.36 0 135.384 0.084 ;
    END
  END haddr[4]
  PIN haddr[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  135.264 0 135.288 0.084 ;
    END
  END haddr[5]
  PIN haddr[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  135.456 0 135.48 0.084 ;
    END
  END haddr[6]
  PIN haddr[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  135.552 0 135.576 0.084 ;
    END
  END haddr[7]
  PIN haddr[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  136.32 0 136.344 0.084 ;
    END
  END haddr[8]
  PIN haddr[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  135.744 0 135.768 0.084 ;
    END
  END haddr[9]
  PIN hclk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  139.584 0 139.608 0.084 ;
    END
  END hclk
  PIN hrdata[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  131.808 0 131.832 0.084 ;
    END
  END hrdata[0]
  PIN hrdata[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  132 0 132.024 0.084 ;
    END
  END hrdata[10]
  PIN hrdata[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  131.904 0 131.928 0.084 ;
    END
  END hrdata[11]
  PIN hrdata[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  132.096 0 132.12 0.084 ;
    END
  END hrdata[12]
  PIN hrdata[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  132.96 0 132.984 0.084 ;
    END
  END hrdata[13]
  PIN hrdata[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  131.04 0 131.064 0.084 ;
    END
  END hrdata[14]
  PIN hrdata[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  132.384 0 132.408 0.084 ;
    END
  END hrdata[15]
  PIN hrdata[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  133.056 0 133.08 0.084 ;
    END
  END hrdata[16]
  PIN hrdata[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  130.656 0 130.68 0.084 ;
    END
  END hrdata[17]
  PIN hrdata[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  133.152 0 133.176 0.084 ;
    END
  END hrdata[18]
  PIN hrdata[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  132.864 0 132.888 0.084 ;
    END
  END hrdata[19]
  PIN hrdata[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  133.248 0 133.272 0.084 ;
    END
  END hrdata[1]
  PIN hrdata[20]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  132.768 0 132.792 0.084 ;
    END
  END hrdata[20]
  PIN hrdata[21]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  130.176 0 130.2 0.084 ;
    END
  END hrdata[21]
  PIN hrdata[22]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  130.272 0 130.296 0.084 ;
    END
  END hrdata[22]
  PIN hrdata[23]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  131.232 0 131.256 0.084 ;
    END
  END hrdata[23]
  PIN hrdata[24]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  130.08 0 130.104 0.084 ;
    END
  END hrdata[24]
  PIN hrdata[25]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  133.344 0 133.368 0.084 ;
    END
  END hrdata[25]
  PIN hrdata[26]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  130.752 0 130.776 0.084 ;
    END
  END hrdata[26]
  PIN hrdata[27]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  130.464 0 130.488 0.084 ;
    END
  END hrdata[27]
  PIN hrdata[28]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  130.368 0 130.392 0.084 ;
    END
  END hrdata[28]
  PIN hrdata[29]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  129.984 0 130.008 0.084 ;
    END
  END hrdata[29]
  PIN hrdata[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  129.696 0 129.72 0.084 ;
    END
  END hrdata[2]
  PIN hrdata[30]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  130.56 0 130.584 0.084 ;
    END
  END hrdata[30]
  PIN hrdata[31]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  131.712 0 131.736 0.084 ;
    END
  END hrdata[31]
  PIN hrdata[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  129.6 0 129.624 0.084 ;
    END
  END hrdata[3]
  PIN hrdata[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  129.792 0 129.816 0.084 ;
    END
  END hrdata[4]
  PIN hrdata[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  129.888 0 129.912 0.084 ;
    END
  END hrdata[5]
  PIN hrdata[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  130.944 0 130.968 0.084 ;
    END
  END hrdata[6]
  PIN hrdata[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  132.288 0 132.312 0.084 ;
    END
  END hrdata[7]
  PIN hrdata[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  132.48 0 132.504 0.084 ;
    END
  END hrdata[8]
  PIN hrdata[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  131.52 0 131.544 0.084 ;
    END
  END hrdata[9]
  PIN hready
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  136.896 0 136.92 0.084 ;
    END
  END hready
  PIN hreadyout
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  138.144 0 138.168 0.084 ;
    END
  END hreadyout
  PIN hresetn
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  137.28 0 137.304 0.084 ;
    END
  END hresetn
  PIN hresp
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  138.336 0 138.36 0.084 ;
    END
  END hresp
  PIN hsel
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  136.992 0 137.016 0.084 ;
    END
  END hsel
  PIN hsize[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  137.472 0 137.496 0.084 ;
    END
  END hsize[0]
  PIN hsize[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  137.088 0 137.112 0.084 ;
    END
  END hsize[1]
  PIN hsize[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  137.568 0 137.592 0.084 ;
    END
  END hsize[2]
  PIN htrans[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  102.24 0 102.264 0.084 ;
    END
  END htrans[0]
  PIN htrans[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  136.416 0 136.44 0.084 ;
    END
  END htrans[1]
  PIN hwdata[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  138.72 0 138.744 0.084 ;
    END
  END hwdata[0]
  PIN hwdata[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  141.12 0 141.144 0.084 ;
    END
  END hwdata[10]
  PIN hwdata[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  139.2 0 139.224 0.084 ;
    END
  END hwdata[11]
  PIN hwdata[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  139.68 0 139.704 0.084 ;
    END
  END hwdata[12]
  PIN hwdata[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  144.672 0 144.696 0.084 ;
    END
  END hwdata[13]
  PIN hwdata[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  144.096 0 144.12 0.084 ;
    END
  END hwdata[14]
  PIN hwdata[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  143.616 0 143.64 0.084 ;
    END
  END hwdata[15]
  PIN hwdata[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  142.56 0 142.584 0.084 ;
    END
  END hwdata[16]
  PIN hwdata[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  140.64 0 140.664 0.084 ;
    END
  END hwdata[17]
  PIN hwdata[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  141.504 0 141.528 0.084 ;
    END
  END hwdata[18]
  PIN hwdata[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  144.288 0 144.312 0.084 ;
    END
  END hwdata[19]
  PIN hwdata[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  138.912 0 138.936 0.084 ;
    END
  END hwdata[1]
  PIN hwdata[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  144.384 0 144.408 0.084 ;
    END
  END hwdata[20]
  PIN hwdata[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  144 0 144.024 0.084 ;
    END
  END hwdata[21]
  PIN hwdata[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  143.712 0 143.736 0.084 ;
    END
  END hwdata[22]
  PIN hwdata[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  144.576 0 144.6 0.084 ;
    END
  END hwdata[23]
  PIN hwdata[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  144.192 0 144.216 0.084 ;
    END
  END hwdata[24]
  PIN hwdata[25]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  140.448 0 140.472 0.084 ;
    END
  END hwdata[25]
  PIN hwdata[26]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  140.736 0 140.76 0.084 ;
    END
  END hwdata[26]
  PIN hwdata[27]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  142.176 0 142.2 0.084 ;
    END
  END hwdata[27]
  PIN hwdata[28]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  144.48 0 144.504 0.084 ;
    END
  END hwdata[28]
  PIN hwdata[29]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  143.808 0 143.832 0.084 ;
    END
  END hwdata[29]
  PIN hwdata[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  138.816 0 138.84 0.084 ;
    END
  END hwdata[2]
  PIN hwdata[30]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  143.904 0 143.928 0.084 ;
    END
  END hwdata[30]
  PIN hwdata[31]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  143.328 0 143.352 0.084 ;
    END
  END hwdata[31]
  PIN hwdata[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  141.216 0 141.24 0.084 ;
    END
  END hwdata[3]
  PIN hwdata[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  142.464 0 142.488 0.084 ;
    END
  END hwdata[4]
  PIN hwdata[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  141.408 0 141.432 0.084 ;
    END
  END hwdata[5]
  PIN hwdata[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  139.392 0 139.416 0.084 ;
    END
  END hwdata[6]
  PIN hwdata[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  139.008 0 139.032 0.084 ;
    END
  END hwdata[7]
  PIN hwdata[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  139.488 0 139.512 0.084 ;
    END
  END hwdata[8]
  PIN hwdata[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  139.104 0 139.128 0.084 ;
    END
  END hwdata[9]
  PIN hwrite
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  136.704 0 136.728 0.084 ;
    END
  END hwrite
  PIN rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  138.24 0 138.264 0.084 ;
    END
  END rst_n
  PIN s_axis_tdata[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 56.544 0.084 56.568 ;
    END
  END s_axis_tdata[0]
  PIN s_axis_tdata[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 56.64 0.084 56.664 ;
    END
  END s_axis_tdata[10]
  PIN s_axis_tdata[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 55.2 0.084 55.224 ;
    END
  END s_axis_tdata[11]
  PIN s_axis_tdata[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 55.392 0.084 55.416 ;
    END
  END s_axis_tdata[12]
  PIN s_axis_tdata[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 54.336 0.084 54.36 ;
    END
  END s_axis_tdata[13]
  PIN s_axis_tdata[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 62.304 0.084 62.328 ;
    END
  END s_axis_tdata[14]
  PIN s_axis_tdata[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 61.152 0.084 61.176 ;
    END
  END s_axis_tdata[15]
  PIN s_axis_tdata[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 62.016 0.084 62.04 ;
    END
  END s_axis_tdata[16]
  PIN s_axis_tdata[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 61.248 0.084 61.272 ;
    END
  END s_axis_tdata[17]
  PIN s_axis_tdata[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 60.96 0.084 60.984 ;
    END
  END s_axis_tdata[18]
  PIN s_axis_tdata[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 63.264 0.084 63.288 ;
    END
  END s_axis_tdata[19]
  PIN s_axis_tdata[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 55.872 0.084 55.896 ;
    END
  END s_axis_tdata[1]
  PIN s_axis_tdata[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 61.056 0.084 61.08 ;
    END
  END s_axis_tdata[20]
  PIN s_axis_tdata[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 61.344 0.084 61.368 ;
    END
  END s_axis_tdata[21]
  PIN s_axis_tdata[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 63.168 0.084 63.192 ;
    END
  END s_axis_tdata[22]
  PIN s_axis_tdata[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 63.36 0.084 63.384 ;
    END
  END s_axis_tdata[23]
  PIN s_axis_tdata[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 62.208 0.084 62.232 ;
    END
  END s_axis_tdata[24]
  PIN s_axis_tdata[25]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 62.4 0.084 62.424 ;
    END
  END s_axis_tdata[25]
  PIN s_axis_tdata[26]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 63.072 0.084 63.096 ;
    END
  END s_axis_tdata[26]
  PIN s_axis_tdata[27]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 60 0.084 60.024 ;
    END
  END s_axis_tdata[27]
  PIN s_axis_tdata[28]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 57.984 0.084 58.008 ;
    END
  END s_axis_tdata[28]
  PIN s_axis_tdata[29]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 60.096 0.084 60.12 ;
    END
  END s_axis_tdata[29]
  PIN s_axis_tdata[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 54.144 0.084 54.168 ;
    END
  END s_axis_tdata[2]
  PIN s_axis_tdata[30]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 59.808 0.084 59.832 ;
    END
  END s_axis_tdata[30]
  PIN s_axis_tdata[31]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 58.848 0.084 58.872 ;
    END
  END s_axis_tdata[31]
  PIN s_axis_tdata[32]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 57.888 0.084 57.912 ;
    END
  END s_axis_tdata[32]
  PIN s_axis_tdata[33]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 59.712 0.084 59.736 ;
    END
  END s_axis_tdata[33]
  PIN s_axis_tdata[34]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 58.944 0.084 58.968 ;
    END
  END s_axis_tdata[34]
  PIN s_axis_tdata[35]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 59.04 0.084 59.064 ;
    END
  END s_axis_tdata[35]
  PIN s_axis_tdata[36]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 57.792 0.084 57.816 ;
    END
  END s_axis_tdata[36]
  PIN s_axis_tdata[37]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 59.904 0.084 59.928 ;
    END
  END s_axis_tdata[37]
  PIN s_axis_tdata[38]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 58.08 0.084 58.104 ;
    END
  END s_axis_tdata[38]
  PIN s_axis_tdata[39]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 59.328 0.084 59.352 ;
    END
  END s_axis_tdata[39]
  PIN s_axis_tdata[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 54.24 0.084 54.264 ;
    END
  END s_axis_tdata[3]
  PIN s_axis_tdata[40]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 56.064 0.084 56.088 ;
    END
  END s_axis_tdata[40]
  PIN s_axis_tdata[41]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 53.088 0.084 53.112 ;
    END
  END s_axis_tdata[41]
  PIN s_axis_tdata[42]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 55.104 0.084 55.128 ;
    END
  END s_axis_tdata[42]
  PIN s_axis_tdata[43]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 54.432 0.084 54.456 ;
    END
  END s_axis_tdata[43]
  PIN s_axis_tdata[44]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 55.968 0.084 55.992 ;
    END
  END s_axis_tdata[44]
  PIN s_axis_tdata[45]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 52.8 0.084 52.824 ;
    END
  END s_axis_tdata[45]
  PIN s_axis_tdata[46]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 53.76 0.084 53.784 ;
    END
  END s_axis_tdata[46]
  PIN s_axis_tdata[47]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 52.704 0.084 52.728 ;
    END
  END s_axis_tdata[47]
  PIN s_axis_tdata[48]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 53.856 0.084 53.88 ;
    END
  END s_axis_tdata[48]
  PIN s_axis_tdata[49]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 54.912 0.084 54.936 ;
    END
  END s_axis_tdata[49]
  PIN s_axis_tdata[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 53.952 0.084 53.976 ;
    END
  END s_axis_tdata[4]
  PIN s_axis_tdata[50]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 55.776 0.084 55.8 ;
    END
  END s_axis_tdata[50]
  PIN s_axis_tdata[51]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 52.896 0.084 52.92 ;
    END
  END s_axis_tdata[51]
  PIN s_axis_tdata[52]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 54.816 0.084 54.84 ;
    END
  END s_axis_tdata[52]
  PIN s_axis_tdata[53]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 61.536 0.084 61.56 ;
    END
  END s_axis_tdata[53]
  PIN s_axis_tdata[54]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 61.44 0.084 61.464 ;
    END
  END s_axis_tdata[54]
  PIN s_axis_tdata[55]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 61.728 0.084 61.752 ;
    END
  END s_axis_tdata[55]
  PIN s_axis_tdata[56]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 61.632 0.084 61.656 ;
    END
  END s_axis_tdata[56]
  PIN s_axis_tdata[57]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 62.112 0.084 62.136 ;
    END
  END s_axis_tdata[57]
  PIN s_axis_tdata[58]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 62.592 0.084 62.616 ;
    END
  END s_axis_tdata[58]
  PIN s_axis_tdata[59]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 63.456 0.084 63.48 ;
    END
  END s_axis_tdata[59]
  PIN s_axis_tdata[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 54.048 0.084 54.072 ;
    END
  END s_axis_tdata[5]
  PIN s_axis_tdata[60]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 63.648 0.084 63.672 ;
    END
  END s_axis_tdata[60]
  PIN s_axis_tdata[61]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 62.976 0.084 63 ;
    END
  END s_axis_tdata[61]
  PIN s_axis_tdata[62]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 62.688 0.084 62.712 ;
    END
  END s_axis_tdata[62]
  PIN s_axis_tdata[63]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 63.744 0.084 63.768 ;
    END
  END s_axis_tdata[63]
  PIN s_axis_tdata[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 56.448 0.084 56.472 ;
    END
  END s_axis_tdata[6]
  PIN s_axis_tdata[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 55.008 0.084 55.032 ;
    END
  END s_axis_tdata[7]
  PIN s_axis_tdata[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 55.488 0.084 55.512 ;
    END
  END s_axis_tdata[8]
  PIN s_axis_tdata[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 56.736 0.084 56.76 ;
    END
  END s_axis_tdata[9]
  PIN s_axis_tlast
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 64.128 0.084 64.152 ;
    END
  END s_axis_tlast
  PIN s_axis_tready
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 64.032 0.084 64.056 ;
    END
  END s_axis_tready
  PIN s_axis_tuser
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 63.936 0.084 63.96 ;
    END
  END s_axis_tuser
  PIN s_axis_tvalid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 63.84 0.084 63.864 ;
    END
  END s_axis_tvalid
  PIN scan_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  149.568 0 149.592 0.084 ;
    END
  END scan_en
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  102.336 0 102.36 0.084 ;
    END
  END scan_in[0]
  PIN scan_in[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  102.432 0 102.456 0.084 ;
    END
  END scan_in[1]
  PIN scan_in[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  102.528 0 102.552 0.084 ;
    END
  END scan_in[2]
  PIN scan_in[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  102.624 0 102.648 0.084 ;
    END
  END scan_in[3]
  PIN scan_in[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  102.72 0 102.744 0.084 ;
    END
  END scan_in[4]
  PIN scan_in[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  214.176 0 214.2 0.084 ;
    END
  END scan_in[5]
  PIN scan_in[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  214.272 0 214.296 0.084 ;
    END
  END scan_in[6]
  PIN scan_in[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  214.368 0 214.392 0.084 ;
    END
  END scan_in[7]
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  119.232 0 119.256 0.084 ;
    END
  END scan_out[0]
  PIN scan_out[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  121.152 0 121.176 0.084 ;
    END
  END scan_out[1]
  PIN scan_out[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  118.944 0 118.968 0.084 ;
    END
  END scan_out[2]
  PIN scan_out[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  121.056 0 121.08 0.084 ;
    END
  END scan_out[3]
  PIN scan_out[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  119.328 0 119.352 0.084 ;
    END
  END scan_out[4]
  PIN scan_out[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  122.112 0 122.136 0.084 ;
    END
  END scan_out[5]
  PIN scan_out[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  118.752 0 118.776 0.084 ;
    END
  END scan_out[6]
  PIN scan_out[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  121.632 0 121.656 0.084 ;
    END
  END scan_out[7]
  PIN test_mode
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  138.528 0 138.552 0.084 ;
    END
  END test_mode
  PIN wr_addr[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  226.716 68.16 226.8 68.184 ;
    END
  END wr_addr[0]
  PIN wr_addr[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  226.716 72.768 226.8 72.792 ;
    END
  END wr_addr[10]
  PIN wr_addr[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  226.716 74.016 226.8 74.04 ;
    END
  END wr_addr[11]
  PIN wr_addr[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  226.716 74.88 226.8 74.904 ;
    END
  END wr_addr[12]
  PIN wr_addr[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  226.716 71.616 226.8 71.64 ;
    END
  END wr_addr[13]
  PIN wr_addr[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  226.716 73.632 226.8 73.656 ;
    END
  END wr_addr[14]
  PIN wr_addr[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  226.716 74.4 226.8 74.424 ;
    END
  END wr_addr[15]
  PIN wr_addr[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  226.716 74.592 226.8 74.616 ;
    END
  END wr_addr[16]
  PIN wr_addr[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  226.716 74.496 226.8 74.52 ;
    END
  END wr_addr[17]
  PIN wr_addr[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  226.716 75.072 226.8 75.096 ;
    END
  END wr_addr[18]
  PIN wr_addr[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  226.716 73.44 226.8 73.464 ;
    END
  END wr_addr[19]
  PIN wr_addr[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  226.716 71.712 226.8 71.736 ;
    END
  END wr_addr[1]
  PIN wr_addr[20]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  226.716 74.208 226.8 74.232 ;
    END
  END wr_addr[20]
  PIN wr_addr[21]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  226.716 74.688 226.8 74.712 ;
    END
  END wr_addr[21]
  PIN wr_addr[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  226.716 69.888 226.8 69.912 ;
    END
  END wr_addr[2]
  PIN wr_addr[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  226.716 70.656 226.8 70.68 ;
    END
  END wr_addr[3]
  PIN wr_addr[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  226.716 69.408 226.8 69.432 ;
    END
  END wr_addr[4]
  PIN wr_addr[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  226.716 71.424 226.8 71.448 ;
    END
  END wr_addr[5]
  PIN wr_addr[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  226.716 71.808 226.8 71.832 ;
    END
  END wr_addr[6]
  PIN wr_addr[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  226.716 72.576 226.8 72.6 ;
    END
  END wr_addr[7]
  PIN wr_addr[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  226.716 72.48 226.8 72.504 ;
    END
  END wr_addr[8]
  PIN wr_addr[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  226.716 75.168 226.8 75.192 ;
    END
  END wr_addr[9]
  PIN wr_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  226.716 54.528 226.8 54.552 ;
    END
  END wr_data[0]
  PIN wr_data[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  226.716 58.848 226.8 58.872 ;
    END
  END wr_data[10]
  PIN wr_data[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  226.716 57.696 226.8 57.72 ;
    END
  END wr_data[11]
  PIN wr_data[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  226.716 58.08 226.8 58.104 ;
    END
  END wr_data[12]
  PIN wr_data[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  226.716 58.944 226.8 58.968 ;
    END
  END wr_data[13]
  PIN wr_data[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  226.716 53.76 226.8 53.784 ;
    END
  END wr_data[14]
  PIN wr_data[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  226.716 61.536 226.8 61.56 ;
    END
  END wr_data[15]
  PIN wr_data[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  226.716 50.112 226.8 50.136 ;
    END
  END wr_data[16]
  PIN wr_data[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  226.716 53.088 226.8 53.112 ;
    END
  END wr_data[17]
  PIN wr_data[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  226.716 52.224 226.8 52.248 ;
    END
  END wr_data[18]
  PIN wr_data[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  226.716 51.936 226.8 51.96 ;
    END
  END wr_data[19]
  PIN wr_data[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  226.716 55.104 226.8 55.128 ;
    END
  END wr_data[1]
  PIN wr_data[20]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  226.716 60.864 226.8 60.888 ;
    END
  END wr_data[20]
  PIN wr_data[21]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  226.716 50.4 226.8 50.424 ;
    END
  END wr_data[21]
  PIN wr_data[22]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  226.716 50.976 226.8 51 ;
    END
  END wr_data[22]
  PIN wr_data[23]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  226.716 61.92 226.8 61.944 ;
    END
  END wr_data[23]
  PIN wr_data[24]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  226.716 50.208 226.8 50.232 ;
    END
  END wr_data[24]
  PIN wr_data[25]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  226.716 52.8 226.8 52.824 ;
    END
  END wr_data[25]
  PIN wr_data[26]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  226.716 50.304 226.8 50.328 ;
    END
  END wr_data[26]
  PIN wr_data[27]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  226.716 58.176 226.8 58.2 ;
    END
  END wr_data[27]
  PIN wr_data[28]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  226.716 63.456 226.8 63.48 ;
    END
  END wr_data[28]
  PIN wr_data[29]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  226.716 62.592 226.8 62.616 ;
    END
  END wr_data[29]
  PIN wr_data[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  226.716 54.144 226.8 54.168 ;
    END
  END wr_data[2]
  PIN wr_data[30]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  226.716 62.496 226.8 62.52 ;
    END
  END wr_data[30]
  PIN wr_data[31]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  226.716 64.512 226.8 64.536 ;
    END
  END wr_data[31]
  PIN wr_data[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  226.716 56.736 226.8 56.76 ;
    END
  END wr_data[3]
  PIN wr_data[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  226.716 55.872 226.8 55.896 ;
    END
  END wr_data[4]
  PIN wr_data[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  226.716 55.2 226.8 55.224 ;
    END
  END wr_data[5]
  PIN wr_data[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  226.716 56.064 226.8 56.088 ;
    END
  END wr_data[6]
  PIN wr_data[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  226.716 61.344 226.8 61.368 ;
    END
  END wr_data[7]
  PIN wr_data[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  226.716 60 226.8 60.024 ;
    END
  END wr_data[8]
  PIN wr_data[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  226.716 57.312 226.8 57.336 ;
    END
  END wr_data[9]
  PIN wr_ready
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  226.716 58.656 226.8 58.68 ;
    END
  END wr_ready
  PIN wr_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  226.716 71.328 226.8 71.352 ;
    END
  END wr_valid
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT  224.38 1.071 225.98 112.329 ;
        RECT  213.58 1.071 215.18 112.329 ;
        RECT  202.78 1.071 204.38 112.329 ;
        RECT  191.98 1.071 193.58 112.329 ;
        RECT  181.18 1.071 182.78 112.329 ;
        RECT  170.38 1.071 171.98 112.329 ;
        RECT  159.58 1.071 161.18 112.329 ;
        RECT  148.78 1.071 150.38 112.329 ;
        RECT  137.98 1.071 139.58 112.329 ;
        RECT  127.18 1.071 128.78 112.329 ;
        RECT  116.38 1.071 117.98 112.329 ;
        RECT  105.58 1.071 107.18 112.329 ;
        RECT  94.78 1.071 96.38 112.329 ;
        RECT  83.98 1.071 85.58 112.329 ;
        RECT  73.18 1.071 74.78 112.329 ;
        RECT  62.38 1.071 63.98 112.329 ;
        RECT  51.58 1.071 53.18 112.329 ;
        RECT  40.78 1.071 42.38 112.329 ;
        RECT  29.98 1.071 31.58 112.329 ;
        RECT  19.18 1.071 20.78 112.329 ;
        RECT  8.38 1.071 9.98 112.329 ;
    END
    PORT
      LAYER M5 ;
        RECT  85.212 49.2 85.332 64.2 ;
    END
    PORT
      LAYER M5 ;
        RECT  87.912 49.2 88.032 64.2 ;
    END
    PORT
      LAYER M5 ;
        RECT  90.612 49.2 90.732 64.2 ;
    END
    PORT
      LAYER M5 ;
        RECT  93.312 49.2 93.432 64.2 ;
    END
    PORT
      LAYER M5 ;
        RECT  96.012 49.2 96.132 64.2 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M9 ;
        RECT  218.98 1.071 220.58 112.58 ;
        RECT  208.18 1.071 209.78 112.58 ;
        RECT  197.38 1.071 198.98 112.58 ;
        RECT  186.58 1.071 188.18 112.58 ;
        RECT  175.78 1.071 177.38 112.58 ;
        RECT  164.98 1.071 166.58 112.58 ;
        RECT  154.18 1.071 155.78 112.58 ;
        RECT  143.38 1.071 144.98 112.58 ;
        RECT  132.58 1.071 134.18 112.58 ;
        RECT  121.78 1.071 123.38 112.58 ;
        RECT  110.98 1.071 112.58 112.58 ;
        RECT  100.18 1.071 101.78 112.58 ;
        RECT  89.38 1.071 90.98 112.58 ;
        RECT  78.58 1.071 80.18 112.58 ;
        RECT  67.78 1.071 69.38 112.58 ;
        RECT  56.98 1.071 58.58 112.58 ;
        RECT  46.18 1.071 47.78 112.58 ;
        RECT  35.38 1.071 36.98 112.58 ;
        RECT  24.58 1.071 26.18 112.58 ;
        RECT  13.78 1.071 15.38 112.58 ;
        RECT  2.98 1.071 4.58 112.58 ;
    END
    PORT
      LAYER M5 ;
        RECT  85.02 49.2 85.14 64.2 ;
    END
    PORT
      LAYER M5 ;
        RECT  87.72 49.2 87.84 64.2 ;
    END
    PORT
      LAYER M5 ;
        RECT  90.42 49.2 90.54 64.2 ;
    END
    PORT
      LAYER M5 ;
        RECT  93.12 49.2 93.24 64.2 ;
    END
    PORT
      LAYER M5 ;
        RECT  95.82 49.2 95.94 64.2 ;
    END
  END VSS
  OBS
    LAYER LVTN ;
     RECT  0 0 83.436 113.4 ;
     RECT  83.436 0 98.436 49.2 ;
     RECT  83.436 64.2 98.436 113.4 ;
     RECT  98.436 0 226.8 113.4 ;
    LAYER LVTP ;
     RECT  0 0 83.436 113.4 ;
     RECT  83.436 0 98.436 49.2 ;
     RECT  83.436 64.2 98.436 113.4 ;
     RECT  98.436 0 226.8 113.4 ;
    LAYER RVTN ;
     RECT  0 0 83.436 113.4 ;
     RECT  83.436 0 98.436 49.2 ;
     RECT  83.436 64.2 98.436 113.4 ;
     RECT  98.436 0 226.8 113.4 ;
    LAYER RVTP ;
     RECT  0 0 83.436 113.4 ;
     RECT  83.436 0 98.436 49.2 ;
     RECT  83.436 64.2 98.436 113.4 ;
     RECT  98.436 0 226.8 113.4 ;
    LAYER SLVTN ;
     RECT  0 0 83.436 113.4 ;
     RECT  83.436 0 98.436 49.2 ;
     RECT  83.436 64.2 98.436 113.4 ;
     RECT  98.436 0 226.8 113.4 ;
    LAYER SLVTP ;
     RECT  0 0 83.436 113.4 ;
     RECT  83.436 0 98.436 49.2 ;
     RECT  83.436 64.2 98.436 113.4 ;
     RECT  98.436 0 226.8 113.4 ;
    LAYER M1 ;
     RECT  0 0 83.436 113.4 ;
     RECT  83.436 0 98.436 49.2 ;
     RECT  83.436 64.2 98.436 113.4 ;
     RECT  98.436 0 226.8 113.4 ;
    LAYER M2 ;
     RECT  0 0 83.436 113.4 ;
     RECT  83.436 0 98.436 49.2 ;
     RECT  83.436 64.2 98.436 113.4 ;
     RECT  98.436 0 226.8 113.4 ;
    LAYER M3 ;
     RECT  0 0 83.436 113.4 ;
     RECT  83.436 0 98.436 49.2 ;
     RECT  83.436 64.2 98.436 113.4 ;
     RECT  98.436 0 226.8 113.4 ;
    LAYER M4 ;
     RECT  0 0 83.436 113.4 ;
     RECT  83.436 0 98.436 49.2 ;
     RECT  83.436 64.2 98.436 113.4 ;
     RECT  98.436 0 226.8 113.4 ;
    LAYER M5 ;
     RECT  0 0 83.436 113.4 ;
     RECT  83.436 0 91.332 49.2 ;
     RECT  83.436 64.2 91.332 113.4 ;
     RECT  91.332 0 92.484 49.2 ;
     RECT  92.484 0 98.436 49.2 ;
     RECT  92.484 64.2 98.436 113.4 ;
     RECT  98.436 0 226.8 113.4 ;
    LAYER M6 ;
     RECT  0 0 226.8 113.4 ;
    LAYER M7 ;
     RECT  0 0 226.8 113.4 ;
    LAYER M8 ;
     RECT  0 0 226.8 113.4 ;
    LAYER M9 ;
     RECT  0 0 226.8 113.4 ;
  END
END terceira_enc
END LIBRARY
