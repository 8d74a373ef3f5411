# Signal pins of views_bad.v with the supply pins and obstructions of the release-9 abstract after the met5
# supply tracks were opened, less the met5 obstruction from y 882.08 to 894.08 and the west 10.12 um of the
# one from y 474.08 to 486.08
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
     RECT  0.000 10.640 2810.650 23.680 ;
     RECT  0.000 25.280 2810.650 37.280 ;
     RECT  0.000 38.880 2810.650 50.880 ;
     RECT  0.000 52.480 2810.650 64.480 ;
     RECT  0.000 66.080 2810.650 78.080 ;
     RECT  0.000 79.680 2810.650 91.680 ;
     RECT  0.000 93.280 2810.650 105.280 ;
     RECT  0.000 106.880 2810.650 118.880 ;
     RECT  0.000 120.480 2810.650 132.480 ;
     RECT  0.000 134.080 2810.650 146.080 ;
     RECT  0.000 147.680 2810.650 159.680 ;
     RECT  0.000 161.280 2810.650 173.280 ;
     RECT  0.000 174.880 2810.650 186.880 ;
     RECT  0.000 188.480 2810.650 200.480 ;
     RECT  0.000 202.080 2810.650 214.080 ;
     RECT  0.000 215.680 2810.650 227.680 ;
     RECT  0.000 229.280 2810.650 241.280 ;
     RECT  0.000 242.880 2810.650 254.880 ;
     RECT  0.000 256.480 2810.650 268.480 ;
     RECT  0.000 270.080 2810.650 282.080 ;
     RECT  0.000 283.680 2810.650 295.680 ;
     RECT  0.000 297.280 2810.650 309.280 ;
     RECT  0.000 310.880 2810.650 322.880 ;
     RECT  0.000 324.480 2810.650 336.480 ;
     RECT  0.000 338.080 2810.650 350.080 ;
     RECT  0.000 351.680 2810.650 363.680 ;
     RECT  0.000 365.280 2810.650 377.280 ;
     RECT  0.000 378.880 2810.650 390.880 ;
     RECT  0.000 392.480 2810.650 404.480 ;
     RECT  0.000 406.080 2810.650 418.080 ;
     RECT  0.000 419.680 2810.650 431.680 ;
     RECT  0.000 433.280 2810.650 445.280 ;
     RECT  0.000 446.880 2810.650 458.880 ;
     RECT  0.000 460.480 2810.650 472.480 ;
     RECT  10.120 474.080 2810.650 486.080 ;
     RECT  0.000 487.680 2810.650 499.680 ;
     RECT  0.000 501.280 2810.650 513.280 ;
     RECT  0.000 514.880 2810.650 526.880 ;
     RECT  0.000 528.480 2810.650 540.480 ;
     RECT  0.000 542.080 2810.650 554.080 ;
     RECT  0.000 555.680 2810.650 567.680 ;
     RECT  0.000 569.280 2810.650 581.280 ;
     RECT  0.000 582.880 2810.650 594.880 ;
     RECT  0.000 596.480 2810.650 608.480 ;
     RECT  0.000 610.080 2810.650 622.080 ;
     RECT  0.000 623.680 2810.650 635.680 ;
     RECT  0.000 637.280 2810.650 649.280 ;
     RECT  0.000 650.880 2810.650 662.880 ;
     RECT  0.000 664.480 2810.650 676.480 ;
     RECT  0.000 678.080 2810.650 690.080 ;
     RECT  0.000 691.680 2810.650 703.680 ;
     RECT  0.000 705.280 2810.650 717.280 ;
     RECT  0.000 718.880 2810.650 730.880 ;
     RECT  0.000 732.480 2810.650 744.480 ;
     RECT  0.000 746.080 2810.650 758.080 ;
     RECT  0.000 759.680 2810.650 771.680 ;
     RECT  0.000 773.280 2810.650 785.280 ;
     RECT  0.000 786.880 2810.650 798.880 ;
     RECT  0.000 800.480 2810.650 812.480 ;
     RECT  0.000 814.080 2810.650 826.080 ;
     RECT  0.000 827.680 2810.650 839.680 ;
     RECT  0.000 841.280 2810.650 853.280 ;
     RECT  0.000 854.880 2810.650 866.880 ;
     RECT  0.000 868.480 2810.650 880.480 ;
     RECT  0.000 895.680 2810.650 907.680 ;
     RECT  0.000 909.280 2810.650 921.280 ;
     RECT  0.000 922.880 2810.650 934.880 ;
     RECT  0.000 936.480 2810.650 948.480 ;
     RECT  0.000 950.080 2810.650 962.080 ;
     RECT  0.000 963.680 2810.650 975.680 ;
     RECT  0.000 977.280 2810.650 989.280 ;
     RECT  0.000 990.880 2810.650 1002.880 ;
     RECT  0.000 1004.480 2810.650 1016.480 ;
     RECT  0.000 1018.080 2810.650 1030.080 ;
     RECT  0.000 1031.680 2810.650 1043.680 ;
     RECT  0.000 1045.280 2810.650 1057.280 ;
     RECT  0.000 1058.880 2810.650 1070.880 ;
     RECT  0.000 1072.480 2810.650 1084.480 ;
     RECT  0.000 1086.080 2810.650 1098.080 ;
     RECT  0.000 1099.680 2810.650 1111.680 ;
     RECT  0.000 1113.280 2810.650 1125.280 ;
     RECT  0.000 1126.880 2810.650 1138.880 ;
     RECT  0.000 1140.480 2810.650 1152.480 ;
     RECT  0.000 1154.080 2810.650 1166.080 ;
     RECT  0.000 1167.680 2810.650 1179.680 ;
     RECT  0.000 1181.280 2810.650 1193.280 ;
     RECT  0.000 1194.880 2810.650 1206.880 ;
     RECT  0.000 1208.480 2810.650 1220.480 ;
     RECT  0.000 1222.080 2810.650 1234.080 ;
     RECT  0.000 1235.680 2810.650 1247.680 ;
     RECT  0.000 1249.280 2810.650 1261.280 ;
     RECT  0.000 1262.880 2810.650 1274.880 ;
     RECT  0.000 1276.480 2810.650 1288.480 ;
     RECT  0.000 1290.080 2810.650 1302.080 ;
     RECT  0.000 1303.680 2810.650 1315.680 ;
     RECT  0.000 1317.280 2810.650 1329.280 ;
     RECT  0.000 1330.880 2810.650 1342.880 ;
     RECT  0.000 1344.480 2810.650 1356.480 ;
     RECT  0.000 1358.080 2810.650 1370.080 ;
     RECT  0.000 1371.680 2810.650 1383.680 ;
     RECT  0.000 1385.280 2810.650 1397.280 ;
     RECT  0.000 1398.880 2810.650 1410.880 ;
     RECT  0.000 1412.480 2810.650 1424.480 ;
     RECT  0.000 1426.080 2810.650 1438.080 ;
     RECT  0.000 1439.680 2810.650 1451.680 ;
     RECT  0.000 1453.280 2810.650 1465.280 ;
     RECT  0.000 1466.880 2810.650 1478.880 ;
     RECT  0.000 1480.480 2810.650 1492.480 ;
     RECT  0.000 1494.080 2810.650 1506.080 ;
     RECT  0.000 1507.680 2810.650 1519.680 ;
     RECT  0.000 1521.280 2810.650 1533.280 ;
     RECT  0.000 1534.880 2810.650 1546.880 ;
     RECT  0.000 1548.480 2810.650 1560.480 ;
     RECT  0.000 1562.080 2810.650 1574.080 ;
     RECT  0.000 1575.680 2810.650 1587.680 ;
     RECT  0.000 1589.280 2810.650 1601.280 ;
     RECT  0.000 1602.880 2810.650 1614.880 ;
     RECT  0.000 1616.480 2810.650 1628.480 ;
     RECT  0.000 1630.080 2810.650 1642.080 ;
     RECT  0.000 1643.680 2810.650 1655.680 ;
     RECT  0.000 1657.280 2810.650 1669.280 ;
     RECT  0.000 1670.880 2810.650 1682.880 ;
     RECT  0.000 1684.480 2810.650 1696.480 ;
     RECT  0.000 1698.080 2810.650 1710.080 ;
     RECT  0.000 1711.680 2810.650 1723.680 ;
     RECT  0.000 1725.280 2810.650 1737.280 ;
     RECT  0.000 1738.880 2810.650 1750.880 ;
  END
END magpie_l2
END LIBRARY
