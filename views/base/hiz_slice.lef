VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO hiz_slice
  FOREIGN hiz_slice 0 0 ;
  CLASS BLOCK ;
  SIZE 155.52 BY 182.25 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  77.76 0 77.784 0.192 ;
    END
  END clk
  PIN clr_busy
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  91.152 0 91.176 0.192 ;
    END
  END clr_busy
  PIN clr_start
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  74.304 0 74.328 0.192 ;
    END
  END clr_start
  PIN evt_drop
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  91.584 0 91.608 0.192 ;
    END
  END evt_drop
  PIN qry_credit
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  79.056 0 79.08 0.192 ;
    END
  END qry_credit
  PIN qry_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  53.568 0 53.592 0.192 ;
    END
  END qry_data[0]
  PIN qry_data[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  57.888 0 57.912 0.192 ;
    END
  END qry_data[10]
  PIN qry_data[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  58.32 0 58.344 0.192 ;
    END
  END qry_data[11]
  PIN qry_data[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  58.752 0 58.776 0.192 ;
    END
  END qry_data[12]
  PIN qry_data[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  59.184 0 59.208 0.192 ;
    END
  END qry_data[13]
  PIN qry_data[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  59.616 0 59.64 0.192 ;
    END
  END qry_data[14]
  PIN qry_data[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  60.048 0 60.072 0.192 ;
    END
  END qry_data[15]
  PIN qry_data[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  60.48 0 60.504 0.192 ;
    END
  END qry_data[16]
  PIN qry_data[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  60.912 0 60.936 0.192 ;
    END
  END qry_data[17]
  PIN qry_data[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  61.344 0 61.368 0.192 ;
    END
  END qry_data[18]
  PIN qry_data[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  61.776 0 61.8 0.192 ;
    END
  END qry_data[19]
  PIN qry_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  54 0 54.024 0.192 ;
    END
  END qry_data[1]
  PIN qry_data[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  62.208 0 62.232 0.192 ;
    END
  END qry_data[20]
  PIN qry_data[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  62.64 0 62.664 0.192 ;
    END
  END qry_data[21]
  PIN qry_data[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  63.072 0 63.096 0.192 ;
    END
  END qry_data[22]
  PIN qry_data[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  63.504 0 63.528 0.192 ;
    END
  END qry_data[23]
  PIN qry_data[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  63.936 0 63.96 0.192 ;
    END
  END qry_data[24]
  PIN qry_data[25]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  64.368 0 64.392 0.192 ;
    END
  END qry_data[25]
  PIN qry_data[26]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  64.8 0 64.824 0.192 ;
    END
  END qry_data[26]
  PIN qry_data[27]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  65.232 0 65.256 0.192 ;
    END
  END qry_data[27]
  PIN qry_data[28]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  65.664 0 65.688 0.192 ;
    END
  END qry_data[28]
  PIN qry_data[29]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  66.096 0 66.12 0.192 ;
    END
  END qry_data[29]
  PIN qry_data[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  54.432 0 54.456 0.192 ;
    END
  END qry_data[2]
  PIN qry_data[30]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  66.528 0 66.552 0.192 ;
    END
  END qry_data[30]
  PIN qry_data[31]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  66.96 0 66.984 0.192 ;
    END
  END qry_data[31]
  PIN qry_data[32]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  67.392 0 67.416 0.192 ;
    END
  END qry_data[32]
  PIN qry_data[33]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  67.824 0 67.848 0.192 ;
    END
  END qry_data[33]
  PIN qry_data[34]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  68.256 0 68.28 0.192 ;
    END
  END qry_data[34]
  PIN qry_data[35]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  68.688 0 68.712 0.192 ;
    END
  END qry_data[35]
  PIN qry_data[36]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  69.12 0 69.144 0.192 ;
    END
  END qry_data[36]
  PIN qry_data[37]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  69.552 0 69.576 0.192 ;
    END
  END qry_data[37]
  PIN qry_data[38]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  69.984 0 70.008 0.192 ;
    END
  END qry_data[38]
  PIN qry_data[39]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  70.416 0 70.44 0.192 ;
    END
  END qry_data[39]
  PIN qry_data[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  54.864 0 54.888 0.192 ;
    END
  END qry_data[3]
  PIN qry_data[40]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  70.848 0 70.872 0.192 ;
    END
  END qry_data[40]
  PIN qry_data[41]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  71.28 0 71.304 0.192 ;
    END
  END qry_data[41]
  PIN qry_data[42]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  71.712 0 71.736 0.192 ;
    END
  END qry_data[42]
  PIN qry_data[43]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  72.144 0 72.168 0.192 ;
    END
  END qry_data[43]
  PIN qry_data[44]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  72.576 0 72.6 0.192 ;
    END
  END qry_data[44]
  PIN qry_data[45]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  73.008 0 73.032 0.192 ;
    END
  END qry_data[45]
  PIN qry_data[46]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  73.44 0 73.464 0.192 ;
    END
  END qry_data[46]
  PIN qry_data[47]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  73.872 0 73.896 0.192 ;
    END
  END qry_data[47]
  PIN qry_data[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  55.296 0 55.32 0.192 ;
    END
  END qry_data[4]
  PIN qry_data[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  55.728 0 55.752 0.192 ;
    END
  END qry_data[5]
  PIN qry_data[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  56.16 0 56.184 0.192 ;
    END
  END qry_data[6]
  PIN qry_data[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  56.592 0 56.616 0.192 ;
    END
  END qry_data[7]
  PIN qry_data[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  57.024 0 57.048 0.192 ;
    END
  END qry_data[8]
  PIN qry_data[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  57.456 0 57.48 0.192 ;
    END
  END qry_data[9]
  PIN qry_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  53.136 0 53.16 0.192 ;
    END
  END qry_valid
  PIN rgn_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  80.784 0 80.808 0.192 ;
    END
  END rgn_data[0]
  PIN rgn_data[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  85.104 0 85.128 0.192 ;
    END
  END rgn_data[10]
  PIN rgn_data[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  85.536 0 85.56 0.192 ;
    END
  END rgn_data[11]
  PIN rgn_data[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  85.968 0 85.992 0.192 ;
    END
  END rgn_data[12]
  PIN rgn_data[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  86.4 0 86.424 0.192 ;
    END
  END rgn_data[13]
  PIN rgn_data[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  86.832 0 86.856 0.192 ;
    END
  END rgn_data[14]
  PIN rgn_data[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  87.264 0 87.288 0.192 ;
    END
  END rgn_data[15]
  PIN rgn_data[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  87.696 0 87.72 0.192 ;
    END
  END rgn_data[16]
  PIN rgn_data[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  88.128 0 88.152 0.192 ;
    END
  END rgn_data[17]
  PIN rgn_data[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  88.56 0 88.584 0.192 ;
    END
  END rgn_data[18]
  PIN rgn_data[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  88.992 0 89.016 0.192 ;
    END
  END rgn_data[19]
  PIN rgn_data[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  81.216 0 81.24 0.192 ;
    END
  END rgn_data[1]
  PIN rgn_data[20]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  89.424 0 89.448 0.192 ;
    END
  END rgn_data[20]
  PIN rgn_data[21]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  89.856 0 89.88 0.192 ;
    END
  END rgn_data[21]
  PIN rgn_data[22]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  90.288 0 90.312 0.192 ;
    END
  END rgn_data[22]
  PIN rgn_data[23]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  90.72 0 90.744 0.192 ;
    END
  END rgn_data[23]
  PIN rgn_data[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  81.648 0 81.672 0.192 ;
    END
  END rgn_data[2]
  PIN rgn_data[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  82.08 0 82.104 0.192 ;
    END
  END rgn_data[3]
  PIN rgn_data[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  82.512 0 82.536 0.192 ;
    END
  END rgn_data[4]
  PIN rgn_data[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  82.944 0 82.968 0.192 ;
    END
  END rgn_data[5]
  PIN rgn_data[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  83.376 0 83.4 0.192 ;
    END
  END rgn_data[6]
  PIN rgn_data[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  83.808 0 83.832 0.192 ;
    END
  END rgn_data[7]
  PIN rgn_data[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  84.24 0 84.264 0.192 ;
    END
  END rgn_data[8]
  PIN rgn_data[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  84.672 0 84.696 0.192 ;
    END
  END rgn_data[9]
  PIN rgn_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  80.352 0 80.376 0.192 ;
    END
  END rgn_valid
  PIN rst
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  74.736 0 74.76 0.192 ;
    END
  END rst
  PIN scan_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  75.168 0 75.192 0.192 ;
    END
  END scan_en
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  49.68 0 49.704 0.192 ;
    END
  END scan_in[0]
  PIN scan_in[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  50.112 0 50.136 0.192 ;
    END
  END scan_in[1]
  PIN scan_in[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  50.544 0 50.568 0.192 ;
    END
  END scan_in[2]
  PIN scan_in[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  50.976 0 51 0.192 ;
    END
  END scan_in[3]
  PIN scan_in[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  51.408 0 51.432 0.192 ;
    END
  END scan_in[4]
  PIN scan_in[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  51.84 0 51.864 0.192 ;
    END
  END scan_in[5]
  PIN scan_in[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  52.272 0 52.296 0.192 ;
    END
  END scan_in[6]
  PIN scan_in[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  52.704 0 52.728 0.192 ;
    END
  END scan_in[7]
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  92.448 0 92.472 0.192 ;
    END
  END scan_out[0]
  PIN scan_out[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  92.88 0 92.904 0.192 ;
    END
  END scan_out[1]
  PIN scan_out[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  93.312 0 93.336 0.192 ;
    END
  END scan_out[2]
  PIN scan_out[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  93.744 0 93.768 0.192 ;
    END
  END scan_out[3]
  PIN scan_out[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  94.176 0 94.2 0.192 ;
    END
  END scan_out[4]
  PIN scan_out[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  94.608 0 94.632 0.192 ;
    END
  END scan_out[5]
  PIN scan_out[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  95.04 0 95.064 0.192 ;
    END
  END scan_out[6]
  PIN scan_out[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  95.472 0 95.496 0.192 ;
    END
  END scan_out[7]
  PIN slice_id[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  75.6 0 75.624 0.192 ;
    END
  END slice_id[0]
  PIN slice_id[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  76.032 0 76.056 0.192 ;
    END
  END slice_id[1]
  PIN test_mode
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  76.464 0 76.488 0.192 ;
    END
  END test_mode
  PIN tu_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  63.072 182.058 63.096 182.25 ;
    END
  END tu_data[0]
  PIN tu_data[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  71.712 182.058 71.736 182.25 ;
    END
  END tu_data[10]
  PIN tu_data[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  72.576 182.058 72.6 182.25 ;
    END
  END tu_data[11]
  PIN tu_data[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  73.44 182.058 73.464 182.25 ;
    END
  END tu_data[12]
  PIN tu_data[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  74.304 182.058 74.328 182.25 ;
    END
  END tu_data[13]
  PIN tu_data[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  75.168 182.058 75.192 182.25 ;
    END
  END tu_data[14]
  PIN tu_data[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  76.032 182.058 76.056 182.25 ;
    END
  END tu_data[15]
  PIN tu_data[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  76.896 182.058 76.92 182.25 ;
    END
  END tu_data[16]
  PIN tu_data[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  77.76 182.058 77.784 182.25 ;
    END
  END tu_data[17]
  PIN tu_data[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  78.624 182.058 78.648 182.25 ;
    END
  END tu_data[18]
  PIN tu_data[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  79.488 182.058 79.512 182.25 ;
    END
  END tu_data[19]
  PIN tu_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  63.936 182.058 63.96 182.25 ;
    END
  END tu_data[1]
  PIN tu_data[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  80.352 182.058 80.376 182.25 ;
    END
  END tu_data[20]
  PIN tu_data[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  81.216 182.058 81.24 182.25 ;
    END
  END tu_data[21]
  PIN tu_data[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  82.08 182.058 82.104 182.25 ;
    END
  END tu_data[22]
  PIN tu_data[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  82.944 182.058 82.968 182.25 ;
    END
  END tu_data[23]
  PIN tu_data[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  83.808 182.058 83.832 182.25 ;
    END
  END tu_data[24]
  PIN tu_data[25]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  84.672 182.058 84.696 182.25 ;
    END
  END tu_data[25]
  PIN tu_data[26]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  85.536 182.058 85.56 182.25 ;
    END
  END tu_data[26]
  PIN tu_data[27]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  86.4 182.058 86.424 182.25 ;
    END
  END tu_data[27]
  PIN tu_data[28]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  87.264 182.058 87.288 182.25 ;
    END
  END tu_data[28]
  PIN tu_data[29]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  88.128 182.058 88.152 182.25 ;
    END
  END tu_data[29]
  PIN tu_data[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  64.8 182.058 64.824 182.25 ;
    END
  END tu_data[2]
  PIN tu_data[30]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  88.992 182.058 89.016 182.25 ;
    END
  END tu_data[30]
  PIN tu_data[31]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  89.856 182.058 89.88 182.25 ;
    END
  END tu_data[31]
  PIN tu_data[32]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  90.72 182.058 90.744 182.25 ;
    END
  END tu_data[32]
  PIN tu_data[33]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  91.584 182.058 91.608 182.25 ;
    END
  END tu_data[33]
  PIN tu_data[34]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  92.448 182.058 92.472 182.25 ;
    END
  END tu_data[34]
  PIN tu_data[35]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  93.312 182.058 93.336 182.25 ;
    END
  END tu_data[35]
  PIN tu_data[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  65.664 182.058 65.688 182.25 ;
    END
  END tu_data[3]
  PIN tu_data[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  66.528 182.058 66.552 182.25 ;
    END
  END tu_data[4]
  PIN tu_data[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  67.392 182.058 67.416 182.25 ;
    END
  END tu_data[5]
  PIN tu_data[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  68.256 182.058 68.28 182.25 ;
    END
  END tu_data[6]
  PIN tu_data[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  69.12 182.058 69.144 182.25 ;
    END
  END tu_data[7]
  PIN tu_data[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  69.984 182.058 70.008 182.25 ;
    END
  END tu_data[8]
  PIN tu_data[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  70.848 182.058 70.872 182.25 ;
    END
  END tu_data[9]
  PIN tu_ready
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  61.344 182.058 61.368 182.25 ;
    END
  END tu_ready
  PIN tu_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  62.208 182.058 62.232 182.25 ;
    END
  END tu_valid
  PIN upd_busy
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  92.016 0 92.04 0.192 ;
    END
  END upd_busy
  PIN vrd_data
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  79.488 0 79.512 0.192 ;
    END
  END vrd_data
  PIN vrd_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  79.92 0 79.944 0.192 ;
    END
  END vrd_valid
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M6 ;
        RECT  1.08 179.649 154.44 179.937 ;
        RECT  1.08 174.249 154.44 174.537 ;
        RECT  1.08 168.849 154.44 169.137 ;
        RECT  1.08 163.449 154.44 163.737 ;
        RECT  1.08 158.049 154.44 158.337 ;
        RECT  1.08 152.649 154.44 152.937 ;
        RECT  1.08 147.249 154.44 147.537 ;
        RECT  1.08 141.849 154.44 142.137 ;
        RECT  1.08 136.449 154.44 136.737 ;
        RECT  1.08 131.049 154.44 131.337 ;
        RECT  1.08 125.649 154.44 125.937 ;
        RECT  1.08 120.249 154.44 120.537 ;
        RECT  1.08 114.849 154.44 115.137 ;
        RECT  1.08 109.449 154.44 109.737 ;
        RECT  1.08 104.049 154.44 104.337 ;
        RECT  1.08 98.649 154.44 98.937 ;
        RECT  1.08 93.249 154.44 93.537 ;
        RECT  1.08 87.849 154.44 88.137 ;
        RECT  1.08 82.449 154.44 82.737 ;
        RECT  1.08 77.049 154.44 77.337 ;
        RECT  1.08 71.649 154.44 71.937 ;
        RECT  1.08 66.249 154.44 66.537 ;
        RECT  1.08 60.849 154.44 61.137 ;
        RECT  1.08 55.449 154.44 55.737 ;
        RECT  1.08 50.049 154.44 50.337 ;
        RECT  1.08 44.649 154.44 44.937 ;
        RECT  1.08 39.249 154.44 39.537 ;
        RECT  1.08 33.849 154.44 34.137 ;
        RECT  1.08 28.449 154.44 28.737 ;
        RECT  1.08 23.049 154.44 23.337 ;
        RECT  1.08 17.649 154.44 17.937 ;
        RECT  1.08 12.249 154.44 12.537 ;
        RECT  1.08 6.849 154.44 7.137 ;
        RECT  1.08 1.449 154.44 1.737 ;
    END
  END VSS
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M6 ;
        RECT  1.08 180.033 154.44 180.321 ;
        RECT  1.08 174.633 154.44 174.921 ;
        RECT  1.08 169.233 154.44 169.521 ;
        RECT  1.08 163.833 154.44 164.121 ;
        RECT  1.08 158.433 154.44 158.721 ;
        RECT  1.08 153.033 154.44 153.321 ;
        RECT  1.08 147.633 154.44 147.921 ;
        RECT  1.08 142.233 154.44 142.521 ;
        RECT  1.08 136.833 154.44 137.121 ;
        RECT  1.08 131.433 154.44 131.721 ;
        RECT  1.08 126.033 154.44 126.321 ;
        RECT  1.08 120.633 154.44 120.921 ;
        RECT  1.08 115.233 154.44 115.521 ;
        RECT  1.08 109.833 154.44 110.121 ;
        RECT  1.08 104.433 154.44 104.721 ;
        RECT  1.08 99.033 154.44 99.321 ;
        RECT  1.08 93.633 154.44 93.921 ;
        RECT  1.08 88.233 154.44 88.521 ;
        RECT  1.08 82.833 154.44 83.121 ;
        RECT  1.08 77.433 154.44 77.721 ;
        RECT  1.08 72.033 154.44 72.321 ;
        RECT  1.08 66.633 154.44 66.921 ;
        RECT  1.08 61.233 154.44 61.521 ;
        RECT  1.08 55.833 154.44 56.121 ;
        RECT  1.08 50.433 154.44 50.721 ;
        RECT  1.08 45.033 154.44 45.321 ;
        RECT  1.08 39.633 154.44 39.921 ;
        RECT  1.08 34.233 154.44 34.521 ;
        RECT  1.08 28.833 154.44 29.121 ;
        RECT  1.08 23.433 154.44 23.721 ;
        RECT  1.08 18.033 154.44 18.321 ;
        RECT  1.08 12.633 154.44 12.921 ;
        RECT  1.08 7.233 154.44 7.521 ;
        RECT  1.08 1.833 154.44 2.121 ;
    END
  END VDD
  OBS
    LAYER LVTN ;
     RECT  1.08 0 154.44 182.25 ;
    LAYER LVTP ;
     RECT  1.08 0 154.44 182.25 ;
    LAYER RVTN ;
     RECT  1.08 0 154.44 182.25 ;
    LAYER RVTP ;
     RECT  1.08 0 154.44 182.25 ;
    LAYER SLVTN ;
     RECT  1.08 0 154.44 182.25 ;
    LAYER SLVTP ;
     RECT  1.08 0 154.44 182.25 ;
    LAYER M1 ;
     RECT  1.08 0 154.44 182.25 ;
    LAYER M2 ;
     RECT  1.08 0 154.44 182.25 ;
    LAYER M3 ;
     RECT  1.08 0 154.44 182.25 ;
    LAYER M4 ;
     RECT  1.08 0 154.44 182.25 ;
    LAYER M5 ;
     RECT  1.08 0 154.44 182.25 ;
    LAYER M6 ;
     RECT  1.08 0 154.44 182.25 ;
  END
END hiz_slice
END LIBRARY
