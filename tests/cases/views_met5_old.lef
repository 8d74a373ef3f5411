# Signal pins of views_bad.v with the supply pins and obstructions of the release-9 abstract as
# write_abstract_lef -bloat_occupied_layers wrote it, met5 obstructed over the supply pins
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO magpie_l2
  FOREIGN magpie_l2 0 0 ;
  CLASS BLOCK ;
  SIZE 2810.65 BY 1764.155 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 879.43 0.6 879.73 ;
    END
  END clk
  PIN core_req_ready
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 952.19 0.8 952.49 ;
    END
  END core_req_ready
  PIN core_req_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 950.83 0.8 951.13 ;
    END
  END core_req_valid
  PIN err_corrected
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 1150.75 0.8 1151.05 ;
    END
  END err_corrected
  PIN fab_req_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  2809.85 1066.43 2810.65 1066.73 ;
    END
  END fab_req_valid
  PIN fab_rsp_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  2809.85 708.75 2810.65 709.05 ;
    END
  END fab_rsp_valid
  PIN rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 1153.47 0.8 1153.77 ;
    END
  END rst_n
  PIN scan_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 1154.83 0.8 1155.13 ;
    END
  END scan_en
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  2809.85 1120.83 2810.65 1121.13 ;
    END
  END scan_out[0]
  PIN scan_out[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  2809.85 1211.95 2810.65 1212.25 ;
    END
  END scan_out[1]
  PIN VGND
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER met5 ;
        RECT  10.12 1737.28 2800.48 1738.88 ;
        RECT  10.12 1710.08 2800.48 1711.68 ;
        RECT  10.12 1682.88 2800.48 1684.48 ;
        RECT  10.12 1655.68 2800.48 1657.28 ;
        RECT  10.12 1628.48 2800.48 1630.08 ;
        RECT  10.12 1601.28 2800.48 1602.88 ;
        RECT  10.12 1574.08 2800.48 1575.68 ;
        RECT  10.12 1546.88 2800.48 1548.48 ;
        RECT  10.12 1519.68 2800.48 1521.28 ;
        RECT  10.12 1492.48 2800.48 1494.08 ;
        RECT  10.12 1465.28 2800.48 1466.88 ;
        RECT  10.12 1438.08 2800.48 1439.68 ;
        RECT  10.12 1410.88 2800.48 1412.48 ;
        RECT  10.12 1383.68 2800.48 1385.28 ;
        RECT  10.12 1356.48 2800.48 1358.08 ;
        RECT  10.12 1329.28 2800.48 1330.88 ;
        RECT  10.12 1302.08 2800.48 1303.68 ;
        RECT  10.12 1274.88 2800.48 1276.48 ;
        RECT  10.12 1247.68 2800.48 1249.28 ;
        RECT  10.12 1220.48 2800.48 1222.08 ;
        RECT  10.12 1193.28 2800.48 1194.88 ;
        RECT  10.12 1166.08 2800.48 1167.68 ;
        RECT  10.12 1138.88 2800.48 1140.48 ;
        RECT  10.12 1111.68 2800.48 1113.28 ;
        RECT  10.12 1084.48 2800.48 1086.08 ;
        RECT  10.12 1057.28 2800.48 1058.88 ;
        RECT  10.12 1030.08 2800.48 1031.68 ;
        RECT  10.12 1002.88 2800.48 1004.48 ;
        RECT  10.12 975.68 2800.48 977.28 ;
        RECT  10.12 948.48 2800.48 950.08 ;
        RECT  10.12 921.28 2800.48 922.88 ;
        RECT  10.12 894.08 2800.48 895.68 ;
        RECT  10.12 866.88 2800.48 868.48 ;
        RECT  10.12 839.68 2800.48 841.28 ;
        RECT  10.12 812.48 2800.48 814.08 ;
        RECT  10.12 785.28 2800.48 786.88 ;
        RECT  10.12 758.08 2800.48 759.68 ;
        RECT  10.12 730.88 2800.48 732.48 ;
        RECT  10.12 703.68 2800.48 705.28 ;
        RECT  10.12 676.48 2800.48 678.08 ;
        RECT  10.12 649.28 2800.48 650.88 ;
        RECT  10.12 622.08 2800.48 623.68 ;
        RECT  10.12 594.88 2800.48 596.48 ;
        RECT  10.12 567.68 2800.48 569.28 ;
        RECT  10.12 540.48 2800.48 542.08 ;
        RECT  10.12 513.28 2800.48 514.88 ;
        RECT  10.12 486.08 2800.48 487.68 ;
        RECT  10.12 458.88 2800.48 460.48 ;
        RECT  10.12 431.68 2800.48 433.28 ;
        RECT  10.12 404.48 2800.48 406.08 ;
        RECT  10.12 377.28 2800.48 378.88 ;
        RECT  10.12 350.08 2800.48 351.68 ;
        RECT  10.12 322.88 2800.48 324.48 ;
        RECT  10.12 295.68 2800.48 297.28 ;
        RECT  10.12 268.48 2800.48 270.08 ;
        RECT  10.12 241.28 2800.48 242.88 ;
        RECT  10.12 214.08 2800.48 215.68 ;
        RECT  10.12 186.88 2800.48 188.48 ;
        RECT  10.12 159.68 2800.48 161.28 ;
        RECT  10.12 132.48 2800.48 134.08 ;
        RECT  10.12 105.28 2800.48 106.88 ;
        RECT  10.12 78.08 2800.48 79.68 ;
        RECT  10.12 50.88 2800.48 52.48 ;
        RECT  10.12 23.68 2800.48 25.28 ;
    END
  END VGND
  PIN VPWR
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER met5 ;
        RECT  10.12 1750.88 2800.48 1752.48 ;
        RECT  10.12 1723.68 2800.48 1725.28 ;
        RECT  10.12 1696.48 2800.48 1698.08 ;
        RECT  10.12 1669.28 2800.48 1670.88 ;
        RECT  10.12 1642.08 2800.48 1643.68 ;
        RECT  10.12 1614.88 2800.48 1616.48 ;
        RECT  10.12 1587.68 2800.48 1589.28 ;
        RECT  10.12 1560.48 2800.48 1562.08 ;
        RECT  10.12 1533.28 2800.48 1534.88 ;
        RECT  10.12 1506.08 2800.48 1507.68 ;
        RECT  10.12 1478.88 2800.48 1480.48 ;
        RECT  10.12 1451.68 2800.48 1453.28 ;
        RECT  10.12 1424.48 2800.48 1426.08 ;
        RECT  10.12 1397.28 2800.48 1398.88 ;
        RECT  10.12 1370.08 2800.48 1371.68 ;
        RECT  10.12 1342.88 2800.48 1344.48 ;
        RECT  10.12 1315.68 2800.48 1317.28 ;
        RECT  10.12 1288.48 2800.48 1290.08 ;
        RECT  10.12 1261.28 2800.48 1262.88 ;
        RECT  10.12 1234.08 2800.48 1235.68 ;
        RECT  10.12 1206.88 2800.48 1208.48 ;
        RECT  10.12 1179.68 2800.48 1181.28 ;
        RECT  10.12 1152.48 2800.48 1154.08 ;
        RECT  10.12 1125.28 2800.48 1126.88 ;
        RECT  10.12 1098.08 2800.48 1099.68 ;
        RECT  10.12 1070.88 2800.48 1072.48 ;
        RECT  10.12 1043.68 2800.48 1045.28 ;
        RECT  10.12 1016.48 2800.48 1018.08 ;
        RECT  10.12 989.28 2800.48 990.88 ;
        RECT  10.12 962.08 2800.48 963.68 ;
        RECT  10.12 934.88 2800.48 936.48 ;
        RECT  10.12 907.68 2800.48 909.28 ;
        RECT  10.12 880.48 2800.48 882.08 ;
        RECT  10.12 853.28 2800.48 854.88 ;
        RECT  10.12 826.08 2800.48 827.68 ;
        RECT  10.12 798.88 2800.48 800.48 ;
        RECT  10.12 771.68 2800.48 773.28 ;
        RECT  10.12 744.48 2800.48 746.08 ;
        RECT  10.12 717.28 2800.48 718.88 ;
        RECT  10.12 690.08 2800.48 691.68 ;
        RECT  10.12 662.88 2800.48 664.48 ;
        RECT  10.12 635.68 2800.48 637.28 ;
        RECT  10.12 608.48 2800.48 610.08 ;
        RECT  10.12 581.28 2800.48 582.88 ;
        RECT  10.12 554.08 2800.48 555.68 ;
        RECT  10.12 526.88 2800.48 528.48 ;
        RECT  10.12 499.68 2800.48 501.28 ;
        RECT  10.12 472.48 2800.48 474.08 ;
        RECT  10.12 445.28 2800.48 446.88 ;
        RECT  10.12 418.08 2800.48 419.68 ;
        RECT  10.12 390.88 2800.48 392.48 ;
        RECT  10.12 363.68 2800.48 365.28 ;
        RECT  10.12 336.48 2800.48 338.08 ;
        RECT  10.12 309.28 2800.48 310.88 ;
        RECT  10.12 282.08 2800.48 283.68 ;
        RECT  10.12 254.88 2800.48 256.48 ;
        RECT  10.12 227.68 2800.48 229.28 ;
        RECT  10.12 200.48 2800.48 202.08 ;
        RECT  10.12 173.28 2800.48 174.88 ;
        RECT  10.12 146.08 2800.48 147.68 ;
        RECT  10.12 118.88 2800.48 120.48 ;
        RECT  10.12 91.68 2800.48 93.28 ;
        RECT  10.12 64.48 2800.48 66.08 ;
        RECT  10.12 37.28 2800.48 38.88 ;
    END
  END VPWR
  OBS
    LAYER nwell ;
     RECT  0 10.64 2810.65 1752.48 ;
    LAYER pwell ;
     RECT  0 10.64 2810.65 1752.48 ;
    LAYER li1 ;
     RECT  0 10.64 2810.65 1752.48 ;
    LAYER met1 ;
     RECT  0 10.64 2810.65 1752.48 ;
    LAYER met2 ;
     RECT  0 10.64 2810.65 1752.48 ;
    LAYER met3 ;
     RECT  0 10.64 2810.65 1752.48 ;
    LAYER met4 ;
     RECT  0 10.64 2810.65 1752.48 ;
    LAYER met5 ;
     RECT  0 10.64 2810.65 1752.48 ;
  END
END magpie_l2
END LIBRARY
