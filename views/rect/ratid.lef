VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO ratid
  FOREIGN ratid 0 0 ;
  CLASS BLOCK ;
  SIZE 225.18 BY 112.59 ;
  PIN cap_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  112.704 112.39 112.728 112.59 ;
    END
  END cap_clk
  PIN cap_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  107.232 112.39 107.256 112.59 ;
    END
  END cap_data[0]
  PIN cap_data[100]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  92.832 112.39 92.856 112.59 ;
    END
  END cap_data[100]
  PIN cap_data[101]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  132.288 112.39 132.312 112.59 ;
    END
  END cap_data[101]
  PIN cap_data[102]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  92.544 112.39 92.568 112.59 ;
    END
  END cap_data[102]
  PIN cap_data[103]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  132.576 112.39 132.6 112.59 ;
    END
  END cap_data[103]
  PIN cap_data[104]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  92.256 112.39 92.28 112.59 ;
    END
  END cap_data[104]
  PIN cap_data[105]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  132.864 112.39 132.888 112.59 ;
    END
  END cap_data[105]
  PIN cap_data[106]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  91.968 112.39 91.992 112.59 ;
    END
  END cap_data[106]
  PIN cap_data[107]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  133.152 112.39 133.176 112.59 ;
    END
  END cap_data[107]
  PIN cap_data[108]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  91.68 112.39 91.704 112.59 ;
    END
  END cap_data[108]
  PIN cap_data[109]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  133.44 112.39 133.464 112.59 ;
    END
  END cap_data[109]
  PIN cap_data[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  105.792 112.39 105.816 112.59 ;
    END
  END cap_data[10]
  PIN cap_data[110]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  91.392 112.39 91.416 112.59 ;
    END
  END cap_data[110]
  PIN cap_data[111]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  133.728 112.39 133.752 112.59 ;
    END
  END cap_data[111]
  PIN cap_data[112]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  91.104 112.39 91.128 112.59 ;
    END
  END cap_data[112]
  PIN cap_data[113]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  134.016 112.39 134.04 112.59 ;
    END
  END cap_data[113]
  PIN cap_data[114]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  90.816 112.39 90.84 112.59 ;
    END
  END cap_data[114]
  PIN cap_data[115]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  134.304 112.39 134.328 112.59 ;
    END
  END cap_data[115]
  PIN cap_data[116]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  90.528 112.39 90.552 112.59 ;
    END
  END cap_data[116]
  PIN cap_data[117]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  134.592 112.39 134.616 112.59 ;
    END
  END cap_data[117]
  PIN cap_data[118]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  90.24 112.39 90.264 112.59 ;
    END
  END cap_data[118]
  PIN cap_data[119]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  134.88 112.39 134.904 112.59 ;
    END
  END cap_data[119]
  PIN cap_data[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  119.328 112.39 119.352 112.59 ;
    END
  END cap_data[11]
  PIN cap_data[120]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  89.952 112.39 89.976 112.59 ;
    END
  END cap_data[120]
  PIN cap_data[121]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  135.168 112.39 135.192 112.59 ;
    END
  END cap_data[121]
  PIN cap_data[122]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  89.664 112.39 89.688 112.59 ;
    END
  END cap_data[122]
  PIN cap_data[123]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  135.456 112.39 135.48 112.59 ;
    END
  END cap_data[123]
  PIN cap_data[124]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  89.376 112.39 89.4 112.59 ;
    END
  END cap_data[124]
  PIN cap_data[125]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  135.744 112.39 135.768 112.59 ;
    END
  END cap_data[125]
  PIN cap_data[126]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  89.088 112.39 89.112 112.59 ;
    END
  END cap_data[126]
  PIN cap_data[127]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  136.032 112.39 136.056 112.59 ;
    END
  END cap_data[127]
  PIN cap_data[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  105.504 112.39 105.528 112.59 ;
    END
  END cap_data[12]
  PIN cap_data[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  119.616 112.39 119.64 112.59 ;
    END
  END cap_data[13]
  PIN cap_data[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  105.216 112.39 105.24 112.59 ;
    END
  END cap_data[14]
  PIN cap_data[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  119.904 112.39 119.928 112.59 ;
    END
  END cap_data[15]
  PIN cap_data[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  104.928 112.39 104.952 112.59 ;
    END
  END cap_data[16]
  PIN cap_data[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  120.192 112.39 120.216 112.59 ;
    END
  END cap_data[17]
  PIN cap_data[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  104.64 112.39 104.664 112.59 ;
    END
  END cap_data[18]
  PIN cap_data[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  120.48 112.39 120.504 112.59 ;
    END
  END cap_data[19]
  PIN cap_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  117.888 112.39 117.912 112.59 ;
    END
  END cap_data[1]
  PIN cap_data[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  104.352 112.39 104.376 112.59 ;
    END
  END cap_data[20]
  PIN cap_data[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  120.768 112.39 120.792 112.59 ;
    END
  END cap_data[21]
  PIN cap_data[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  104.064 112.39 104.088 112.59 ;
    END
  END cap_data[22]
  PIN cap_data[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  121.056 112.39 121.08 112.59 ;
    END
  END cap_data[23]
  PIN cap_data[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  103.776 112.39 103.8 112.59 ;
    END
  END cap_data[24]
  PIN cap_data[25]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  121.344 112.39 121.368 112.59 ;
    END
  END cap_data[25]
  PIN cap_data[26]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  103.488 112.39 103.512 112.59 ;
    END
  END cap_data[26]
  PIN cap_data[27]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  121.632 112.39 121.656 112.59 ;
    END
  END cap_data[27]
  PIN cap_data[28]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  103.2 112.39 103.224 112.59 ;
    END
  END cap_data[28]
  PIN cap_data[29]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  121.92 112.39 121.944 112.59 ;
    END
  END cap_data[29]
  PIN cap_data[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  106.944 112.39 106.968 112.59 ;
    END
  END cap_data[2]
  PIN cap_data[30]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  102.912 112.39 102.936 112.59 ;
    END
  END cap_data[30]
  PIN cap_data[31]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  122.208 112.39 122.232 112.59 ;
    END
  END cap_data[31]
  PIN cap_data[32]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  102.624 112.39 102.648 112.59 ;
    END
  END cap_data[32]
  PIN cap_data[33]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  122.496 112.39 122.52 112.59 ;
    END
  END cap_data[33]
  PIN cap_data[34]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  102.336 112.39 102.36 112.59 ;
    END
  END cap_data[34]
  PIN cap_data[35]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  122.784 112.39 122.808 112.59 ;
    END
  END cap_data[35]
  PIN cap_data[36]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  102.048 112.39 102.072 112.59 ;
    END
  END cap_data[36]
  PIN cap_data[37]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  123.072 112.39 123.096 112.59 ;
    END
  END cap_data[37]
  PIN cap_data[38]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  101.76 112.39 101.784 112.59 ;
    END
  END cap_data[38]
  PIN cap_data[39]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  123.36 112.39 123.384 112.59 ;
    END
  END cap_data[39]
  PIN cap_data[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  118.176 112.39 118.2 112.59 ;
    END
  END cap_data[3]
  PIN cap_data[40]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  101.472 112.39 101.496 112.59 ;
    END
  END cap_data[40]
  PIN cap_data[41]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  123.648 112.39 123.672 112.59 ;
    END
  END cap_data[41]
  PIN cap_data[42]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  101.184 112.39 101.208 112.59 ;
    END
  END cap_data[42]
  PIN cap_data[43]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  123.936 112.39 123.96 112.59 ;
    END
  END cap_data[43]
  PIN cap_data[44]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  100.896 112.39 100.92 112.59 ;
    END
  END cap_data[44]
  PIN cap_data[45]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  124.224 112.39 124.248 112.59 ;
    END
  END cap_data[45]
  PIN cap_data[46]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  100.608 112.39 100.632 112.59 ;
    END
  END cap_data[46]
  PIN cap_data[47]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  124.512 112.39 124.536 112.59 ;
    END
  END cap_data[47]
  PIN cap_data[48]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  100.32 112.39 100.344 112.59 ;
    END
  END cap_data[48]
  PIN cap_data[49]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  124.8 112.39 124.824 112.59 ;
    END
  END cap_data[49]
  PIN cap_data[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  106.656 112.39 106.68 112.59 ;
    END
  END cap_data[4]
  PIN cap_data[50]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  100.032 112.39 100.056 112.59 ;
    END
  END cap_data[50]
  PIN cap_data[51]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  125.088 112.39 125.112 112.59 ;
    END
  END cap_data[51]
  PIN cap_data[52]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  99.744 112.39 99.768 112.59 ;
    END
  END cap_data[52]
  PIN cap_data[53]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  125.376 112.39 125.4 112.59 ;
    END
  END cap_data[53]
  PIN cap_data[54]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  99.456 112.39 99.48 112.59 ;
    END
  END cap_data[54]
  PIN cap_data[55]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  125.664 112.39 125.688 112.59 ;
    END
  END cap_data[55]
  PIN cap_data[56]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  99.168 112.39 99.192 112.59 ;
    END
  END cap_data[56]
  PIN cap_data[57]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  125.952 112.39 125.976 112.59 ;
    END
  END cap_data[57]
  PIN cap_data[58]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  98.88 112.39 98.904 112.59 ;
    END
  END cap_data[58]
  PIN cap_data[59]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  126.24 112.39 126.264 112.59 ;
    END
  END cap_data[59]
  PIN cap_data[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  118.464 112.39 118.488 112.59 ;
    END
  END cap_data[5]
  PIN cap_data[60]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  98.592 112.39 98.616 112.59 ;
    END
  END cap_data[60]
  PIN cap_data[61]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  126.528 112.39 126.552 112.59 ;
    END
  END cap_data[61]
  PIN cap_data[62]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  98.304 112.39 98.328 112.59 ;
    END
  END cap_data[62]
  PIN cap_data[63]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  126.816 112.39 126.84 112.59 ;
    END
  END cap_data[63]
  PIN cap_data[64]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  98.016 112.39 98.04 112.59 ;
    END
  END cap_data[64]
  PIN cap_data[65]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  127.104 112.39 127.128 112.59 ;
    END
  END cap_data[65]
  PIN cap_data[66]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  97.728 112.39 97.752 112.59 ;
    END
  END cap_data[66]
  PIN cap_data[67]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  127.392 112.39 127.416 112.59 ;
    END
  END cap_data[67]
  PIN cap_data[68]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  97.44 112.39 97.464 112.59 ;
    END
  END cap_data[68]
  PIN cap_data[69]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  127.68 112.39 127.704 112.59 ;
    END
  END cap_data[69]
  PIN cap_data[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  106.368 112.39 106.392 112.59 ;
    END
  END cap_data[6]
  PIN cap_data[70]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  97.152 112.39 97.176 112.59 ;
    END
  END cap_data[70]
  PIN cap_data[71]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  127.968 112.39 127.992 112.59 ;
    END
  END cap_data[71]
  PIN cap_data[72]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  96.864 112.39 96.888 112.59 ;
    END
  END cap_data[72]
  PIN cap_data[73]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  128.256 112.39 128.28 112.59 ;
    END
  END cap_data[73]
  PIN cap_data[74]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  96.576 112.39 96.6 112.59 ;
    END
  END cap_data[74]
  PIN cap_data[75]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  128.544 112.39 128.568 112.59 ;
    END
  END cap_data[75]
  PIN cap_data[76]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  96.288 112.39 96.312 112.59 ;
    END
  END cap_data[76]
  PIN cap_data[77]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  128.832 112.39 128.856 112.59 ;
    END
  END cap_data[77]
  PIN cap_data[78]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  96 112.39 96.024 112.59 ;
    END
  END cap_data[78]
  PIN cap_data[79]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  129.12 112.39 129.144 112.59 ;
    END
  END cap_data[79]
  PIN cap_data[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  118.752 112.39 118.776 112.59 ;
    END
  END cap_data[7]
  PIN cap_data[80]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  95.712 112.39 95.736 112.59 ;
    END
  END cap_data[80]
  PIN cap_data[81]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  129.408 112.39 129.432 112.59 ;
    END
  END cap_data[81]
  PIN cap_data[82]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  95.424 112.39 95.448 112.59 ;
    END
  END cap_data[82]
  PIN cap_data[83]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  129.696 112.39 129.72 112.59 ;
    END
  END cap_data[83]
  PIN cap_data[84]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  95.136 112.39 95.16 112.59 ;
    END
  END cap_data[84]
  PIN cap_data[85]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  129.984 112.39 130.008 112.59 ;
    END
  END cap_data[85]
  PIN cap_data[86]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  94.848 112.39 94.872 112.59 ;
    END
  END cap_data[86]
  PIN cap_data[87]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  130.272 112.39 130.296 112.59 ;
    END
  END cap_data[87]
  PIN cap_data[88]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  94.56 112.39 94.584 112.59 ;
    END
  END cap_data[88]
  PIN cap_data[89]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  130.56 112.39 130.584 112.59 ;
    END
  END cap_data[89]
  PIN cap_data[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  106.08 112.39 106.104 112.59 ;
    END
  END cap_data[8]
  PIN cap_data[90]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  94.272 112.39 94.296 112.59 ;
    END
  END cap_data[90]
  PIN cap_data[91]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  130.848 112.39 130.872 112.59 ;
    END
  END cap_data[91]
  PIN cap_data[92]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  93.984 112.39 94.008 112.59 ;
    END
  END cap_data[92]
  PIN cap_data[93]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  131.136 112.39 131.16 112.59 ;
    END
  END cap_data[93]
  PIN cap_data[94]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  93.696 112.39 93.72 112.59 ;
    END
  END cap_data[94]
  PIN cap_data[95]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  131.424 112.39 131.448 112.59 ;
    END
  END cap_data[95]
  PIN cap_data[96]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  93.408 112.39 93.432 112.59 ;
    END
  END cap_data[96]
  PIN cap_data[97]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  131.712 112.39 131.736 112.59 ;
    END
  END cap_data[97]
  PIN cap_data[98]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  93.12 112.39 93.144 112.59 ;
    END
  END cap_data[98]
  PIN cap_data[99]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  132 112.39 132.024 112.59 ;
    END
  END cap_data[99]
  PIN cap_data[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  119.04 112.39 119.064 112.59 ;
    END
  END cap_data[9]
  PIN cap_header[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  111.84 112.39 111.864 112.59 ;
    END
  END cap_header[0]
  PIN cap_header[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  110.4 112.39 110.424 112.59 ;
    END
  END cap_header[10]
  PIN cap_header[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  114.72 112.39 114.744 112.59 ;
    END
  END cap_header[11]
  PIN cap_header[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  110.112 112.39 110.136 112.59 ;
    END
  END cap_header[12]
  PIN cap_header[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  115.008 112.39 115.032 112.59 ;
    END
  END cap_header[13]
  PIN cap_header[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  109.824 112.39 109.848 112.59 ;
    END
  END cap_header[14]
  PIN cap_header[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  115.296 112.39 115.32 112.59 ;
    END
  END cap_header[15]
  PIN cap_header[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  109.536 112.39 109.56 112.59 ;
    END
  END cap_header[16]
  PIN cap_header[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  115.584 112.39 115.608 112.59 ;
    END
  END cap_header[17]
  PIN cap_header[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  109.248 112.39 109.272 112.59 ;
    END
  END cap_header[18]
  PIN cap_header[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  115.872 112.39 115.896 112.59 ;
    END
  END cap_header[19]
  PIN cap_header[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  113.28 112.39 113.304 112.59 ;
    END
  END cap_header[1]
  PIN cap_header[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  108.96 112.39 108.984 112.59 ;
    END
  END cap_header[20]
  PIN cap_header[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  116.16 112.39 116.184 112.59 ;
    END
  END cap_header[21]
  PIN cap_header[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  108.672 112.39 108.696 112.59 ;
    END
  END cap_header[22]
  PIN cap_header[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  116.448 112.39 116.472 112.59 ;
    END
  END cap_header[23]
  PIN cap_header[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  108.384 112.39 108.408 112.59 ;
    END
  END cap_header[24]
  PIN cap_header[25]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  116.736 112.39 116.76 112.59 ;
    END
  END cap_header[25]
  PIN cap_header[26]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  108.096 112.39 108.12 112.59 ;
    END
  END cap_header[26]
  PIN cap_header[27]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  117.024 112.39 117.048 112.59 ;
    END
  END cap_header[27]
  PIN cap_header[28]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  107.808 112.39 107.832 112.59 ;
    END
  END cap_header[28]
  PIN cap_header[29]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  117.312 112.39 117.336 112.59 ;
    END
  END cap_header[29]
  PIN cap_header[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  111.552 112.39 111.576 112.59 ;
    END
  END cap_header[2]
  PIN cap_header[30]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  107.52 112.39 107.544 112.59 ;
    END
  END cap_header[30]
  PIN cap_header[31]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  117.6 112.39 117.624 112.59 ;
    END
  END cap_header[31]
  PIN cap_header[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  113.568 112.39 113.592 112.59 ;
    END
  END cap_header[3]
  PIN cap_header[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  111.264 112.39 111.288 112.59 ;
    END
  END cap_header[4]
  PIN cap_header[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  113.856 112.39 113.88 112.59 ;
    END
  END cap_header[5]
  PIN cap_header[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  110.976 112.39 111 112.59 ;
    END
  END cap_header[6]
  PIN cap_header[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  114.144 112.39 114.168 112.59 ;
    END
  END cap_header[7]
  PIN cap_header[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  110.688 112.39 110.712 112.59 ;
    END
  END cap_header[8]
  PIN cap_header[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  114.432 112.39 114.456 112.59 ;
    END
  END cap_header[9]
  PIN cap_ready
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  112.992 112.39 113.016 112.59 ;
    END
  END cap_ready
  PIN cap_rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 5.424 0.2 5.448 ;
    END
  END cap_rst_n
  PIN cap_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  112.128 112.39 112.152 112.59 ;
    END
  END cap_valid
  PIN core_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  112.416 112.39 112.44 112.59 ;
    END
  END core_clk
  PIN core_rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 2.544 0.2 2.568 ;
    END
  END core_rst_n
  PIN res_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  180.336 0 180.36 0.2 ;
    END
  END res_data[0]
  PIN res_data[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  184.8 0 184.824 0.2 ;
    END
  END res_data[10]
  PIN res_data[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  185.232 0 185.256 0.2 ;
    END
  END res_data[11]
  PIN res_data[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  185.664 0 185.688 0.2 ;
    END
  END res_data[12]
  PIN res_data[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  186.096 0 186.12 0.2 ;
    END
  END res_data[13]
  PIN res_data[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  186.576 0 186.6 0.2 ;
    END
  END res_data[14]
  PIN res_data[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  187.008 0 187.032 0.2 ;
    END
  END res_data[15]
  PIN res_data[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  187.44 0 187.464 0.2 ;
    END
  END res_data[16]
  PIN res_data[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  187.872 0 187.896 0.2 ;
    END
  END res_data[17]
  PIN res_data[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  188.352 0 188.376 0.2 ;
    END
  END res_data[18]
  PIN res_data[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  188.784 0 188.808 0.2 ;
    END
  END res_data[19]
  PIN res_data[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  180.816 0 180.84 0.2 ;
    END
  END res_data[1]
  PIN res_data[20]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  189.216 0 189.24 0.2 ;
    END
  END res_data[20]
  PIN res_data[21]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  189.648 0 189.672 0.2 ;
    END
  END res_data[21]
  PIN res_data[22]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  190.128 0 190.152 0.2 ;
    END
  END res_data[22]
  PIN res_data[23]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  190.56 0 190.584 0.2 ;
    END
  END res_data[23]
  PIN res_data[24]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  190.992 0 191.016 0.2 ;
    END
  END res_data[24]
  PIN res_data[25]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  191.424 0 191.448 0.2 ;
    END
  END res_data[25]
  PIN res_data[26]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  191.904 0 191.928 0.2 ;
    END
  END res_data[26]
  PIN res_data[27]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  192.336 0 192.36 0.2 ;
    END
  END res_data[27]
  PIN res_data[28]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  192.768 0 192.792 0.2 ;
    END
  END res_data[28]
  PIN res_data[29]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  193.2 0 193.224 0.2 ;
    END
  END res_data[29]
  PIN res_data[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  181.248 0 181.272 0.2 ;
    END
  END res_data[2]
  PIN res_data[30]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  193.68 0 193.704 0.2 ;
    END
  END res_data[30]
  PIN res_data[31]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  194.112 0 194.136 0.2 ;
    END
  END res_data[31]
  PIN res_data[32]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  194.544 0 194.568 0.2 ;
    END
  END res_data[32]
  PIN res_data[33]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  194.976 0 195 0.2 ;
    END
  END res_data[33]
  PIN res_data[34]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  195.456 0 195.48 0.2 ;
    END
  END res_data[34]
  PIN res_data[35]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  195.888 0 195.912 0.2 ;
    END
  END res_data[35]
  PIN res_data[36]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  196.32 0 196.344 0.2 ;
    END
  END res_data[36]
  PIN res_data[37]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  196.752 0 196.776 0.2 ;
    END
  END res_data[37]
  PIN res_data[38]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  197.232 0 197.256 0.2 ;
    END
  END res_data[38]
  PIN res_data[39]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  197.664 0 197.688 0.2 ;
    END
  END res_data[39]
  PIN res_data[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  181.68 0 181.704 0.2 ;
    END
  END res_data[3]
  PIN res_data[40]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  198.096 0 198.12 0.2 ;
    END
  END res_data[40]
  PIN res_data[41]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  198.528 0 198.552 0.2 ;
    END
  END res_data[41]
  PIN res_data[42]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  198.96 0 198.984 0.2 ;
    END
  END res_data[42]
  PIN res_data[43]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  199.44 0 199.464 0.2 ;
    END
  END res_data[43]
  PIN res_data[44]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  199.872 0 199.896 0.2 ;
    END
  END res_data[44]
  PIN res_data[45]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  200.304 0 200.328 0.2 ;
    END
  END res_data[45]
  PIN res_data[46]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  200.736 0 200.76 0.2 ;
    END
  END res_data[46]
  PIN res_data[47]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  201.216 0 201.24 0.2 ;
    END
  END res_data[47]
  PIN res_data[48]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  201.648 0 201.672 0.2 ;
    END
  END res_data[48]
  PIN res_data[49]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  202.08 0 202.104 0.2 ;
    END
  END res_data[49]
  PIN res_data[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  182.112 0 182.136 0.2 ;
    END
  END res_data[4]
  PIN res_data[50]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  202.512 0 202.536 0.2 ;
    END
  END res_data[50]
  PIN res_data[51]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  202.992 0 203.016 0.2 ;
    END
  END res_data[51]
  PIN res_data[52]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  203.424 0 203.448 0.2 ;
    END
  END res_data[52]
  PIN res_data[53]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  203.856 0 203.88 0.2 ;
    END
  END res_data[53]
  PIN res_data[54]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  204.288 0 204.312 0.2 ;
    END
  END res_data[54]
  PIN res_data[55]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  204.768 0 204.792 0.2 ;
    END
  END res_data[55]
  PIN res_data[56]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  205.2 0 205.224 0.2 ;
    END
  END res_data[56]
  PIN res_data[57]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  205.632 0 205.656 0.2 ;
    END
  END res_data[57]
  PIN res_data[58]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  206.064 0 206.088 0.2 ;
    END
  END res_data[58]
  PIN res_data[59]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  206.544 0 206.568 0.2 ;
    END
  END res_data[59]
  PIN res_data[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  182.592 0 182.616 0.2 ;
    END
  END res_data[5]
  PIN res_data[60]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  206.976 0 207 0.2 ;
    END
  END res_data[60]
  PIN res_data[61]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  207.408 0 207.432 0.2 ;
    END
  END res_data[61]
  PIN res_data[62]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  207.84 0 207.864 0.2 ;
    END
  END res_data[62]
  PIN res_data[63]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  208.32 0 208.344 0.2 ;
    END
  END res_data[63]
  PIN res_data[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  183.024 0 183.048 0.2 ;
    END
  END res_data[6]
  PIN res_data[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  183.456 0 183.48 0.2 ;
    END
  END res_data[7]
  PIN res_data[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  183.888 0 183.912 0.2 ;
    END
  END res_data[8]
  PIN res_data[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  184.368 0 184.392 0.2 ;
    END
  END res_data[9]
  PIN res_ready
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  209.184 0 209.208 0.2 ;
    END
  END res_ready
  PIN res_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  208.752 0 208.776 0.2 ;
    END
  END res_valid
  PIN ring_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  212.88 0 212.904 0.2 ;
    END
  END ring_clk
  PIN ring_din
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  215.376 0 215.4 0.2 ;
    END
  END ring_din
  PIN ring_dout
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  222.864 0 222.888 0.2 ;
    END
  END ring_dout
  PIN ring_rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 8.352 0.2 8.376 ;
    END
  END ring_rst_n
  PIN ring_shift
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  217.872 0 217.896 0.2 ;
    END
  END ring_shift
  PIN ring_update
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  220.368 0 220.392 0.2 ;
    END
  END ring_update
  PIN scan_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 11.232 0.2 11.256 ;
    END
  END scan_clk
  PIN scan_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 17.04 0.2 17.064 ;
    END
  END scan_en
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 107.136 0.2 107.16 ;
    END
  END scan_in[0]
  PIN scan_in[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 49.008 0.2 49.032 ;
    END
  END scan_in[10]
  PIN scan_in[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 43.2 0.2 43.224 ;
    END
  END scan_in[11]
  PIN scan_in[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 37.392 0.2 37.416 ;
    END
  END scan_in[12]
  PIN scan_in[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 31.584 0.2 31.608 ;
    END
  END scan_in[13]
  PIN scan_in[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 25.776 0.2 25.8 ;
    END
  END scan_in[14]
  PIN scan_in[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 19.968 0.2 19.992 ;
    END
  END scan_in[15]
  PIN scan_in[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 101.328 0.2 101.352 ;
    END
  END scan_in[1]
  PIN scan_in[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 95.52 0.2 95.544 ;
    END
  END scan_in[2]
  PIN scan_in[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 89.712 0.2 89.736 ;
    END
  END scan_in[3]
  PIN scan_in[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 83.904 0.2 83.928 ;
    END
  END scan_in[4]
  PIN scan_in[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 78.096 0.2 78.12 ;
    END
  END scan_in[5]
  PIN scan_in[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 72.288 0.2 72.312 ;
    END
  END scan_in[6]
  PIN scan_in[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 66.432 0.2 66.456 ;
    END
  END scan_in[7]
  PIN scan_in[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 60.624 0.2 60.648 ;
    END
  END scan_in[8]
  PIN scan_in[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 54.816 0.2 54.84 ;
    END
  END scan_in[9]
  PIN scan_mode
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 14.16 0.2 14.184 ;
    END
  END scan_mode
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 110.064 0.2 110.088 ;
    END
  END scan_out[0]
  PIN scan_out[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 51.936 0.2 51.96 ;
    END
  END scan_out[10]
  PIN scan_out[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 46.128 0.2 46.152 ;
    END
  END scan_out[11]
  PIN scan_out[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 40.32 0.2 40.344 ;
    END
  END scan_out[12]
  PIN scan_out[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 34.464 0.2 34.488 ;
    END
  END scan_out[13]
  PIN scan_out[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 28.656 0.2 28.68 ;
    END
  END scan_out[14]
  PIN scan_out[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 22.848 0.2 22.872 ;
    END
  END scan_out[15]
  PIN scan_out[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 104.256 0.2 104.28 ;
    END
  END scan_out[1]
  PIN scan_out[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 98.4 0.2 98.424 ;
    END
  END scan_out[2]
  PIN scan_out[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 92.592 0.2 92.616 ;
    END
  END scan_out[3]
  PIN scan_out[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 86.784 0.2 86.808 ;
    END
  END scan_out[4]
  PIN scan_out[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 80.976 0.2 81 ;
    END
  END scan_out[5]
  PIN scan_out[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 75.168 0.2 75.192 ;
    END
  END scan_out[6]
  PIN scan_out[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 69.36 0.2 69.384 ;
    END
  END scan_out[7]
  PIN scan_out[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 63.552 0.2 63.576 ;
    END
  END scan_out[8]
  PIN scan_out[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 57.744 0.2 57.768 ;
    END
  END scan_out[9]
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M8 ;
        RECT  1.08 91.88 224.1 93.48 ;
        RECT  1.08 70.28 224.1 71.88 ;
        RECT  1.08 48.68 224.1 50.28 ;
        RECT  1.08 27.08 224.1 28.68 ;
        RECT  1.08 5.48 224.1 7.08 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M8 ;
        RECT  23.408 1.106 121.152 1.206 ;
        RECT  1.08 110.28 224.1 111.88 ;
        RECT  1.08 88.68 224.1 90.28 ;
        RECT  1.08 67.08 224.1 68.68 ;
        RECT  1.08 45.48 224.1 47.08 ;
        RECT  1.08 23.88 224.1 25.48 ;
        RECT  1.08 2.28 224.1 3.88 ;
    END
  END VSS
  OBS
    LAYER LVTN ;
     RECT 0.000 0.000 225.180 112.590 ;
    LAYER LVTP ;
     RECT 0.000 0.000 225.180 112.590 ;
    LAYER RVTN ;
     RECT 0.000 0.000 225.180 112.590 ;
    LAYER RVTP ;
     RECT 0.000 0.000 225.180 112.590 ;
    LAYER SLVTN ;
     RECT 0.000 0.000 225.180 112.590 ;
    LAYER SLVTP ;
     RECT 0.000 0.000 225.180 112.590 ;
    LAYER M1 ;
     RECT 0.000 0.000 225.180 112.590 ;
    LAYER M2 ;
     RECT 0.000 0.000 225.180 112.590 ;
    LAYER M3 ;
     RECT 0.000 0.000 225.180 112.590 ;
    LAYER M4 ;
     RECT 0.000 0.000 225.180 112.590 ;
    LAYER M5 ;
     RECT 0.000 0.000 225.180 112.590 ;
    LAYER M6 ;
     RECT 0.000 0.000 225.180 112.590 ;
    LAYER M7 ;
     RECT 0.000 0.000 225.180 112.590 ;
  END
END ratid
END LIBRARY
