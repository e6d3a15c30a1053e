VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO srp
  FOREIGN srp 0 0 ;
  CLASS BLOCK ;
  SIZE 2942.16 BY 1852.32 ;
  PIN clk_core
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  797.27 0 797.55 2 ;
    END
  END clk_core
  PIN clk_reg
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1493.25 0 1493.53 2 ;
    END
  END clk_reg
  PIN reg_ack
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1489.57 0 1489.85 2 ;
    END
  END reg_ack
  PIN reg_addr[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1217.25 0 1217.53 2 ;
    END
  END reg_addr[0]
  PIN reg_addr[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1220.93 0 1221.21 2 ;
    END
  END reg_addr[1]
  PIN reg_addr[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1224.61 0 1224.89 2 ;
    END
  END reg_addr[2]
  PIN reg_addr[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1228.29 0 1228.57 2 ;
    END
  END reg_addr[3]
  PIN reg_addr[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1231.97 0 1232.25 2 ;
    END
  END reg_addr[4]
  PIN reg_addr[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1235.65 0 1235.93 2 ;
    END
  END reg_addr[5]
  PIN reg_addr[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1239.33 0 1239.61 2 ;
    END
  END reg_addr[6]
  PIN reg_addr[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1243.01 0 1243.29 2 ;
    END
  END reg_addr[7]
  PIN reg_rdata[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1371.81 0 1372.09 2 ;
    END
  END reg_rdata[0]
  PIN reg_rdata[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1408.61 0 1408.89 2 ;
    END
  END reg_rdata[10]
  PIN reg_rdata[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1412.29 0 1412.57 2 ;
    END
  END reg_rdata[11]
  PIN reg_rdata[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1415.97 0 1416.25 2 ;
    END
  END reg_rdata[12]
  PIN reg_rdata[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1419.65 0 1419.93 2 ;
    END
  END reg_rdata[13]
  PIN reg_rdata[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1423.33 0 1423.61 2 ;
    END
  END reg_rdata[14]
  PIN reg_rdata[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1427.01 0 1427.29 2 ;
    END
  END reg_rdata[15]
  PIN reg_rdata[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1430.69 0 1430.97 2 ;
    END
  END reg_rdata[16]
  PIN reg_rdata[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1434.37 0 1434.65 2 ;
    END
  END reg_rdata[17]
  PIN reg_rdata[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1438.05 0 1438.33 2 ;
    END
  END reg_rdata[18]
  PIN reg_rdata[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1441.73 0 1442.01 2 ;
    END
  END reg_rdata[19]
  PIN reg_rdata[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1375.49 0 1375.77 2 ;
    END
  END reg_rdata[1]
  PIN reg_rdata[20]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1445.41 0 1445.69 2 ;
    END
  END reg_rdata[20]
  PIN reg_rdata[21]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1449.09 0 1449.37 2 ;
    END
  END reg_rdata[21]
  PIN reg_rdata[22]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1452.77 0 1453.05 2 ;
    END
  END reg_rdata[22]
  PIN reg_rdata[23]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1456.45 0 1456.73 2 ;
    END
  END reg_rdata[23]
  PIN reg_rdata[24]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1460.13 0 1460.41 2 ;
    END
  END reg_rdata[24]
  PIN reg_rdata[25]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1463.81 0 1464.09 2 ;
    END
  END reg_rdata[25]
  PIN reg_rdata[26]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1467.49 0 1467.77 2 ;
    END
  END reg_rdata[26]
  PIN reg_rdata[27]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1471.17 0 1471.45 2 ;
    END
  END reg_rdata[27]
  PIN reg_rdata[28]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1474.85 0 1475.13 2 ;
    END
  END reg_rdata[28]
  PIN reg_rdata[29]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1478.53 0 1478.81 2 ;
    END
  END reg_rdata[29]
  PIN reg_rdata[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1379.17 0 1379.45 2 ;
    END
  END reg_rdata[2]
  PIN reg_rdata[30]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1482.21 0 1482.49 2 ;
    END
  END reg_rdata[30]
  PIN reg_rdata[31]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1485.89 0 1486.17 2 ;
    END
  END reg_rdata[31]
  PIN reg_rdata[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1382.85 0 1383.13 2 ;
    END
  END reg_rdata[3]
  PIN reg_rdata[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1386.53 0 1386.81 2 ;
    END
  END reg_rdata[4]
  PIN reg_rdata[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1390.21 0 1390.49 2 ;
    END
  END reg_rdata[5]
  PIN reg_rdata[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1393.89 0 1394.17 2 ;
    END
  END reg_rdata[6]
  PIN reg_rdata[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1397.57 0 1397.85 2 ;
    END
  END reg_rdata[7]
  PIN reg_rdata[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1401.25 0 1401.53 2 ;
    END
  END reg_rdata[8]
  PIN reg_rdata[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1404.93 0 1405.21 2 ;
    END
  END reg_rdata[9]
  PIN reg_req
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1250.37 0 1250.65 2 ;
    END
  END reg_req
  PIN reg_wdata[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1254.05 0 1254.33 2 ;
    END
  END reg_wdata[0]
  PIN reg_wdata[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1290.85 0 1291.13 2 ;
    END
  END reg_wdata[10]
  PIN reg_wdata[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1294.53 0 1294.81 2 ;
    END
  END reg_wdata[11]
  PIN reg_wdata[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1298.21 0 1298.49 2 ;
    END
  END reg_wdata[12]
  PIN reg_wdata[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1301.89 0 1302.17 2 ;
    END
  END reg_wdata[13]
  PIN reg_wdata[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1305.57 0 1305.85 2 ;
    END
  END reg_wdata[14]
  PIN reg_wdata[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1309.25 0 1309.53 2 ;
    END
  END reg_wdata[15]
  PIN reg_wdata[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1312.93 0 1313.21 2 ;
    END
  END reg_wdata[16]
  PIN reg_wdata[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1316.61 0 1316.89 2 ;
    END
  END reg_wdata[17]
  PIN reg_wdata[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1320.29 0 1320.57 2 ;
    END
  END reg_wdata[18]
  PIN reg_wdata[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1323.97 0 1324.25 2 ;
    END
  END reg_wdata[19]
  PIN reg_wdata[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1257.73 0 1258.01 2 ;
    END
  END reg_wdata[1]
  PIN reg_wdata[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1327.65 0 1327.93 2 ;
    END
  END reg_wdata[20]
  PIN reg_wdata[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1331.33 0 1331.61 2 ;
    END
  END reg_wdata[21]
  PIN reg_wdata[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1335.01 0 1335.29 2 ;
    END
  END reg_wdata[22]
  PIN reg_wdata[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1338.69 0 1338.97 2 ;
    END
  END reg_wdata[23]
  PIN reg_wdata[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1342.37 0 1342.65 2 ;
    END
  END reg_wdata[24]
  PIN reg_wdata[25]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1346.05 0 1346.33 2 ;
    END
  END reg_wdata[25]
  PIN reg_wdata[26]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1349.73 0 1350.01 2 ;
    END
  END reg_wdata[26]
  PIN reg_wdata[27]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1353.41 0 1353.69 2 ;
    END
  END reg_wdata[27]
  PIN reg_wdata[28]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1357.09 0 1357.37 2 ;
    END
  END reg_wdata[28]
  PIN reg_wdata[29]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1360.77 0 1361.05 2 ;
    END
  END reg_wdata[29]
  PIN reg_wdata[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1261.41 0 1261.69 2 ;
    END
  END reg_wdata[2]
  PIN reg_wdata[30]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1364.45 0 1364.73 2 ;
    END
  END reg_wdata[30]
  PIN reg_wdata[31]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1368.13 0 1368.41 2 ;
    END
  END reg_wdata[31]
  PIN reg_wdata[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1265.09 0 1265.37 2 ;
    END
  END reg_wdata[3]
  PIN reg_wdata[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1268.77 0 1269.05 2 ;
    END
  END reg_wdata[4]
  PIN reg_wdata[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1272.45 0 1272.73 2 ;
    END
  END reg_wdata[5]
  PIN reg_wdata[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1276.13 0 1276.41 2 ;
    END
  END reg_wdata[6]
  PIN reg_wdata[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1279.81 0 1280.09 2 ;
    END
  END reg_wdata[7]
  PIN reg_wdata[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1283.49 0 1283.77 2 ;
    END
  END reg_wdata[8]
  PIN reg_wdata[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1287.17 0 1287.45 2 ;
    END
  END reg_wdata[9]
  PIN reg_we
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1246.69 0 1246.97 2 ;
    END
  END reg_we
  PIN rpt_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  2591.27 0 2591.55 2 ;
    END
  END rpt_data[0]
  PIN rpt_data[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  2628.07 0 2628.35 2 ;
    END
  END rpt_data[10]
  PIN rpt_data[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  2631.75 0 2632.03 2 ;
    END
  END rpt_data[11]
  PIN rpt_data[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  2635.43 0 2635.71 2 ;
    END
  END rpt_data[12]
  PIN rpt_data[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  2639.11 0 2639.39 2 ;
    END
  END rpt_data[13]
  PIN rpt_data[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  2642.79 0 2643.07 2 ;
    END
  END rpt_data[14]
  PIN rpt_data[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  2646.47 0 2646.75 2 ;
    END
  END rpt_data[15]
  PIN rpt_data[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  2650.15 0 2650.43 2 ;
    END
  END rpt_data[16]
  PIN rpt_data[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  2653.83 0 2654.11 2 ;
    END
  END rpt_data[17]
  PIN rpt_data[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  2657.51 0 2657.79 2 ;
    END
  END rpt_data[18]
  PIN rpt_data[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  2661.19 0 2661.47 2 ;
    END
  END rpt_data[19]
  PIN rpt_data[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  2594.95 0 2595.23 2 ;
    END
  END rpt_data[1]
  PIN rpt_data[20]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  2664.87 0 2665.15 2 ;
    END
  END rpt_data[20]
  PIN rpt_data[21]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  2668.55 0 2668.83 2 ;
    END
  END rpt_data[21]
  PIN rpt_data[22]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  2672.23 0 2672.51 2 ;
    END
  END rpt_data[22]
  PIN rpt_data[23]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  2675.91 0 2676.19 2 ;
    END
  END rpt_data[23]
  PIN rpt_data[24]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  2679.59 0 2679.87 2 ;
    END
  END rpt_data[24]
  PIN rpt_data[25]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  2683.27 0 2683.55 2 ;
    END
  END rpt_data[25]
  PIN rpt_data[26]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  2686.95 0 2687.23 2 ;
    END
  END rpt_data[26]
  PIN rpt_data[27]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  2690.63 0 2690.91 2 ;
    END
  END rpt_data[27]
  PIN rpt_data[28]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  2694.31 0 2694.59 2 ;
    END
  END rpt_data[28]
  PIN rpt_data[29]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  2697.99 0 2698.27 2 ;
    END
  END rpt_data[29]
  PIN rpt_data[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  2598.63 0 2598.91 2 ;
    END
  END rpt_data[2]
  PIN rpt_data[30]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  2701.67 0 2701.95 2 ;
    END
  END rpt_data[30]
  PIN rpt_data[31]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  2705.35 0 2705.63 2 ;
    END
  END rpt_data[31]
  PIN rpt_data[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  2602.31 0 2602.59 2 ;
    END
  END rpt_data[3]
  PIN rpt_data[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  2605.99 0 2606.27 2 ;
    END
  END rpt_data[4]
  PIN rpt_data[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  2609.67 0 2609.95 2 ;
    END
  END rpt_data[5]
  PIN rpt_data[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  2613.35 0 2613.63 2 ;
    END
  END rpt_data[6]
  PIN rpt_data[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  2617.03 0 2617.31 2 ;
    END
  END rpt_data[7]
  PIN rpt_data[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  2620.71 0 2620.99 2 ;
    END
  END rpt_data[8]
  PIN rpt_data[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  2624.39 0 2624.67 2 ;
    END
  END rpt_data[9]
  PIN rpt_ready
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  2712.71 0 2712.99 2 ;
    END
  END rpt_ready
  PIN rpt_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  2709.03 0 2709.31 2 ;
    END
  END rpt_valid
  PIN rst_core_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  793.59 0 793.87 2 ;
    END
  END rst_core_n
  PIN rst_reg_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1496.93 0 1497.21 2 ;
    END
  END rst_reg_n
  PIN scan_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  2764.23 0 2764.51 2 ;
    END
  END scan_en
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  2767.91 0 2768.19 2 ;
    END
  END scan_in[0]
  PIN scan_in[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  2771.59 0 2771.87 2 ;
    END
  END scan_in[1]
  PIN scan_in[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  2775.27 0 2775.55 2 ;
    END
  END scan_in[2]
  PIN scan_in[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  2778.95 0 2779.23 2 ;
    END
  END scan_in[3]
  PIN scan_in[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  2782.63 0 2782.91 2 ;
    END
  END scan_in[4]
  PIN scan_in[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  2786.31 0 2786.59 2 ;
    END
  END scan_in[5]
  PIN scan_in[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  2789.99 0 2790.27 2 ;
    END
  END scan_in[6]
  PIN scan_in[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  2793.67 0 2793.95 2 ;
    END
  END scan_in[7]
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  2797.35 0 2797.63 2 ;
    END
  END scan_out[0]
  PIN scan_out[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  2801.03 0 2801.31 2 ;
    END
  END scan_out[1]
  PIN scan_out[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  2804.71 0 2804.99 2 ;
    END
  END scan_out[2]
  PIN scan_out[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  2808.39 0 2808.67 2 ;
    END
  END scan_out[3]
  PIN scan_out[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  2812.07 0 2812.35 2 ;
    END
  END scan_out[4]
  PIN scan_out[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  2815.75 0 2816.03 2 ;
    END
  END scan_out[5]
  PIN scan_out[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  2819.43 0 2819.71 2 ;
    END
  END scan_out[6]
  PIN scan_out[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  2823.11 0 2823.39 2 ;
    END
  END scan_out[7]
  PIN spec_bin[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  312.43 0 312.71 2 ;
    END
  END spec_bin[0]
  PIN spec_bin[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  316.11 0 316.39 2 ;
    END
  END spec_bin[1]
  PIN spec_bin[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  319.79 0 320.07 2 ;
    END
  END spec_bin[2]
  PIN spec_bin[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  323.47 0 323.75 2 ;
    END
  END spec_bin[3]
  PIN spec_bin[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  327.15 0 327.43 2 ;
    END
  END spec_bin[4]
  PIN spec_bin[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  330.83 0 331.11 2 ;
    END
  END spec_bin[5]
  PIN spec_bin[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  334.51 0 334.79 2 ;
    END
  END spec_bin[6]
  PIN spec_bin[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  338.19 0 338.47 2 ;
    END
  END spec_bin[7]
  PIN spec_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  194.67 0 194.95 2 ;
    END
  END spec_data[0]
  PIN spec_data[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  231.47 0 231.75 2 ;
    END
  END spec_data[10]
  PIN spec_data[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  235.15 0 235.43 2 ;
    END
  END spec_data[11]
  PIN spec_data[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  238.83 0 239.11 2 ;
    END
  END spec_data[12]
  PIN spec_data[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  242.51 0 242.79 2 ;
    END
  END spec_data[13]
  PIN spec_data[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  246.19 0 246.47 2 ;
    END
  END spec_data[14]
  PIN spec_data[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  249.87 0 250.15 2 ;
    END
  END spec_data[15]
  PIN spec_data[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  253.55 0 253.83 2 ;
    END
  END spec_data[16]
  PIN spec_data[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  257.23 0 257.51 2 ;
    END
  END spec_data[17]
  PIN spec_data[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  260.91 0 261.19 2 ;
    END
  END spec_data[18]
  PIN spec_data[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  264.59 0 264.87 2 ;
    END
  END spec_data[19]
  PIN spec_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  198.35 0 198.63 2 ;
    END
  END spec_data[1]
  PIN spec_data[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  268.27 0 268.55 2 ;
    END
  END spec_data[20]
  PIN spec_data[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  271.95 0 272.23 2 ;
    END
  END spec_data[21]
  PIN spec_data[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  275.63 0 275.91 2 ;
    END
  END spec_data[22]
  PIN spec_data[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  279.31 0 279.59 2 ;
    END
  END spec_data[23]
  PIN spec_data[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  282.99 0 283.27 2 ;
    END
  END spec_data[24]
  PIN spec_data[25]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  286.67 0 286.95 2 ;
    END
  END spec_data[25]
  PIN spec_data[26]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  290.35 0 290.63 2 ;
    END
  END spec_data[26]
  PIN spec_data[27]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  294.03 0 294.31 2 ;
    END
  END spec_data[27]
  PIN spec_data[28]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  297.71 0 297.99 2 ;
    END
  END spec_data[28]
  PIN spec_data[29]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  301.39 0 301.67 2 ;
    END
  END spec_data[29]
  PIN spec_data[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  202.03 0 202.31 2 ;
    END
  END spec_data[2]
  PIN spec_data[30]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  305.07 0 305.35 2 ;
    END
  END spec_data[30]
  PIN spec_data[31]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  308.75 0 309.03 2 ;
    END
  END spec_data[31]
  PIN spec_data[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  205.71 0 205.99 2 ;
    END
  END spec_data[3]
  PIN spec_data[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  209.39 0 209.67 2 ;
    END
  END spec_data[4]
  PIN spec_data[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  213.07 0 213.35 2 ;
    END
  END spec_data[5]
  PIN spec_data[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  216.75 0 217.03 2 ;
    END
  END spec_data[6]
  PIN spec_data[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  220.43 0 220.71 2 ;
    END
  END spec_data[7]
  PIN spec_data[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  224.11 0 224.39 2 ;
    END
  END spec_data[8]
  PIN spec_data[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  227.79 0 228.07 2 ;
    END
  END spec_data[9]
  PIN spec_last
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  352.91 0 353.19 2 ;
    END
  END spec_last
  PIN spec_mic[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  341.87 0 342.15 2 ;
    END
  END spec_mic[0]
  PIN spec_mic[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  345.55 0 345.83 2 ;
    END
  END spec_mic[1]
  PIN spec_mic[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  349.23 0 349.51 2 ;
    END
  END spec_mic[2]
  PIN spec_ready
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  360.27 0 360.55 2 ;
    END
  END spec_ready
  PIN spec_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  356.59 0 356.87 2 ;
    END
  END spec_valid
  PIN test_mode
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  2760.55 0 2760.83 2 ;
    END
  END test_mode
  PIN VGND
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER met5 ;
        RECT  10.12 1818.08 2932.04 1821.28 ;
        RECT  10.12 1790.88 2932.04 1794.08 ;
        RECT  10.12 1763.68 2932.04 1766.88 ;
        RECT  10.12 1736.48 2932.04 1739.68 ;
        RECT  10.12 1709.28 2932.04 1712.48 ;
        RECT  10.12 1682.08 2932.04 1685.28 ;
        RECT  10.12 1654.88 2932.04 1658.08 ;
        RECT  10.12 1627.68 2932.04 1630.88 ;
        RECT  10.12 1600.48 2932.04 1603.68 ;
        RECT  10.12 1573.28 2932.04 1576.48 ;
        RECT  10.12 1546.08 2932.04 1549.28 ;
        RECT  10.12 1518.88 2932.04 1522.08 ;
        RECT  10.12 1491.68 2932.04 1494.88 ;
        RECT  10.12 1464.48 2932.04 1467.68 ;
        RECT  10.12 1437.28 2932.04 1440.48 ;
        RECT  10.12 1410.08 2932.04 1413.28 ;
        RECT  10.12 1382.88 2932.04 1386.08 ;
        RECT  10.12 1355.68 2932.04 1358.88 ;
        RECT  10.12 1328.48 2932.04 1331.68 ;
        RECT  10.12 1301.28 2932.04 1304.48 ;
        RECT  10.12 1274.08 2932.04 1277.28 ;
        RECT  10.12 1246.88 2932.04 1250.08 ;
        RECT  10.12 1219.68 2932.04 1222.88 ;
        RECT  10.12 1192.48 2932.04 1195.68 ;
        RECT  10.12 1165.28 2932.04 1168.48 ;
        RECT  10.12 1138.08 2932.04 1141.28 ;
        RECT  10.12 1110.88 2932.04 1114.08 ;
        RECT  10.12 1083.68 2932.04 1086.88 ;
        RECT  10.12 1056.48 2932.04 1059.68 ;
        RECT  10.12 1029.28 2932.04 1032.48 ;
        RECT  10.12 1002.08 2932.04 1005.28 ;
        RECT  10.12 974.88 2932.04 978.08 ;
        RECT  10.12 947.68 2932.04 950.88 ;
        RECT  10.12 920.48 2932.04 923.68 ;
        RECT  10.12 893.28 2932.04 896.48 ;
        RECT  10.12 866.08 2932.04 869.28 ;
        RECT  10.12 838.88 2932.04 842.08 ;
        RECT  10.12 811.68 2932.04 814.88 ;
        RECT  10.12 784.48 2932.04 787.68 ;
        RECT  10.12 757.28 2932.04 760.48 ;
        RECT  10.12 730.08 2932.04 733.28 ;
        RECT  10.12 702.88 2932.04 706.08 ;
        RECT  10.12 675.68 2932.04 678.88 ;
        RECT  10.12 648.48 2932.04 651.68 ;
        RECT  10.12 621.28 2932.04 624.48 ;
        RECT  10.12 594.08 2932.04 597.28 ;
        RECT  10.12 566.88 2932.04 570.08 ;
        RECT  10.12 539.68 2932.04 542.88 ;
        RECT  10.12 512.48 2932.04 515.68 ;
        RECT  10.12 485.28 2932.04 488.48 ;
        RECT  10.12 458.08 2932.04 461.28 ;
        RECT  10.12 430.88 2932.04 434.08 ;
        RECT  10.12 403.68 2932.04 406.88 ;
        RECT  10.12 376.48 2932.04 379.68 ;
        RECT  10.12 349.28 2932.04 352.48 ;
        RECT  10.12 322.08 2932.04 325.28 ;
        RECT  10.12 294.88 2932.04 298.08 ;
        RECT  10.12 267.68 2932.04 270.88 ;
        RECT  10.12 240.48 2932.04 243.68 ;
        RECT  10.12 213.28 2932.04 216.48 ;
        RECT  10.12 186.08 2932.04 189.28 ;
        RECT  10.12 158.88 2932.04 162.08 ;
        RECT  10.12 131.68 2932.04 134.88 ;
        RECT  10.12 104.48 2932.04 107.68 ;
        RECT  10.12 77.28 2932.04 80.48 ;
        RECT  10.12 50.08 2932.04 53.28 ;
        RECT  10.12 22.88 2932.04 26.08 ;
    END
  END VGND
  PIN VPWR
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER met5 ;
        RECT  10.12 1831.68 2932.04 1834.88 ;
        RECT  10.12 1804.48 2932.04 1807.68 ;
        RECT  10.12 1777.28 2932.04 1780.48 ;
        RECT  10.12 1750.08 2932.04 1753.28 ;
        RECT  10.12 1722.88 2932.04 1726.08 ;
        RECT  10.12 1695.68 2932.04 1698.88 ;
        RECT  10.12 1668.48 2932.04 1671.68 ;
        RECT  10.12 1641.28 2932.04 1644.48 ;
        RECT  10.12 1614.08 2932.04 1617.28 ;
        RECT  10.12 1586.88 2932.04 1590.08 ;
        RECT  10.12 1559.68 2932.04 1562.88 ;
        RECT  10.12 1532.48 2932.04 1535.68 ;
        RECT  10.12 1505.28 2932.04 1508.48 ;
        RECT  10.12 1478.08 2932.04 1481.28 ;
        RECT  10.12 1450.88 2932.04 1454.08 ;
        RECT  10.12 1423.68 2932.04 1426.88 ;
        RECT  10.12 1396.48 2932.04 1399.68 ;
        RECT  10.12 1369.28 2932.04 1372.48 ;
        RECT  10.12 1342.08 2932.04 1345.28 ;
        RECT  10.12 1314.88 2932.04 1318.08 ;
        RECT  10.12 1287.68 2932.04 1290.88 ;
        RECT  10.12 1260.48 2932.04 1263.68 ;
        RECT  10.12 1233.28 2932.04 1236.48 ;
        RECT  10.12 1206.08 2932.04 1209.28 ;
        RECT  10.12 1178.88 2932.04 1182.08 ;
        RECT  10.12 1151.68 2932.04 1154.88 ;
        RECT  10.12 1124.48 2932.04 1127.68 ;
        RECT  10.12 1097.28 2932.04 1100.48 ;
        RECT  10.12 1070.08 2932.04 1073.28 ;
        RECT  10.12 1042.88 2932.04 1046.08 ;
        RECT  10.12 1015.68 2932.04 1018.88 ;
        RECT  10.12 988.48 2932.04 991.68 ;
        RECT  10.12 961.28 2932.04 964.48 ;
        RECT  10.12 934.08 2932.04 937.28 ;
        RECT  10.12 906.88 2932.04 910.08 ;
        RECT  10.12 879.68 2932.04 882.88 ;
        RECT  10.12 852.48 2932.04 855.68 ;
        RECT  10.12 825.28 2932.04 828.48 ;
        RECT  10.12 798.08 2932.04 801.28 ;
        RECT  10.12 770.88 2932.04 774.08 ;
        RECT  10.12 743.68 2932.04 746.88 ;
        RECT  10.12 716.48 2932.04 719.68 ;
        RECT  10.12 689.28 2932.04 692.48 ;
        RECT  10.12 662.08 2932.04 665.28 ;
        RECT  10.12 634.88 2932.04 638.08 ;
        RECT  10.12 607.68 2932.04 610.88 ;
        RECT  10.12 580.48 2932.04 583.68 ;
        RECT  10.12 553.28 2932.04 556.48 ;
        RECT  10.12 526.08 2932.04 529.28 ;
        RECT  10.12 498.88 2932.04 502.08 ;
        RECT  10.12 471.68 2932.04 474.88 ;
        RECT  10.12 444.48 2932.04 447.68 ;
        RECT  10.12 417.28 2932.04 420.48 ;
        RECT  10.12 390.08 2932.04 393.28 ;
        RECT  10.12 362.88 2932.04 366.08 ;
        RECT  10.12 335.68 2932.04 338.88 ;
        RECT  10.12 308.48 2932.04 311.68 ;
        RECT  10.12 281.28 2932.04 284.48 ;
        RECT  10.12 254.08 2932.04 257.28 ;
        RECT  10.12 226.88 2932.04 230.08 ;
        RECT  10.12 199.68 2932.04 202.88 ;
        RECT  10.12 172.48 2932.04 175.68 ;
        RECT  10.12 145.28 2932.04 148.48 ;
        RECT  10.12 118.08 2932.04 121.28 ;
        RECT  10.12 90.88 2932.04 94.08 ;
        RECT  10.12 63.68 2932.04 66.88 ;
        RECT  10.12 36.48 2932.04 39.68 ;
    END
  END VPWR
  OBS
    LAYER nwell ;
     RECT  10.12 0 2932.04 1841.68 ;
    LAYER pwell ;
     RECT  10.12 0 2932.04 1841.68 ;
    LAYER li1 ;
     RECT  10.12 0 2932.04 1841.68 ;
    LAYER met1 ;
     RECT  10.12 0 2932.04 1841.68 ;
    LAYER met2 ;
     RECT  10.12 0 2932.04 1841.68 ;
    LAYER met3 ;
     RECT  10.12 0 2932.04 1841.68 ;
    LAYER met4 ;
     RECT  10.12 0 2932.04 1841.68 ;
    LAYER met5 ;
     RECT  10.12 0 2932.04 1841.68 ;
  END
END srp
END LIBRARY
