VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO ratid
  FOREIGN ratid 0 0 ;
  CLASS BLOCK ;
  SIZE 215.838 BY 143.91 ;
  PIN cap_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  130.848 78.91 130.872 79.11 ;
    END
  END cap_clk
  PIN cap_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  129.292 95.904 129.492 95.928 ;
    END
  END cap_data[0]
  PIN cap_data[100]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  129.292 141.312 129.492 141.336 ;
    END
  END cap_data[100]
  PIN cap_data[101]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  192.624 78.91 192.648 79.11 ;
    END
  END cap_data[101]
  PIN cap_data[102]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  129.292 142.224 129.492 142.248 ;
    END
  END cap_data[102]
  PIN cap_data[103]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  193.536 78.91 193.56 79.11 ;
    END
  END cap_data[103]
  PIN cap_data[104]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  194.448 78.91 194.472 79.11 ;
    END
  END cap_data[104]
  PIN cap_data[105]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  195.36 78.91 195.384 79.11 ;
    END
  END cap_data[105]
  PIN cap_data[106]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  196.272 78.91 196.296 79.11 ;
    END
  END cap_data[106]
  PIN cap_data[107]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  197.136 78.91 197.16 79.11 ;
    END
  END cap_data[107]
  PIN cap_data[108]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  198.048 78.91 198.072 79.11 ;
    END
  END cap_data[108]
  PIN cap_data[109]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  198.96 78.91 198.984 79.11 ;
    END
  END cap_data[109]
  PIN cap_data[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  129.292 100.464 129.492 100.488 ;
    END
  END cap_data[10]
  PIN cap_data[110]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  199.872 78.91 199.896 79.11 ;
    END
  END cap_data[110]
  PIN cap_data[111]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  200.784 78.91 200.808 79.11 ;
    END
  END cap_data[111]
  PIN cap_data[112]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  201.696 78.91 201.72 79.11 ;
    END
  END cap_data[112]
  PIN cap_data[113]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  202.608 78.91 202.632 79.11 ;
    END
  END cap_data[113]
  PIN cap_data[114]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  203.52 78.91 203.544 79.11 ;
    END
  END cap_data[114]
  PIN cap_data[115]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  204.432 78.91 204.456 79.11 ;
    END
  END cap_data[115]
  PIN cap_data[116]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  205.344 78.91 205.368 79.11 ;
    END
  END cap_data[116]
  PIN cap_data[117]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  206.256 78.91 206.28 79.11 ;
    END
  END cap_data[117]
  PIN cap_data[118]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  207.168 78.91 207.192 79.11 ;
    END
  END cap_data[118]
  PIN cap_data[119]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  208.08 78.91 208.104 79.11 ;
    END
  END cap_data[119]
  PIN cap_data[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  151.728 78.91 151.752 79.11 ;
    END
  END cap_data[11]
  PIN cap_data[120]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  208.992 78.91 209.016 79.11 ;
    END
  END cap_data[120]
  PIN cap_data[121]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  209.856 78.91 209.88 79.11 ;
    END
  END cap_data[121]
  PIN cap_data[122]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  210.768 78.91 210.792 79.11 ;
    END
  END cap_data[122]
  PIN cap_data[123]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  211.68 78.91 211.704 79.11 ;
    END
  END cap_data[123]
  PIN cap_data[124]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  212.592 78.91 212.616 79.11 ;
    END
  END cap_data[124]
  PIN cap_data[125]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  213.504 78.91 213.528 79.11 ;
    END
  END cap_data[125]
  PIN cap_data[126]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  214.416 78.91 214.44 79.11 ;
    END
  END cap_data[126]
  PIN cap_data[127]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  129.292 143.136 129.492 143.16 ;
    END
  END cap_data[127]
  PIN cap_data[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  129.292 101.376 129.492 101.4 ;
    END
  END cap_data[12]
  PIN cap_data[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  152.64 78.91 152.664 79.11 ;
    END
  END cap_data[13]
  PIN cap_data[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  129.292 102.24 129.492 102.264 ;
    END
  END cap_data[14]
  PIN cap_data[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  153.552 78.91 153.576 79.11 ;
    END
  END cap_data[15]
  PIN cap_data[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  129.292 103.152 129.492 103.176 ;
    END
  END cap_data[16]
  PIN cap_data[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  154.464 78.91 154.488 79.11 ;
    END
  END cap_data[17]
  PIN cap_data[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  129.292 104.064 129.492 104.088 ;
    END
  END cap_data[18]
  PIN cap_data[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  155.376 78.91 155.4 79.11 ;
    END
  END cap_data[19]
  PIN cap_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  147.216 78.91 147.24 79.11 ;
    END
  END cap_data[1]
  PIN cap_data[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  129.292 104.976 129.492 105 ;
    END
  END cap_data[20]
  PIN cap_data[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  156.288 78.91 156.312 79.11 ;
    END
  END cap_data[21]
  PIN cap_data[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  129.292 105.888 129.492 105.912 ;
    END
  END cap_data[22]
  PIN cap_data[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  157.2 78.91 157.224 79.11 ;
    END
  END cap_data[23]
  PIN cap_data[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  129.292 106.8 129.492 106.824 ;
    END
  END cap_data[24]
  PIN cap_data[25]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  158.112 78.91 158.136 79.11 ;
    END
  END cap_data[25]
  PIN cap_data[26]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  129.292 107.712 129.492 107.736 ;
    END
  END cap_data[26]
  PIN cap_data[27]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  159.024 78.91 159.048 79.11 ;
    END
  END cap_data[27]
  PIN cap_data[28]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  129.292 108.624 129.492 108.648 ;
    END
  END cap_data[28]
  PIN cap_data[29]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  159.936 78.91 159.96 79.11 ;
    END
  END cap_data[29]
  PIN cap_data[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  129.292 96.816 129.492 96.84 ;
    END
  END cap_data[2]
  PIN cap_data[30]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  129.292 109.536 129.492 109.56 ;
    END
  END cap_data[30]
  PIN cap_data[31]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  160.8 78.91 160.824 79.11 ;
    END
  END cap_data[31]
  PIN cap_data[32]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  129.292 110.448 129.492 110.472 ;
    END
  END cap_data[32]
  PIN cap_data[33]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  161.712 78.91 161.736 79.11 ;
    END
  END cap_data[33]
  PIN cap_data[34]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  129.292 111.36 129.492 111.384 ;
    END
  END cap_data[34]
  PIN cap_data[35]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  162.624 78.91 162.648 79.11 ;
    END
  END cap_data[35]
  PIN cap_data[36]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  129.292 112.272 129.492 112.296 ;
    END
  END cap_data[36]
  PIN cap_data[37]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  163.536 78.91 163.56 79.11 ;
    END
  END cap_data[37]
  PIN cap_data[38]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  129.292 113.184 129.492 113.208 ;
    END
  END cap_data[38]
  PIN cap_data[39]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  164.448 78.91 164.472 79.11 ;
    END
  END cap_data[39]
  PIN cap_data[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  148.08 78.91 148.104 79.11 ;
    END
  END cap_data[3]
  PIN cap_data[40]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  129.292 114.096 129.492 114.12 ;
    END
  END cap_data[40]
  PIN cap_data[41]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  165.36 78.91 165.384 79.11 ;
    END
  END cap_data[41]
  PIN cap_data[42]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  129.292 114.96 129.492 114.984 ;
    END
  END cap_data[42]
  PIN cap_data[43]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  166.272 78.91 166.296 79.11 ;
    END
  END cap_data[43]
  PIN cap_data[44]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  129.292 115.872 129.492 115.896 ;
    END
  END cap_data[44]
  PIN cap_data[45]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  167.184 78.91 167.208 79.11 ;
    END
  END cap_data[45]
  PIN cap_data[46]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  129.292 116.784 129.492 116.808 ;
    END
  END cap_data[46]
  PIN cap_data[47]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  168.096 78.91 168.12 79.11 ;
    END
  END cap_data[47]
  PIN cap_data[48]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  129.292 117.696 129.492 117.72 ;
    END
  END cap_data[48]
  PIN cap_data[49]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  169.008 78.91 169.032 79.11 ;
    END
  END cap_data[49]
  PIN cap_data[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  129.292 97.728 129.492 97.752 ;
    END
  END cap_data[4]
  PIN cap_data[50]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  129.292 118.608 129.492 118.632 ;
    END
  END cap_data[50]
  PIN cap_data[51]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  169.92 78.91 169.944 79.11 ;
    END
  END cap_data[51]
  PIN cap_data[52]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  129.292 119.52 129.492 119.544 ;
    END
  END cap_data[52]
  PIN cap_data[53]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  170.832 78.91 170.856 79.11 ;
    END
  END cap_data[53]
  PIN cap_data[54]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  129.292 120.432 129.492 120.456 ;
    END
  END cap_data[54]
  PIN cap_data[55]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  171.744 78.91 171.768 79.11 ;
    END
  END cap_data[55]
  PIN cap_data[56]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  129.292 121.344 129.492 121.368 ;
    END
  END cap_data[56]
  PIN cap_data[57]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  172.608 78.91 172.632 79.11 ;
    END
  END cap_data[57]
  PIN cap_data[58]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  129.292 122.256 129.492 122.28 ;
    END
  END cap_data[58]
  PIN cap_data[59]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  173.52 78.91 173.544 79.11 ;
    END
  END cap_data[59]
  PIN cap_data[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  148.992 78.91 149.016 79.11 ;
    END
  END cap_data[5]
  PIN cap_data[60]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  129.292 123.168 129.492 123.192 ;
    END
  END cap_data[60]
  PIN cap_data[61]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  174.432 78.91 174.456 79.11 ;
    END
  END cap_data[61]
  PIN cap_data[62]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  129.292 124.08 129.492 124.104 ;
    END
  END cap_data[62]
  PIN cap_data[63]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  175.344 78.91 175.368 79.11 ;
    END
  END cap_data[63]
  PIN cap_data[64]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  129.292 124.992 129.492 125.016 ;
    END
  END cap_data[64]
  PIN cap_data[65]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  176.256 78.91 176.28 79.11 ;
    END
  END cap_data[65]
  PIN cap_data[66]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  129.292 125.904 129.492 125.928 ;
    END
  END cap_data[66]
  PIN cap_data[67]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  177.168 78.91 177.192 79.11 ;
    END
  END cap_data[67]
  PIN cap_data[68]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  129.292 126.768 129.492 126.792 ;
    END
  END cap_data[68]
  PIN cap_data[69]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  178.08 78.91 178.104 79.11 ;
    END
  END cap_data[69]
  PIN cap_data[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  129.292 98.64 129.492 98.664 ;
    END
  END cap_data[6]
  PIN cap_data[70]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  129.292 127.68 129.492 127.704 ;
    END
  END cap_data[70]
  PIN cap_data[71]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  178.992 78.91 179.016 79.11 ;
    END
  END cap_data[71]
  PIN cap_data[72]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  129.292 128.592 129.492 128.616 ;
    END
  END cap_data[72]
  PIN cap_data[73]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  179.904 78.91 179.928 79.11 ;
    END
  END cap_data[73]
  PIN cap_data[74]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  129.292 129.504 129.492 129.528 ;
    END
  END cap_data[74]
  PIN cap_data[75]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  180.816 78.91 180.84 79.11 ;
    END
  END cap_data[75]
  PIN cap_data[76]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  129.292 130.416 129.492 130.44 ;
    END
  END cap_data[76]
  PIN cap_data[77]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  181.728 78.91 181.752 79.11 ;
    END
  END cap_data[77]
  PIN cap_data[78]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  129.292 131.328 129.492 131.352 ;
    END
  END cap_data[78]
  PIN cap_data[79]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  182.64 78.91 182.664 79.11 ;
    END
  END cap_data[79]
  PIN cap_data[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  149.904 78.91 149.928 79.11 ;
    END
  END cap_data[7]
  PIN cap_data[80]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  129.292 132.24 129.492 132.264 ;
    END
  END cap_data[80]
  PIN cap_data[81]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  183.552 78.91 183.576 79.11 ;
    END
  END cap_data[81]
  PIN cap_data[82]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  129.292 133.152 129.492 133.176 ;
    END
  END cap_data[82]
  PIN cap_data[83]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  184.464 78.91 184.488 79.11 ;
    END
  END cap_data[83]
  PIN cap_data[84]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  129.292 134.064 129.492 134.088 ;
    END
  END cap_data[84]
  PIN cap_data[85]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  185.328 78.91 185.352 79.11 ;
    END
  END cap_data[85]
  PIN cap_data[86]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  129.292 134.976 129.492 135 ;
    END
  END cap_data[86]
  PIN cap_data[87]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  186.24 78.91 186.264 79.11 ;
    END
  END cap_data[87]
  PIN cap_data[88]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  129.292 135.888 129.492 135.912 ;
    END
  END cap_data[88]
  PIN cap_data[89]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  187.152 78.91 187.176 79.11 ;
    END
  END cap_data[89]
  PIN cap_data[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  129.292 99.552 129.492 99.576 ;
    END
  END cap_data[8]
  PIN cap_data[90]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  129.292 136.8 129.492 136.824 ;
    END
  END cap_data[90]
  PIN cap_data[91]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  188.064 78.91 188.088 79.11 ;
    END
  END cap_data[91]
  PIN cap_data[92]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  129.292 137.712 129.492 137.736 ;
    END
  END cap_data[92]
  PIN cap_data[93]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  188.976 78.91 189 79.11 ;
    END
  END cap_data[93]
  PIN cap_data[94]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  129.292 138.624 129.492 138.648 ;
    END
  END cap_data[94]
  PIN cap_data[95]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  189.888 78.91 189.912 79.11 ;
    END
  END cap_data[95]
  PIN cap_data[96]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  129.292 139.488 129.492 139.512 ;
    END
  END cap_data[96]
  PIN cap_data[97]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  190.8 78.91 190.824 79.11 ;
    END
  END cap_data[97]
  PIN cap_data[98]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  129.292 140.4 129.492 140.424 ;
    END
  END cap_data[98]
  PIN cap_data[99]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  191.712 78.91 191.736 79.11 ;
    END
  END cap_data[99]
  PIN cap_data[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  150.816 78.91 150.84 79.11 ;
    END
  END cap_data[9]
  PIN cap_header[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  129.292 81.36 129.492 81.384 ;
    END
  END cap_header[0]
  PIN cap_header[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  129.292 85.92 129.492 85.944 ;
    END
  END cap_header[10]
  PIN cap_header[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  137.184 78.91 137.208 79.11 ;
    END
  END cap_header[11]
  PIN cap_header[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  129.292 86.832 129.492 86.856 ;
    END
  END cap_header[12]
  PIN cap_header[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  138.096 78.91 138.12 79.11 ;
    END
  END cap_header[13]
  PIN cap_header[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  129.292 87.744 129.492 87.768 ;
    END
  END cap_header[14]
  PIN cap_header[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  139.008 78.91 139.032 79.11 ;
    END
  END cap_header[15]
  PIN cap_header[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  129.292 88.656 129.492 88.68 ;
    END
  END cap_header[16]
  PIN cap_header[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  139.92 78.91 139.944 79.11 ;
    END
  END cap_header[17]
  PIN cap_header[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  129.292 89.568 129.492 89.592 ;
    END
  END cap_header[18]
  PIN cap_header[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  140.832 78.91 140.856 79.11 ;
    END
  END cap_header[19]
  PIN cap_header[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  132.672 78.91 132.696 79.11 ;
    END
  END cap_header[1]
  PIN cap_header[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  129.292 90.432 129.492 90.456 ;
    END
  END cap_header[20]
  PIN cap_header[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  141.744 78.91 141.768 79.11 ;
    END
  END cap_header[21]
  PIN cap_header[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  129.292 91.344 129.492 91.368 ;
    END
  END cap_header[22]
  PIN cap_header[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  142.656 78.91 142.68 79.11 ;
    END
  END cap_header[23]
  PIN cap_header[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  129.292 92.256 129.492 92.28 ;
    END
  END cap_header[24]
  PIN cap_header[25]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  143.568 78.91 143.592 79.11 ;
    END
  END cap_header[25]
  PIN cap_header[26]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  129.292 93.168 129.492 93.192 ;
    END
  END cap_header[26]
  PIN cap_header[27]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  144.48 78.91 144.504 79.11 ;
    END
  END cap_header[27]
  PIN cap_header[28]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  129.292 94.08 129.492 94.104 ;
    END
  END cap_header[28]
  PIN cap_header[29]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  145.392 78.91 145.416 79.11 ;
    END
  END cap_header[29]
  PIN cap_header[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  129.292 82.272 129.492 82.296 ;
    END
  END cap_header[2]
  PIN cap_header[30]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  129.292 94.992 129.492 95.016 ;
    END
  END cap_header[30]
  PIN cap_header[31]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  146.304 78.91 146.328 79.11 ;
    END
  END cap_header[31]
  PIN cap_header[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  133.584 78.91 133.608 79.11 ;
    END
  END cap_header[3]
  PIN cap_header[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  129.292 83.184 129.492 83.208 ;
    END
  END cap_header[4]
  PIN cap_header[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  134.496 78.91 134.52 79.11 ;
    END
  END cap_header[5]
  PIN cap_header[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  129.292 84.096 129.492 84.12 ;
    END
  END cap_header[6]
  PIN cap_header[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  135.408 78.91 135.432 79.11 ;
    END
  END cap_header[7]
  PIN cap_header[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  129.292 85.008 129.492 85.032 ;
    END
  END cap_header[8]
  PIN cap_header[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  136.272 78.91 136.296 79.11 ;
    END
  END cap_header[9]
  PIN cap_ready
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  131.76 78.91 131.784 79.11 ;
    END
  END cap_ready
  PIN cap_rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 6.672 0.2 6.696 ;
    END
  END cap_rst_n
  PIN cap_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  129.292 80.448 129.492 80.472 ;
    END
  END cap_valid
  PIN core_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  129.936 78.91 129.96 79.11 ;
    END
  END core_clk
  PIN core_rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 2.928 0.2 2.952 ;
    END
  END core_rst_n
  PIN res_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  147.12 0 147.144 0.2 ;
    END
  END res_data[0]
  PIN res_data[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  154.32 0 154.344 0.2 ;
    END
  END res_data[10]
  PIN res_data[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  155.04 0 155.064 0.2 ;
    END
  END res_data[11]
  PIN res_data[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  155.76 0 155.784 0.2 ;
    END
  END res_data[12]
  PIN res_data[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  156.48 0 156.504 0.2 ;
    END
  END res_data[13]
  PIN res_data[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  157.2 0 157.224 0.2 ;
    END
  END res_data[14]
  PIN res_data[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  157.92 0 157.944 0.2 ;
    END
  END res_data[15]
  PIN res_data[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  158.64 0 158.664 0.2 ;
    END
  END res_data[16]
  PIN res_data[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  159.36 0 159.384 0.2 ;
    END
  END res_data[17]
  PIN res_data[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  160.08 0 160.104 0.2 ;
    END
  END res_data[18]
  PIN res_data[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  160.8 0 160.824 0.2 ;
    END
  END res_data[19]
  PIN res_data[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  147.84 0 147.864 0.2 ;
    END
  END res_data[1]
  PIN res_data[20]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  161.52 0 161.544 0.2 ;
    END
  END res_data[20]
  PIN res_data[21]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  162.24 0 162.264 0.2 ;
    END
  END res_data[21]
  PIN res_data[22]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  162.96 0 162.984 0.2 ;
    END
  END res_data[22]
  PIN res_data[23]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  163.68 0 163.704 0.2 ;
    END
  END res_data[23]
  PIN res_data[24]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  164.4 0 164.424 0.2 ;
    END
  END res_data[24]
  PIN res_data[25]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  165.12 0 165.144 0.2 ;
    END
  END res_data[25]
  PIN res_data[26]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  165.84 0 165.864 0.2 ;
    END
  END res_data[26]
  PIN res_data[27]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  166.56 0 166.584 0.2 ;
    END
  END res_data[27]
  PIN res_data[28]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  167.28 0 167.304 0.2 ;
    END
  END res_data[28]
  PIN res_data[29]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  168 0 168.024 0.2 ;
    END
  END res_data[29]
  PIN res_data[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  148.56 0 148.584 0.2 ;
    END
  END res_data[2]
  PIN res_data[30]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  168.72 0 168.744 0.2 ;
    END
  END res_data[30]
  PIN res_data[31]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  169.44 0 169.464 0.2 ;
    END
  END res_data[31]
  PIN res_data[32]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  170.16 0 170.184 0.2 ;
    END
  END res_data[32]
  PIN res_data[33]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  170.88 0 170.904 0.2 ;
    END
  END res_data[33]
  PIN res_data[34]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  171.6 0 171.624 0.2 ;
    END
  END res_data[34]
  PIN res_data[35]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  172.32 0 172.344 0.2 ;
    END
  END res_data[35]
  PIN res_data[36]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  173.04 0 173.064 0.2 ;
    END
  END res_data[36]
  PIN res_data[37]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  173.76 0 173.784 0.2 ;
    END
  END res_data[37]
  PIN res_data[38]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  174.48 0 174.504 0.2 ;
    END
  END res_data[38]
  PIN res_data[39]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  175.2 0 175.224 0.2 ;
    END
  END res_data[39]
  PIN res_data[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  149.28 0 149.304 0.2 ;
    END
  END res_data[3]
  PIN res_data[40]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  175.872 0 175.896 0.2 ;
    END
  END res_data[40]
  PIN res_data[41]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  176.592 0 176.616 0.2 ;
    END
  END res_data[41]
  PIN res_data[42]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  177.312 0 177.336 0.2 ;
    END
  END res_data[42]
  PIN res_data[43]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  178.032 0 178.056 0.2 ;
    END
  END res_data[43]
  PIN res_data[44]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  178.752 0 178.776 0.2 ;
    END
  END res_data[44]
  PIN res_data[45]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  179.472 0 179.496 0.2 ;
    END
  END res_data[45]
  PIN res_data[46]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  180.192 0 180.216 0.2 ;
    END
  END res_data[46]
  PIN res_data[47]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  180.912 0 180.936 0.2 ;
    END
  END res_data[47]
  PIN res_data[48]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  181.632 0 181.656 0.2 ;
    END
  END res_data[48]
  PIN res_data[49]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  182.352 0 182.376 0.2 ;
    END
  END res_data[49]
  PIN res_data[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  150 0 150.024 0.2 ;
    END
  END res_data[4]
  PIN res_data[50]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  183.072 0 183.096 0.2 ;
    END
  END res_data[50]
  PIN res_data[51]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  183.792 0 183.816 0.2 ;
    END
  END res_data[51]
  PIN res_data[52]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  184.512 0 184.536 0.2 ;
    END
  END res_data[52]
  PIN res_data[53]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  185.232 0 185.256 0.2 ;
    END
  END res_data[53]
  PIN res_data[54]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  185.952 0 185.976 0.2 ;
    END
  END res_data[54]
  PIN res_data[55]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  186.672 0 186.696 0.2 ;
    END
  END res_data[55]
  PIN res_data[56]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  187.392 0 187.416 0.2 ;
    END
  END res_data[56]
  PIN res_data[57]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  188.112 0 188.136 0.2 ;
    END
  END res_data[57]
  PIN res_data[58]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  188.832 0 188.856 0.2 ;
    END
  END res_data[58]
  PIN res_data[59]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  189.552 0 189.576 0.2 ;
    END
  END res_data[59]
  PIN res_data[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  150.72 0 150.744 0.2 ;
    END
  END res_data[5]
  PIN res_data[60]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  190.272 0 190.296 0.2 ;
    END
  END res_data[60]
  PIN res_data[61]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  190.992 0 191.016 0.2 ;
    END
  END res_data[61]
  PIN res_data[62]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  191.712 0 191.736 0.2 ;
    END
  END res_data[62]
  PIN res_data[63]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  192.432 0 192.456 0.2 ;
    END
  END res_data[63]
  PIN res_data[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  151.44 0 151.464 0.2 ;
    END
  END res_data[6]
  PIN res_data[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  152.16 0 152.184 0.2 ;
    END
  END res_data[7]
  PIN res_data[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  152.88 0 152.904 0.2 ;
    END
  END res_data[8]
  PIN res_data[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  153.6 0 153.624 0.2 ;
    END
  END res_data[9]
  PIN res_ready
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  193.872 0 193.896 0.2 ;
    END
  END res_ready
  PIN res_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  193.152 0 193.176 0.2 ;
    END
  END res_valid
  PIN ring_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  198.24 0 198.264 0.2 ;
    END
  END ring_clk
  PIN ring_din
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  201.888 0 201.912 0.2 ;
    END
  END ring_din
  PIN ring_dout
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  212.928 0 212.952 0.2 ;
    END
  END ring_dout
  PIN ring_rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 10.416 0.2 10.44 ;
    END
  END ring_rst_n
  PIN ring_shift
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  205.584 0 205.608 0.2 ;
    END
  END ring_shift
  PIN ring_update
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  209.232 0 209.256 0.2 ;
    END
  END ring_update
  PIN scan_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 14.112 0.2 14.136 ;
    END
  END scan_clk
  PIN scan_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 21.6 0.2 21.624 ;
    END
  END scan_en
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 137.232 0.2 137.256 ;
    END
  END scan_in[0]
  PIN scan_in[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 62.64 0.2 62.664 ;
    END
  END scan_in[10]
  PIN scan_in[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 55.152 0.2 55.176 ;
    END
  END scan_in[11]
  PIN scan_in[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 47.712 0.2 47.736 ;
    END
  END scan_in[12]
  PIN scan_in[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 40.224 0.2 40.248 ;
    END
  END scan_in[13]
  PIN scan_in[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 32.784 0.2 32.808 ;
    END
  END scan_in[14]
  PIN scan_in[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 25.296 0.2 25.32 ;
    END
  END scan_in[15]
  PIN scan_in[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 129.744 0.2 129.768 ;
    END
  END scan_in[1]
  PIN scan_in[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 122.304 0.2 122.328 ;
    END
  END scan_in[2]
  PIN scan_in[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 114.864 0.2 114.888 ;
    END
  END scan_in[3]
  PIN scan_in[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 107.376 0.2 107.4 ;
    END
  END scan_in[4]
  PIN scan_in[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 99.936 0.2 99.96 ;
    END
  END scan_in[5]
  PIN scan_in[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 92.448 0.2 92.472 ;
    END
  END scan_in[6]
  PIN scan_in[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 85.008 0.2 85.032 ;
    END
  END scan_in[7]
  PIN scan_in[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 77.52 0.2 77.544 ;
    END
  END scan_in[8]
  PIN scan_in[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 70.08 0.2 70.104 ;
    END
  END scan_in[9]
  PIN scan_mode
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 17.856 0.2 17.88 ;
    END
  END scan_mode
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 140.976 0.2 141 ;
    END
  END scan_out[0]
  PIN scan_out[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 66.336 0.2 66.36 ;
    END
  END scan_out[10]
  PIN scan_out[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 58.896 0.2 58.92 ;
    END
  END scan_out[11]
  PIN scan_out[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 51.408 0.2 51.432 ;
    END
  END scan_out[12]
  PIN scan_out[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 43.968 0.2 43.992 ;
    END
  END scan_out[13]
  PIN scan_out[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 36.528 0.2 36.552 ;
    END
  END scan_out[14]
  PIN scan_out[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 29.04 0.2 29.064 ;
    END
  END scan_out[15]
  PIN scan_out[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 133.488 0.2 133.512 ;
    END
  END scan_out[1]
  PIN scan_out[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 126.048 0.2 126.072 ;
    END
  END scan_out[2]
  PIN scan_out[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 118.56 0.2 118.584 ;
    END
  END scan_out[3]
  PIN scan_out[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 111.12 0.2 111.144 ;
    END
  END scan_out[4]
  PIN scan_out[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 103.632 0.2 103.656 ;
    END
  END scan_out[5]
  PIN scan_out[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 96.192 0.2 96.216 ;
    END
  END scan_out[6]
  PIN scan_out[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 88.752 0.2 88.776 ;
    END
  END scan_out[7]
  PIN scan_out[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 81.264 0.2 81.288 ;
    END
  END scan_out[8]
  PIN scan_out[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 73.824 0.2 73.848 ;
    END
  END scan_out[9]
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M8 ;
        RECT  1.08 135.08 128.492 136.68 ;
        RECT  1.08 113.48 128.492 115.08 ;
        RECT  1.08 91.88 128.492 93.48 ;
        RECT  1.08 70.28 214.758 71.88 ;
        RECT  1.08 48.68 214.758 50.28 ;
        RECT  1.08 27.08 214.758 28.68 ;
        RECT  1.08 5.48 214.758 7.08 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M8 ;
        RECT  23.408 1.106 121.152 1.206 ;
        RECT  1.08 131.88 128.492 133.48 ;
        RECT  1.08 110.28 128.492 111.88 ;
        RECT  1.08 88.68 128.492 90.28 ;
        RECT  1.08 67.08 214.758 68.68 ;
        RECT  1.08 45.48 214.758 47.08 ;
        RECT  1.08 23.88 214.758 25.48 ;
        RECT  1.08 2.28 214.758 3.88 ;
    END
  END VSS
  OBS
    LAYER LVTN ;
     RECT 0.000 0.000 215.838 79.110 ;
     RECT 0.000 79.110 129.492 143.910 ;
    LAYER LVTP ;
     RECT 0.000 0.000 215.838 79.110 ;
     RECT 0.000 79.110 129.492 143.910 ;
    LAYER RVTN ;
     RECT 0.000 0.000 215.838 79.110 ;
     RECT 0.000 79.110 129.492 143.910 ;
    LAYER RVTP ;
     RECT 0.000 0.000 215.838 79.110 ;
     RECT 0.000 79.110 129.492 143.910 ;
    LAYER SLVTN ;
     RECT 0.000 0.000 215.838 79.110 ;
     RECT 0.000 79.110 129.492 143.910 ;
    LAYER SLVTP ;
     RECT 0.000 0.000 215.838 79.110 ;
     RECT 0.000 79.110 129.492 143.910 ;
    LAYER M1 ;
     RECT 0.000 0.000 215.838 79.110 ;
     RECT 0.000 79.110 129.492 143.910 ;
    LAYER M2 ;
     RECT 0.000 0.000 215.838 79.110 ;
     RECT 0.000 79.110 129.492 143.910 ;
    LAYER M3 ;
     RECT 0.000 0.000 215.838 79.110 ;
     RECT 0.000 79.110 129.492 143.910 ;
    LAYER M4 ;
     RECT 0.000 0.000 215.838 79.110 ;
     RECT 0.000 79.110 129.492 143.910 ;
    LAYER M5 ;
     RECT 0.000 0.000 215.838 79.110 ;
     RECT 0.000 79.110 129.492 143.910 ;
    LAYER M6 ;
     RECT 0.000 0.000 215.838 79.110 ;
     RECT 0.000 79.110 129.492 143.910 ;
    LAYER M7 ;
     RECT 0.000 0.000 215.838 79.110 ;
     RECT 0.000 79.110 129.492 143.910 ;
  END
END ratid
END LIBRARY
