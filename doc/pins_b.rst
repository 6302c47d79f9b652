.. Written by scripts/views/pin_table.py from 6_final.def

.. list-table:: Pins of outline revision B
   :header-rows: 1

   * - Pin
     - Direction
     - Layer
     - Edge
     - x (um)
     - y (um)
     - Width (um)
   * - link_data[0]
     - input
     - met3
     - west
     - 0.4
     - 78.54
     - 0.3
   * - link_data[1]
     - input
     - met3
     - west
     - 0.4
     - 81.26
     - 0.3
   * - link_data[2]
     - input
     - met3
     - west
     - 0.4
     - 83.98
     - 0.3
   * - link_data[3]
     - input
     - met3
     - west
     - 0.4
     - 86.7
     - 0.3
   * - link_data[4]
     - input
     - met3
     - west
     - 0.4
     - 89.42
     - 0.3
   * - link_data[5]
     - input
     - met3
     - west
     - 0.4
     - 92.14
     - 0.3
   * - link_data[6]
     - input
     - met3
     - west
     - 0.4
     - 94.86
     - 0.3
   * - link_data[7]
     - input
     - met3
     - west
     - 0.4
     - 97.58
     - 0.3
   * - link_data[8]
     - input
     - met3
     - west
     - 0.4
     - 100.3
     - 0.3
   * - link_data[9]
     - input
     - met3
     - west
     - 0.4
     - 103.02
     - 0.3
   * - link_data[10]
     - input
     - met3
     - west
     - 0.4
     - 105.74
     - 0.3
   * - link_data[11]
     - input
     - met3
     - west
     - 0.4
     - 108.46
     - 0.3
   * - link_data[12]
     - input
     - met3
     - west
     - 0.4
     - 111.18
     - 0.3
   * - link_data[13]
     - input
     - met3
     - west
     - 0.4
     - 113.9
     - 0.3
   * - link_data[14]
     - input
     - met3
     - west
     - 0.4
     - 116.62
     - 0.3
   * - link_data[15]
     - input
     - met3
     - west
     - 0.4
     - 119.34
     - 0.3
   * - link_data[16]
     - input
     - met3
     - west
     - 0.4
     - 215.9
     - 0.3
   * - link_data[17]
     - input
     - met3
     - west
     - 0.4
     - 218.62
     - 0.3
   * - link_data[18]
     - input
     - met3
     - west
     - 0.4
     - 221.34
     - 0.3
   * - link_data[19]
     - input
     - met3
     - west
     - 0.4
     - 224.06
     - 0.3
   * - link_data[20]
     - input
     - met3
     - west
     - 0.4
     - 226.78
     - 0.3
   * - link_data[21]
     - input
     - met3
     - west
     - 0.4
     - 229.5
     - 0.3
   * - link_data[22]
     - input
     - met3
     - west
     - 0.4
     - 232.22
     - 0.3
   * - link_data[23]
     - input
     - met3
     - west
     - 0.4
     - 234.94
     - 0.3
   * - link_data[24]
     - input
     - met3
     - west
     - 0.4
     - 237.66
     - 0.3
   * - link_data[25]
     - input
     - met3
     - west
     - 0.4
     - 240.38
     - 0.3
   * - link_data[26]
     - input
     - met3
     - west
     - 0.4
     - 243.1
     - 0.3
   * - link_data[27]
     - input
     - met3
     - west
     - 0.4
     - 245.82
     - 0.3
   * - link_data[28]
     - input
     - met3
     - west
     - 0.4
     - 248.54
     - 0.3
   * - link_data[29]
     - input
     - met3
     - west
     - 0.4
     - 251.26
     - 0.3
   * - link_data[30]
     - input
     - met3
     - west
     - 0.4
     - 253.98
     - 0.3
   * - link_data[31]
     - input
     - met3
     - west
     - 0.4
     - 256.7
     - 0.3
   * - link_data[32]
     - input
     - met3
     - west
     - 0.4
     - 352.58
     - 0.3
   * - link_data[33]
     - input
     - met3
     - west
     - 0.4
     - 355.3
     - 0.3
   * - link_data[34]
     - input
     - met3
     - west
     - 0.4
     - 358.02
     - 0.3
   * - link_data[35]
     - input
     - met3
     - west
     - 0.4
     - 360.74
     - 0.3
   * - link_data[36]
     - input
     - met3
     - west
     - 0.4
     - 363.46
     - 0.3
   * - link_data[37]
     - input
     - met3
     - west
     - 0.4
     - 366.18
     - 0.3
   * - link_data[38]
     - input
     - met3
     - west
     - 0.4
     - 368.9
     - 0.3
   * - link_data[39]
     - input
     - met3
     - west
     - 0.4
     - 371.62
     - 0.3
   * - link_data[40]
     - input
     - met3
     - west
     - 0.4
     - 374.34
     - 0.3
   * - link_data[41]
     - input
     - met3
     - west
     - 0.4
     - 377.06
     - 0.3
   * - link_data[42]
     - input
     - met3
     - west
     - 0.4
     - 379.78
     - 0.3
   * - link_data[43]
     - input
     - met3
     - west
     - 0.4
     - 382.5
     - 0.3
   * - link_data[44]
     - input
     - met3
     - west
     - 0.4
     - 385.22
     - 0.3
   * - link_data[45]
     - input
     - met3
     - west
     - 0.4
     - 387.94
     - 0.3
   * - link_data[46]
     - input
     - met3
     - west
     - 0.4
     - 390.66
     - 0.3
   * - link_data[47]
     - input
     - met3
     - west
     - 0.4
     - 393.38
     - 0.3
   * - link_data[48]
     - input
     - met3
     - west
     - 0.4
     - 489.26
     - 0.3
   * - link_data[49]
     - input
     - met3
     - west
     - 0.4
     - 491.98
     - 0.3
   * - link_data[50]
     - input
     - met3
     - west
     - 0.4
     - 494.7
     - 0.3
   * - link_data[51]
     - input
     - met3
     - west
     - 0.4
     - 497.42
     - 0.3
   * - link_data[52]
     - input
     - met3
     - west
     - 0.4
     - 500.14
     - 0.3
   * - link_data[53]
     - input
     - met3
     - west
     - 0.4
     - 502.86
     - 0.3
   * - link_data[54]
     - input
     - met3
     - west
     - 0.4
     - 505.58
     - 0.3
   * - link_data[55]
     - input
     - met3
     - west
     - 0.4
     - 508.3
     - 0.3
   * - link_data[56]
     - input
     - met3
     - west
     - 0.4
     - 511.02
     - 0.3
   * - link_data[57]
     - input
     - met3
     - west
     - 0.4
     - 513.74
     - 0.3
   * - link_data[58]
     - input
     - met3
     - west
     - 0.4
     - 516.46
     - 0.3
   * - link_data[59]
     - input
     - met3
     - west
     - 0.4
     - 519.18
     - 0.3
   * - link_data[60]
     - input
     - met3
     - west
     - 0.4
     - 521.9
     - 0.3
   * - link_data[61]
     - input
     - met3
     - west
     - 0.4
     - 524.62
     - 0.3
   * - link_data[62]
     - input
     - met3
     - west
     - 0.4
     - 527.34
     - 0.3
   * - link_data[63]
     - input
     - met3
     - west
     - 0.4
     - 530.06
     - 0.3
   * - link_data[64]
     - input
     - met3
     - west
     - 0.4
     - 625.94
     - 0.3
   * - link_data[65]
     - input
     - met3
     - west
     - 0.4
     - 628.66
     - 0.3
   * - link_data[66]
     - input
     - met3
     - west
     - 0.4
     - 631.38
     - 0.3
   * - link_data[67]
     - input
     - met3
     - west
     - 0.4
     - 634.1
     - 0.3
   * - link_data[68]
     - input
     - met3
     - west
     - 0.4
     - 636.82
     - 0.3
   * - link_data[69]
     - input
     - met3
     - west
     - 0.4
     - 639.54
     - 0.3
   * - link_data[70]
     - input
     - met3
     - west
     - 0.4
     - 642.26
     - 0.3
   * - link_data[71]
     - input
     - met3
     - west
     - 0.4
     - 644.98
     - 0.3
   * - link_data[72]
     - input
     - met3
     - west
     - 0.4
     - 647.7
     - 0.3
   * - link_data[73]
     - input
     - met3
     - west
     - 0.4
     - 650.42
     - 0.3
   * - link_data[74]
     - input
     - met3
     - west
     - 0.4
     - 653.14
     - 0.3
   * - link_data[75]
     - input
     - met3
     - west
     - 0.4
     - 655.86
     - 0.3
   * - link_data[76]
     - input
     - met3
     - west
     - 0.4
     - 658.58
     - 0.3
   * - link_data[77]
     - input
     - met3
     - west
     - 0.4
     - 661.3
     - 0.3
   * - link_data[78]
     - input
     - met3
     - west
     - 0.4
     - 664.02
     - 0.3
   * - link_data[79]
     - input
     - met3
     - west
     - 0.4
     - 666.74
     - 0.3
   * - link_data[80]
     - input
     - met3
     - west
     - 0.4
     - 762.62
     - 0.3
   * - link_data[81]
     - input
     - met3
     - west
     - 0.4
     - 765.34
     - 0.3
   * - link_data[82]
     - input
     - met3
     - west
     - 0.4
     - 768.06
     - 0.3
   * - link_data[83]
     - input
     - met3
     - west
     - 0.4
     - 770.78
     - 0.3
   * - link_data[84]
     - input
     - met3
     - west
     - 0.4
     - 773.5
     - 0.3
   * - link_data[85]
     - input
     - met3
     - west
     - 0.4
     - 776.22
     - 0.3
   * - link_data[86]
     - input
     - met3
     - west
     - 0.4
     - 778.94
     - 0.3
   * - link_data[87]
     - input
     - met3
     - west
     - 0.4
     - 781.66
     - 0.3
   * - link_data[88]
     - input
     - met3
     - west
     - 0.4
     - 784.38
     - 0.3
   * - link_data[89]
     - input
     - met3
     - west
     - 0.4
     - 787.1
     - 0.3
   * - link_data[90]
     - input
     - met3
     - west
     - 0.4
     - 789.82
     - 0.3
   * - link_data[91]
     - input
     - met3
     - west
     - 0.4
     - 792.54
     - 0.3
   * - link_data[92]
     - input
     - met3
     - west
     - 0.4
     - 795.26
     - 0.3
   * - link_data[93]
     - input
     - met3
     - west
     - 0.4
     - 797.98
     - 0.3
   * - link_data[94]
     - input
     - met3
     - west
     - 0.4
     - 800.7
     - 0.3
   * - link_data[95]
     - input
     - met3
     - west
     - 0.4
     - 803.42
     - 0.3
   * - link_data[96]
     - input
     - met3
     - west
     - 0.4
     - 899.3
     - 0.3
   * - link_data[97]
     - input
     - met3
     - west
     - 0.4
     - 902.02
     - 0.3
   * - link_data[98]
     - input
     - met3
     - west
     - 0.4
     - 904.74
     - 0.3
   * - link_data[99]
     - input
     - met3
     - west
     - 0.4
     - 907.46
     - 0.3
   * - link_data[100]
     - input
     - met3
     - west
     - 0.4
     - 910.18
     - 0.3
   * - link_data[101]
     - input
     - met3
     - west
     - 0.4
     - 912.9
     - 0.3
   * - link_data[102]
     - input
     - met3
     - west
     - 0.4
     - 915.62
     - 0.3
   * - link_data[103]
     - input
     - met3
     - west
     - 0.4
     - 918.34
     - 0.3
   * - link_data[104]
     - input
     - met3
     - west
     - 0.4
     - 921.06
     - 0.3
   * - link_data[105]
     - input
     - met3
     - west
     - 0.4
     - 923.78
     - 0.3
   * - link_data[106]
     - input
     - met3
     - west
     - 0.4
     - 926.5
     - 0.3
   * - link_data[107]
     - input
     - met3
     - west
     - 0.4
     - 929.22
     - 0.3
   * - link_data[108]
     - input
     - met3
     - west
     - 0.4
     - 931.94
     - 0.3
   * - link_data[109]
     - input
     - met3
     - west
     - 0.4
     - 934.66
     - 0.3
   * - link_data[110]
     - input
     - met3
     - west
     - 0.4
     - 937.38
     - 0.3
   * - link_data[111]
     - input
     - met3
     - west
     - 0.4
     - 940.1
     - 0.3
   * - link_data[112]
     - input
     - met3
     - west
     - 0.4
     - 1035.98
     - 0.3
   * - link_data[113]
     - input
     - met3
     - west
     - 0.4
     - 1038.7
     - 0.3
   * - link_data[114]
     - input
     - met3
     - west
     - 0.4
     - 1041.42
     - 0.3
   * - link_data[115]
     - input
     - met3
     - west
     - 0.4
     - 1044.14
     - 0.3
   * - link_data[116]
     - input
     - met3
     - west
     - 0.4
     - 1046.86
     - 0.3
   * - link_data[117]
     - input
     - met3
     - west
     - 0.4
     - 1049.58
     - 0.3
   * - link_data[118]
     - input
     - met3
     - west
     - 0.4
     - 1052.3
     - 0.3
   * - link_data[119]
     - input
     - met3
     - west
     - 0.4
     - 1055.02
     - 0.3
   * - link_data[120]
     - input
     - met3
     - west
     - 0.4
     - 1057.74
     - 0.3
   * - link_data[121]
     - input
     - met3
     - west
     - 0.4
     - 1060.46
     - 0.3
   * - link_data[122]
     - input
     - met3
     - west
     - 0.4
     - 1063.18
     - 0.3
   * - link_data[123]
     - input
     - met3
     - west
     - 0.4
     - 1065.9
     - 0.3
   * - link_data[124]
     - input
     - met3
     - west
     - 0.4
     - 1068.62
     - 0.3
   * - link_data[125]
     - input
     - met3
     - west
     - 0.4
     - 1071.34
     - 0.3
   * - link_data[126]
     - input
     - met3
     - west
     - 0.4
     - 1074.06
     - 0.3
   * - link_data[127]
     - input
     - met3
     - west
     - 0.4
     - 1076.78
     - 0.3
   * - link_data[128]
     - input
     - met3
     - west
     - 0.4
     - 1172.66
     - 0.3
   * - link_data[129]
     - input
     - met3
     - west
     - 0.4
     - 1175.38
     - 0.3
   * - link_data[130]
     - input
     - met3
     - west
     - 0.4
     - 1178.1
     - 0.3
   * - link_data[131]
     - input
     - met3
     - west
     - 0.4
     - 1180.82
     - 0.3
   * - link_data[132]
     - input
     - met3
     - west
     - 0.4
     - 1183.54
     - 0.3
   * - link_data[133]
     - input
     - met3
     - west
     - 0.4
     - 1186.26
     - 0.3
   * - link_data[134]
     - input
     - met3
     - west
     - 0.4
     - 1188.98
     - 0.3
   * - link_data[135]
     - input
     - met3
     - west
     - 0.4
     - 1191.7
     - 0.3
   * - link_data[136]
     - input
     - met3
     - west
     - 0.4
     - 1194.42
     - 0.3
   * - link_data[137]
     - input
     - met3
     - west
     - 0.4
     - 1197.14
     - 0.3
   * - link_data[138]
     - input
     - met3
     - west
     - 0.4
     - 1199.86
     - 0.3
   * - link_data[139]
     - input
     - met3
     - west
     - 0.4
     - 1202.58
     - 0.3
   * - link_data[140]
     - input
     - met3
     - west
     - 0.4
     - 1205.3
     - 0.3
   * - link_data[141]
     - input
     - met3
     - west
     - 0.4
     - 1208.02
     - 0.3
   * - link_data[142]
     - input
     - met3
     - west
     - 0.4
     - 1210.74
     - 0.3
   * - link_data[143]
     - input
     - met3
     - west
     - 0.4
     - 1213.46
     - 0.3
   * - link_data[144]
     - input
     - met3
     - west
     - 0.4
     - 1309.34
     - 0.3
   * - link_data[145]
     - input
     - met3
     - west
     - 0.4
     - 1312.06
     - 0.3
   * - link_data[146]
     - input
     - met3
     - west
     - 0.4
     - 1314.78
     - 0.3
   * - link_data[147]
     - input
     - met3
     - west
     - 0.4
     - 1317.5
     - 0.3
   * - link_data[148]
     - input
     - met3
     - west
     - 0.4
     - 1320.22
     - 0.3
   * - link_data[149]
     - input
     - met3
     - west
     - 0.4
     - 1322.94
     - 0.3
   * - link_data[150]
     - input
     - met3
     - west
     - 0.4
     - 1325.66
     - 0.3
   * - link_data[151]
     - input
     - met3
     - west
     - 0.4
     - 1328.38
     - 0.3
   * - link_data[152]
     - input
     - met3
     - west
     - 0.4
     - 1331.1
     - 0.3
   * - link_data[153]
     - input
     - met3
     - west
     - 0.4
     - 1333.82
     - 0.3
   * - link_data[154]
     - input
     - met3
     - west
     - 0.4
     - 1336.54
     - 0.3
   * - link_data[155]
     - input
     - met3
     - west
     - 0.4
     - 1339.26
     - 0.3
   * - link_data[156]
     - input
     - met3
     - west
     - 0.4
     - 1341.98
     - 0.3
   * - link_data[157]
     - input
     - met3
     - west
     - 0.4
     - 1344.7
     - 0.3
   * - link_data[158]
     - input
     - met3
     - west
     - 0.4
     - 1347.42
     - 0.3
   * - link_data[159]
     - input
     - met3
     - west
     - 0.4
     - 1350.14
     - 0.3
   * - link_data[160]
     - input
     - met3
     - west
     - 0.4
     - 1446.02
     - 0.3
   * - link_data[161]
     - input
     - met3
     - west
     - 0.4
     - 1448.74
     - 0.3
   * - link_data[162]
     - input
     - met3
     - west
     - 0.4
     - 1451.46
     - 0.3
   * - link_data[163]
     - input
     - met3
     - west
     - 0.4
     - 1454.18
     - 0.3
   * - link_data[164]
     - input
     - met3
     - west
     - 0.4
     - 1456.9
     - 0.3
   * - link_data[165]
     - input
     - met3
     - west
     - 0.4
     - 1459.62
     - 0.3
   * - link_data[166]
     - input
     - met3
     - west
     - 0.4
     - 1462.34
     - 0.3
   * - link_data[167]
     - input
     - met3
     - west
     - 0.4
     - 1465.06
     - 0.3
   * - link_data[168]
     - input
     - met3
     - west
     - 0.4
     - 1467.78
     - 0.3
   * - link_data[169]
     - input
     - met3
     - west
     - 0.4
     - 1470.5
     - 0.3
   * - link_data[170]
     - input
     - met3
     - west
     - 0.4
     - 1473.22
     - 0.3
   * - link_data[171]
     - input
     - met3
     - west
     - 0.4
     - 1475.94
     - 0.3
   * - link_data[172]
     - input
     - met3
     - west
     - 0.4
     - 1478.66
     - 0.3
   * - link_data[173]
     - input
     - met3
     - west
     - 0.4
     - 1481.38
     - 0.3
   * - link_data[174]
     - input
     - met3
     - west
     - 0.4
     - 1484.1
     - 0.3
   * - link_data[175]
     - input
     - met3
     - west
     - 0.4
     - 1486.82
     - 0.3
   * - link_data[176]
     - input
     - met3
     - west
     - 0.4
     - 1582.7
     - 0.3
   * - link_data[177]
     - input
     - met3
     - west
     - 0.4
     - 1585.42
     - 0.3
   * - link_data[178]
     - input
     - met3
     - west
     - 0.4
     - 1588.14
     - 0.3
   * - link_data[179]
     - input
     - met3
     - west
     - 0.4
     - 1590.86
     - 0.3
   * - link_data[180]
     - input
     - met3
     - west
     - 0.4
     - 1593.58
     - 0.3
   * - link_data[181]
     - input
     - met3
     - west
     - 0.4
     - 1596.3
     - 0.3
   * - link_data[182]
     - input
     - met3
     - west
     - 0.4
     - 1599.02
     - 0.3
   * - link_data[183]
     - input
     - met3
     - west
     - 0.4
     - 1601.74
     - 0.3
   * - link_data[184]
     - input
     - met3
     - west
     - 0.4
     - 1604.46
     - 0.3
   * - link_data[185]
     - input
     - met3
     - west
     - 0.4
     - 1607.18
     - 0.3
   * - link_data[186]
     - input
     - met3
     - west
     - 0.4
     - 1609.9
     - 0.3
   * - link_data[187]
     - input
     - met3
     - west
     - 0.4
     - 1612.62
     - 0.3
   * - link_data[188]
     - input
     - met3
     - west
     - 0.4
     - 1615.34
     - 0.3
   * - link_data[189]
     - input
     - met3
     - west
     - 0.4
     - 1618.06
     - 0.3
   * - link_data[190]
     - input
     - met3
     - west
     - 0.4
     - 1620.78
     - 0.3
   * - link_data[191]
     - input
     - met3
     - west
     - 0.4
     - 1623.5
     - 0.3
   * - link_data[192]
     - input
     - met3
     - west
     - 0.4
     - 1719.38
     - 0.3
   * - link_data[193]
     - input
     - met3
     - west
     - 0.4
     - 1722.1
     - 0.3
   * - link_data[194]
     - input
     - met3
     - west
     - 0.4
     - 1724.82
     - 0.3
   * - link_data[195]
     - input
     - met3
     - west
     - 0.4
     - 1727.54
     - 0.3
   * - link_data[196]
     - input
     - met3
     - west
     - 0.4
     - 1730.26
     - 0.3
   * - link_data[197]
     - input
     - met3
     - west
     - 0.4
     - 1732.98
     - 0.3
   * - link_data[198]
     - input
     - met3
     - west
     - 0.4
     - 1735.7
     - 0.3
   * - link_data[199]
     - input
     - met3
     - west
     - 0.4
     - 1738.42
     - 0.3
   * - link_data[200]
     - input
     - met3
     - west
     - 0.4
     - 1741.14
     - 0.3
   * - link_data[201]
     - input
     - met3
     - west
     - 0.4
     - 1743.86
     - 0.3
   * - link_data[202]
     - input
     - met3
     - west
     - 0.4
     - 1746.58
     - 0.3
   * - link_data[203]
     - input
     - met3
     - west
     - 0.4
     - 1749.3
     - 0.3
   * - link_data[204]
     - input
     - met3
     - west
     - 0.4
     - 1752.02
     - 0.3
   * - link_data[205]
     - input
     - met3
     - west
     - 0.4
     - 1754.74
     - 0.3
   * - link_data[206]
     - input
     - met3
     - west
     - 0.4
     - 1757.46
     - 0.3
   * - link_data[207]
     - input
     - met3
     - west
     - 0.4
     - 1760.18
     - 0.3
   * - link_data[208]
     - input
     - met3
     - west
     - 0.4
     - 1856.06
     - 0.3
   * - link_data[209]
     - input
     - met3
     - west
     - 0.4
     - 1858.78
     - 0.3
   * - link_data[210]
     - input
     - met3
     - west
     - 0.4
     - 1861.5
     - 0.3
   * - link_data[211]
     - input
     - met3
     - west
     - 0.4
     - 1864.22
     - 0.3
   * - link_data[212]
     - input
     - met3
     - west
     - 0.4
     - 1866.94
     - 0.3
   * - link_data[213]
     - input
     - met3
     - west
     - 0.4
     - 1869.66
     - 0.3
   * - link_data[214]
     - input
     - met3
     - west
     - 0.4
     - 1872.38
     - 0.3
   * - link_data[215]
     - input
     - met3
     - west
     - 0.4
     - 1875.1
     - 0.3
   * - link_data[216]
     - input
     - met3
     - west
     - 0.4
     - 1877.82
     - 0.3
   * - link_data[217]
     - input
     - met3
     - west
     - 0.4
     - 1880.54
     - 0.3
   * - link_data[218]
     - input
     - met3
     - west
     - 0.4
     - 1883.26
     - 0.3
   * - link_data[219]
     - input
     - met3
     - west
     - 0.4
     - 1885.98
     - 0.3
   * - link_data[220]
     - input
     - met3
     - west
     - 0.4
     - 1888.7
     - 0.3
   * - link_data[221]
     - input
     - met3
     - west
     - 0.4
     - 1891.42
     - 0.3
   * - link_data[222]
     - input
     - met3
     - west
     - 0.4
     - 1894.14
     - 0.3
   * - link_data[223]
     - input
     - met3
     - west
     - 0.4
     - 1896.86
     - 0.3
   * - link_data[224]
     - input
     - met3
     - west
     - 0.4
     - 1992.74
     - 0.3
   * - link_data[225]
     - input
     - met3
     - west
     - 0.4
     - 1995.46
     - 0.3
   * - link_data[226]
     - input
     - met3
     - west
     - 0.4
     - 1998.18
     - 0.3
   * - link_data[227]
     - input
     - met3
     - west
     - 0.4
     - 2000.9
     - 0.3
   * - link_data[228]
     - input
     - met3
     - west
     - 0.4
     - 2003.62
     - 0.3
   * - link_data[229]
     - input
     - met3
     - west
     - 0.4
     - 2006.34
     - 0.3
   * - link_data[230]
     - input
     - met3
     - west
     - 0.4
     - 2009.06
     - 0.3
   * - link_data[231]
     - input
     - met3
     - west
     - 0.4
     - 2011.78
     - 0.3
   * - link_data[232]
     - input
     - met3
     - west
     - 0.4
     - 2014.5
     - 0.3
   * - link_data[233]
     - input
     - met3
     - west
     - 0.4
     - 2017.22
     - 0.3
   * - link_data[234]
     - input
     - met3
     - west
     - 0.4
     - 2019.94
     - 0.3
   * - link_data[235]
     - input
     - met3
     - west
     - 0.4
     - 2022.66
     - 0.3
   * - link_data[236]
     - input
     - met3
     - west
     - 0.4
     - 2025.38
     - 0.3
   * - link_data[237]
     - input
     - met3
     - west
     - 0.4
     - 2028.1
     - 0.3
   * - link_data[238]
     - input
     - met3
     - west
     - 0.4
     - 2030.82
     - 0.3
   * - link_data[239]
     - input
     - met3
     - west
     - 0.4
     - 2033.54
     - 0.3
   * - link_data[240]
     - input
     - met3
     - west
     - 0.4
     - 2130.1
     - 0.3
   * - link_data[241]
     - input
     - met3
     - west
     - 0.4
     - 2132.82
     - 0.3
   * - link_data[242]
     - input
     - met3
     - west
     - 0.4
     - 2135.54
     - 0.3
   * - link_data[243]
     - input
     - met3
     - west
     - 0.4
     - 2138.26
     - 0.3
   * - link_data[244]
     - input
     - met3
     - west
     - 0.4
     - 2140.98
     - 0.3
   * - link_data[245]
     - input
     - met3
     - west
     - 0.4
     - 2143.7
     - 0.3
   * - link_data[246]
     - input
     - met3
     - west
     - 0.4
     - 2146.42
     - 0.3
   * - link_data[247]
     - input
     - met3
     - west
     - 0.4
     - 2149.14
     - 0.3
   * - link_data[248]
     - input
     - met3
     - west
     - 0.4
     - 2151.86
     - 0.3
   * - link_data[249]
     - input
     - met3
     - west
     - 0.4
     - 2154.58
     - 0.3
   * - link_data[250]
     - input
     - met3
     - west
     - 0.4
     - 2157.3
     - 0.3
   * - link_data[251]
     - input
     - met3
     - west
     - 0.4
     - 2160.02
     - 0.3
   * - link_data[252]
     - input
     - met3
     - west
     - 0.4
     - 2162.74
     - 0.3
   * - link_data[253]
     - input
     - met3
     - west
     - 0.4
     - 2165.46
     - 0.3
   * - link_data[254]
     - input
     - met3
     - west
     - 0.4
     - 2168.18
     - 0.3
   * - link_data[255]
     - input
     - met3
     - west
     - 0.4
     - 2170.9
     - 0.3
   * - link_clk
     - input
     - met2
     - south
     - 40.25
     - 0.245
     - 0.14
   * - link_rst_n
     - input
     - met2
     - south
     - 49.91
     - 0.245
     - 0.14
   * - scan_in[0]
     - input
     - met2
     - south
     - 207.23
     - 0.245
     - 0.14
   * - scan_out[0]
     - output
     - met2
     - south
     - 209.99
     - 0.245
     - 0.14
   * - scan_in[1]
     - input
     - met2
     - south
     - 443.67
     - 0.245
     - 0.14
   * - scan_out[1]
     - output
     - met2
     - south
     - 446.43
     - 0.245
     - 0.14
   * - scan_in[2]
     - input
     - met2
     - south
     - 680.11
     - 0.245
     - 0.14
   * - scan_out[2]
     - output
     - met2
     - south
     - 682.87
     - 0.245
     - 0.14
   * - scan_in[3]
     - input
     - met2
     - south
     - 916.55
     - 0.245
     - 0.14
   * - scan_out[3]
     - output
     - met2
     - south
     - 919.31
     - 0.245
     - 0.14
   * - scan_en
     - input
     - met2
     - south
     - 1020.51
     - 0.245
     - 0.14
   * - test_mode
     - input
     - met2
     - south
     - 1030.17
     - 0.245
     - 0.14
   * - scan_in[4]
     - input
     - met2
     - south
     - 1153.45
     - 0.245
     - 0.14
   * - scan_out[4]
     - output
     - met2
     - south
     - 1156.21
     - 0.245
     - 0.14
   * - scan_in[5]
     - input
     - met2
     - south
     - 1389.89
     - 0.245
     - 0.14
   * - scan_out[5]
     - output
     - met2
     - south
     - 1392.65
     - 0.245
     - 0.14
   * - scan_in[6]
     - input
     - met2
     - south
     - 1626.33
     - 0.245
     - 0.14
   * - scan_out[6]
     - output
     - met2
     - south
     - 1629.09
     - 0.245
     - 0.14
   * - reg_clk
     - input
     - met2
     - south
     - 1768.47
     - 0.245
     - 0.14
   * - reg_rst_n
     - input
     - met2
     - south
     - 1778.13
     - 0.245
     - 0.14
   * - core_clk
     - input
     - met2
     - south
     - 1828.27
     - 0.245
     - 0.14
   * - core_rst_n
     - input
     - met2
     - south
     - 1838.39
     - 0.245
     - 0.14
   * - scan_in[7]
     - input
     - met2
     - south
     - 1863.23
     - 0.245
     - 0.14
   * - scan_out[7]
     - output
     - met2
     - south
     - 1865.99
     - 0.245
     - 0.14
   * - scan_in[8]
     - input
     - met2
     - south
     - 2099.67
     - 0.245
     - 0.14
   * - scan_out[8]
     - output
     - met2
     - south
     - 2102.43
     - 0.245
     - 0.14
   * - scan_in[9]
     - input
     - met2
     - south
     - 2336.11
     - 0.245
     - 0.14
   * - scan_out[9]
     - output
     - met2
     - south
     - 2338.87
     - 0.245
     - 0.14
   * - scan_in[10]
     - input
     - met2
     - south
     - 2572.55
     - 0.245
     - 0.14
   * - scan_out[10]
     - output
     - met2
     - south
     - 2575.31
     - 0.245
     - 0.14
   * - m_axis_tready
     - input
     - met3
     - east
     - 2782.14
     - 665.38
     - 0.3
   * - m_axis_tvalid
     - output
     - met3
     - east
     - 2782.14
     - 668.1
     - 0.3
   * - m_axis_tlast
     - output
     - met3
     - east
     - 2782.14
     - 670.82
     - 0.3
   * - m_axis_tuser
     - output
     - met3
     - east
     - 2782.14
     - 673.54
     - 0.3
   * - m_axis_tdata[0]
     - output
     - met3
     - east
     - 2782.14
     - 676.26
     - 0.3
   * - m_axis_tdata[1]
     - output
     - met3
     - east
     - 2782.14
     - 678.98
     - 0.3
   * - m_axis_tdata[2]
     - output
     - met3
     - east
     - 2782.14
     - 681.7
     - 0.3
   * - m_axis_tdata[3]
     - output
     - met3
     - east
     - 2782.14
     - 684.42
     - 0.3
   * - m_axis_tdata[4]
     - output
     - met3
     - east
     - 2782.14
     - 687.14
     - 0.3
   * - m_axis_tdata[5]
     - output
     - met3
     - east
     - 2782.14
     - 689.86
     - 0.3
   * - m_axis_tdata[6]
     - output
     - met3
     - east
     - 2782.14
     - 692.58
     - 0.3
   * - m_axis_tdata[7]
     - output
     - met3
     - east
     - 2782.14
     - 695.3
     - 0.3
   * - m_axis_tdata[8]
     - output
     - met3
     - east
     - 2782.14
     - 698.02
     - 0.3
   * - m_axis_tdata[9]
     - output
     - met3
     - east
     - 2782.14
     - 700.74
     - 0.3
   * - m_axis_tdata[10]
     - output
     - met3
     - east
     - 2782.14
     - 703.46
     - 0.3
   * - m_axis_tdata[11]
     - output
     - met3
     - east
     - 2782.14
     - 706.18
     - 0.3
   * - m_axis_tdata[12]
     - output
     - met3
     - east
     - 2782.14
     - 708.9
     - 0.3
   * - m_axis_tdata[13]
     - output
     - met3
     - east
     - 2782.14
     - 711.62
     - 0.3
   * - m_axis_tdata[14]
     - output
     - met3
     - east
     - 2782.14
     - 714.34
     - 0.3
   * - m_axis_tdata[15]
     - output
     - met3
     - east
     - 2782.14
     - 717.06
     - 0.3
   * - m_axis_tdata[16]
     - output
     - met3
     - east
     - 2782.14
     - 719.78
     - 0.3
   * - m_axis_tdata[17]
     - output
     - met3
     - east
     - 2782.14
     - 722.5
     - 0.3
   * - m_axis_tdata[18]
     - output
     - met3
     - east
     - 2782.14
     - 725.22
     - 0.3
   * - m_axis_tdata[19]
     - output
     - met3
     - east
     - 2782.14
     - 727.94
     - 0.3
   * - m_axis_tdata[20]
     - output
     - met3
     - east
     - 2782.14
     - 730.66
     - 0.3
   * - m_axis_tdata[21]
     - output
     - met3
     - east
     - 2782.14
     - 733.38
     - 0.3
   * - m_axis_tdata[22]
     - output
     - met3
     - east
     - 2782.14
     - 736.1
     - 0.3
   * - m_axis_tdata[23]
     - output
     - met3
     - east
     - 2782.14
     - 738.82
     - 0.3
   * - m_axis_tdata[24]
     - output
     - met3
     - east
     - 2782.14
     - 741.54
     - 0.3
   * - m_axis_tdata[25]
     - output
     - met3
     - east
     - 2782.14
     - 744.26
     - 0.3
   * - m_axis_tdata[26]
     - output
     - met3
     - east
     - 2782.14
     - 746.98
     - 0.3
   * - m_axis_tdata[27]
     - output
     - met3
     - east
     - 2782.14
     - 749.7
     - 0.3
   * - m_axis_tdata[28]
     - output
     - met3
     - east
     - 2782.14
     - 752.42
     - 0.3
   * - m_axis_tdata[29]
     - output
     - met3
     - east
     - 2782.14
     - 755.14
     - 0.3
   * - m_axis_tdata[30]
     - output
     - met3
     - east
     - 2782.14
     - 757.86
     - 0.3
   * - m_axis_tdata[31]
     - output
     - met3
     - east
     - 2782.14
     - 760.58
     - 0.3
   * - m_axis_tdata[32]
     - output
     - met3
     - east
     - 2782.14
     - 763.3
     - 0.3
   * - m_axis_tdata[33]
     - output
     - met3
     - east
     - 2782.14
     - 766.02
     - 0.3
   * - m_axis_tdata[34]
     - output
     - met3
     - east
     - 2782.14
     - 768.74
     - 0.3
   * - m_axis_tdata[35]
     - output
     - met3
     - east
     - 2782.14
     - 771.46
     - 0.3
   * - m_axis_tdata[36]
     - output
     - met3
     - east
     - 2782.14
     - 774.18
     - 0.3
   * - m_axis_tdata[37]
     - output
     - met3
     - east
     - 2782.14
     - 776.9
     - 0.3
   * - m_axis_tdata[38]
     - output
     - met3
     - east
     - 2782.14
     - 779.62
     - 0.3
   * - m_axis_tdata[39]
     - output
     - met3
     - east
     - 2782.14
     - 782.34
     - 0.3
   * - m_axis_tdata[40]
     - output
     - met3
     - east
     - 2782.14
     - 785.06
     - 0.3
   * - m_axis_tdata[41]
     - output
     - met3
     - east
     - 2782.14
     - 787.78
     - 0.3
   * - m_axis_tdata[42]
     - output
     - met3
     - east
     - 2782.14
     - 790.5
     - 0.3
   * - m_axis_tdata[43]
     - output
     - met3
     - east
     - 2782.14
     - 793.22
     - 0.3
   * - m_axis_tdata[44]
     - output
     - met3
     - east
     - 2782.14
     - 795.94
     - 0.3
   * - m_axis_tdata[45]
     - output
     - met3
     - east
     - 2782.14
     - 798.66
     - 0.3
   * - m_axis_tdata[46]
     - output
     - met3
     - east
     - 2782.14
     - 801.38
     - 0.3
   * - m_axis_tdata[47]
     - output
     - met3
     - east
     - 2782.14
     - 804.1
     - 0.3
   * - m_axis_tdata[48]
     - output
     - met3
     - east
     - 2782.14
     - 806.82
     - 0.3
   * - m_axis_tdata[49]
     - output
     - met3
     - east
     - 2782.14
     - 809.54
     - 0.3
   * - m_axis_tdata[50]
     - output
     - met3
     - east
     - 2782.14
     - 812.26
     - 0.3
   * - m_axis_tdata[51]
     - output
     - met3
     - east
     - 2782.14
     - 814.98
     - 0.3
   * - m_axis_tdata[52]
     - output
     - met3
     - east
     - 2782.14
     - 817.7
     - 0.3
   * - m_axis_tdata[53]
     - output
     - met3
     - east
     - 2782.14
     - 820.42
     - 0.3
   * - m_axis_tdata[54]
     - output
     - met3
     - east
     - 2782.14
     - 823.14
     - 0.3
   * - m_axis_tdata[55]
     - output
     - met3
     - east
     - 2782.14
     - 825.86
     - 0.3
   * - m_axis_tdata[56]
     - output
     - met3
     - east
     - 2782.14
     - 828.58
     - 0.3
   * - m_axis_tdata[57]
     - output
     - met3
     - east
     - 2782.14
     - 831.3
     - 0.3
   * - m_axis_tdata[58]
     - output
     - met3
     - east
     - 2782.14
     - 834.02
     - 0.3
   * - m_axis_tdata[59]
     - output
     - met3
     - east
     - 2782.14
     - 836.74
     - 0.3
   * - m_axis_tdata[60]
     - output
     - met3
     - east
     - 2782.14
     - 839.46
     - 0.3
   * - m_axis_tdata[61]
     - output
     - met3
     - east
     - 2782.14
     - 842.18
     - 0.3
   * - m_axis_tdata[62]
     - output
     - met3
     - east
     - 2782.14
     - 844.9
     - 0.3
   * - m_axis_tdata[63]
     - output
     - met3
     - east
     - 2782.14
     - 847.62
     - 0.3
   * - reg_req
     - input
     - met2
     - north
     - 922.07
     - 2249.195
     - 0.14
   * - reg_we
     - input
     - met2
     - north
     - 924.83
     - 2249.195
     - 0.14
   * - reg_addr[0]
     - input
     - met2
     - north
     - 927.59
     - 2249.195
     - 0.14
   * - reg_addr[1]
     - input
     - met2
     - north
     - 930.35
     - 2249.195
     - 0.14
   * - reg_addr[2]
     - input
     - met2
     - north
     - 933.11
     - 2249.195
     - 0.14
   * - reg_addr[3]
     - input
     - met2
     - north
     - 935.87
     - 2249.195
     - 0.14
   * - reg_addr[4]
     - input
     - met2
     - north
     - 938.63
     - 2249.195
     - 0.14
   * - reg_addr[5]
     - input
     - met2
     - north
     - 941.39
     - 2249.195
     - 0.14
   * - reg_addr[6]
     - input
     - met2
     - north
     - 944.15
     - 2249.195
     - 0.14
   * - reg_addr[7]
     - input
     - met2
     - north
     - 946.91
     - 2249.195
     - 0.14
   * - reg_wdata[0]
     - input
     - met2
     - north
     - 949.67
     - 2249.195
     - 0.14
   * - reg_wdata[1]
     - input
     - met2
     - north
     - 952.43
     - 2249.195
     - 0.14
   * - reg_wdata[2]
     - input
     - met2
     - north
     - 955.19
     - 2249.195
     - 0.14
   * - reg_wdata[3]
     - input
     - met2
     - north
     - 957.95
     - 2249.195
     - 0.14
   * - reg_wdata[4]
     - input
     - met2
     - north
     - 960.71
     - 2249.195
     - 0.14
   * - reg_wdata[5]
     - input
     - met2
     - north
     - 963.47
     - 2249.195
     - 0.14
   * - reg_wdata[6]
     - input
     - met2
     - north
     - 966.23
     - 2249.195
     - 0.14
   * - reg_wdata[7]
     - input
     - met2
     - north
     - 968.99
     - 2249.195
     - 0.14
   * - reg_wdata[8]
     - input
     - met2
     - north
     - 971.75
     - 2249.195
     - 0.14
   * - reg_wdata[9]
     - input
     - met2
     - north
     - 974.51
     - 2249.195
     - 0.14
   * - reg_wdata[10]
     - input
     - met2
     - north
     - 977.27
     - 2249.195
     - 0.14
   * - reg_wdata[11]
     - input
     - met2
     - north
     - 980.03
     - 2249.195
     - 0.14
   * - reg_wdata[12]
     - input
     - met2
     - north
     - 982.79
     - 2249.195
     - 0.14
   * - reg_wdata[13]
     - input
     - met2
     - north
     - 985.55
     - 2249.195
     - 0.14
   * - reg_wdata[14]
     - input
     - met2
     - north
     - 988.31
     - 2249.195
     - 0.14
   * - reg_wdata[15]
     - input
     - met2
     - north
     - 991.07
     - 2249.195
     - 0.14
   * - reg_wdata[16]
     - input
     - met2
     - north
     - 993.83
     - 2249.195
     - 0.14
   * - reg_wdata[17]
     - input
     - met2
     - north
     - 996.59
     - 2249.195
     - 0.14
   * - reg_wdata[18]
     - input
     - met2
     - north
     - 999.35
     - 2249.195
     - 0.14
   * - reg_wdata[19]
     - input
     - met2
     - north
     - 1002.11
     - 2249.195
     - 0.14
   * - reg_wdata[20]
     - input
     - met2
     - north
     - 1004.87
     - 2249.195
     - 0.14
   * - reg_wdata[21]
     - input
     - met2
     - north
     - 1007.63
     - 2249.195
     - 0.14
   * - reg_wdata[22]
     - input
     - met2
     - north
     - 1010.39
     - 2249.195
     - 0.14
   * - reg_wdata[23]
     - input
     - met2
     - north
     - 1013.15
     - 2249.195
     - 0.14
   * - reg_wdata[24]
     - input
     - met2
     - north
     - 1015.91
     - 2249.195
     - 0.14
   * - reg_wdata[25]
     - input
     - met2
     - north
     - 1018.67
     - 2249.195
     - 0.14
   * - reg_wdata[26]
     - input
     - met2
     - north
     - 1021.43
     - 2249.195
     - 0.14
   * - reg_wdata[27]
     - input
     - met2
     - north
     - 1024.19
     - 2249.195
     - 0.14
   * - reg_wdata[28]
     - input
     - met2
     - north
     - 1026.95
     - 2249.195
     - 0.14
   * - reg_wdata[29]
     - input
     - met2
     - north
     - 1029.71
     - 2249.195
     - 0.14
   * - reg_wdata[30]
     - input
     - met2
     - north
     - 1032.47
     - 2249.195
     - 0.14
   * - reg_wdata[31]
     - input
     - met2
     - north
     - 1035.23
     - 2249.195
     - 0.14
   * - reg_rdata[0]
     - output
     - met2
     - north
     - 1037.99
     - 2249.195
     - 0.14
   * - reg_rdata[1]
     - output
     - met2
     - north
     - 1040.75
     - 2249.195
     - 0.14
   * - reg_rdata[2]
     - output
     - met2
     - north
     - 1043.51
     - 2249.195
     - 0.14
   * - reg_rdata[3]
     - output
     - met2
     - north
     - 1046.27
     - 2249.195
     - 0.14
   * - reg_rdata[4]
     - output
     - met2
     - north
     - 1049.03
     - 2249.195
     - 0.14
   * - reg_rdata[5]
     - output
     - met2
     - north
     - 1051.79
     - 2249.195
     - 0.14
   * - reg_rdata[6]
     - output
     - met2
     - north
     - 1054.55
     - 2249.195
     - 0.14
   * - reg_rdata[7]
     - output
     - met2
     - north
     - 1057.31
     - 2249.195
     - 0.14
   * - reg_rdata[8]
     - output
     - met2
     - north
     - 1060.07
     - 2249.195
     - 0.14
   * - reg_rdata[9]
     - output
     - met2
     - north
     - 1062.83
     - 2249.195
     - 0.14
   * - reg_rdata[10]
     - output
     - met2
     - north
     - 1065.59
     - 2249.195
     - 0.14
   * - reg_rdata[11]
     - output
     - met2
     - north
     - 1068.35
     - 2249.195
     - 0.14
   * - reg_rdata[12]
     - output
     - met2
     - north
     - 1071.11
     - 2249.195
     - 0.14
   * - reg_rdata[13]
     - output
     - met2
     - north
     - 1073.87
     - 2249.195
     - 0.14
   * - reg_rdata[14]
     - output
     - met2
     - north
     - 1076.63
     - 2249.195
     - 0.14
   * - reg_rdata[15]
     - output
     - met2
     - north
     - 1079.39
     - 2249.195
     - 0.14
   * - reg_rdata[16]
     - output
     - met2
     - north
     - 1082.15
     - 2249.195
     - 0.14
   * - reg_rdata[17]
     - output
     - met2
     - north
     - 1084.91
     - 2249.195
     - 0.14
   * - reg_rdata[18]
     - output
     - met2
     - north
     - 1087.67
     - 2249.195
     - 0.14
   * - reg_rdata[19]
     - output
     - met2
     - north
     - 1090.43
     - 2249.195
     - 0.14
   * - reg_rdata[20]
     - output
     - met2
     - north
     - 1093.19
     - 2249.195
     - 0.14
   * - reg_rdata[21]
     - output
     - met2
     - north
     - 1095.95
     - 2249.195
     - 0.14
   * - reg_rdata[22]
     - output
     - met2
     - north
     - 1098.71
     - 2249.195
     - 0.14
   * - reg_rdata[23]
     - output
     - met2
     - north
     - 1101.47
     - 2249.195
     - 0.14
   * - reg_rdata[24]
     - output
     - met2
     - north
     - 1104.23
     - 2249.195
     - 0.14
   * - reg_rdata[25]
     - output
     - met2
     - north
     - 1106.99
     - 2249.195
     - 0.14
   * - reg_rdata[26]
     - output
     - met2
     - north
     - 1109.75
     - 2249.195
     - 0.14
   * - reg_rdata[27]
     - output
     - met2
     - north
     - 1112.51
     - 2249.195
     - 0.14
   * - reg_rdata[28]
     - output
     - met2
     - north
     - 1115.27
     - 2249.195
     - 0.14
   * - reg_rdata[29]
     - output
     - met2
     - north
     - 1118.03
     - 2249.195
     - 0.14
   * - reg_rdata[30]
     - output
     - met2
     - north
     - 1120.79
     - 2249.195
     - 0.14
   * - reg_rdata[31]
     - output
     - met2
     - north
     - 1123.55
     - 2249.195
     - 0.14
   * - reg_ack
     - output
     - met2
     - north
     - 1126.31
     - 2249.195
     - 0.14
   * - VSS
     - inout
     - met5
     - west+east
     - 1391.27
     - 24.48
     - 1.6
   * - VDD
     - inout
     - met5
     - west+east
     - 1391.27
     - 38.08
     - 1.6
   * - VSS
     - inout
     - met5
     - west+east
     - 1391.27
     - 51.68
     - 1.6
   * - VDD
     - inout
     - met5
     - west+east
     - 1391.27
     - 65.28
     - 1.6
   * - VSS
     - inout
     - met5
     - west+east
     - 1391.27
     - 78.88
     - 1.6
   * - VDD
     - inout
     - met5
     - west+east
     - 1391.27
     - 92.48
     - 1.6
   * - VSS
     - inout
     - met5
     - west+east
     - 1391.27
     - 106.08
     - 1.6
   * - VDD
     - inout
     - met5
     - west+east
     - 1391.27
     - 119.68
     - 1.6
   * - VSS
     - inout
     - met5
     - west+east
     - 1391.27
     - 133.28
     - 1.6
   * - VDD
     - inout
     - met5
     - west+east
     - 1391.27
     - 146.88
     - 1.6
   * - VSS
     - inout
     - met5
     - west+east
     - 1391.27
     - 160.48
     - 1.6
   * - VDD
     - inout
     - met5
     - west+east
     - 1391.27
     - 174.08
     - 1.6
   * - VSS
     - inout
     - met5
     - west+east
     - 1391.27
     - 187.68
     - 1.6
   * - VDD
     - inout
     - met5
     - west+east
     - 1391.27
     - 201.28
     - 1.6
   * - VSS
     - inout
     - met5
     - west+east
     - 1391.27
     - 214.88
     - 1.6
   * - VDD
     - inout
     - met5
     - west+east
     - 1391.27
     - 228.48
     - 1.6
   * - VSS
     - inout
     - met5
     - west+east
     - 1391.27
     - 242.08
     - 1.6
   * - VDD
     - inout
     - met5
     - west+east
     - 1391.27
     - 255.68
     - 1.6
   * - VSS
     - inout
     - met5
     - west+east
     - 1391.27
     - 269.28
     - 1.6
   * - VDD
     - inout
     - met5
     - west+east
     - 1391.27
     - 282.88
     - 1.6
   * - VSS
     - inout
     - met5
     - west+east
     - 1391.27
     - 296.48
     - 1.6
   * - VDD
     - inout
     - met5
     - west+east
     - 1391.27
     - 310.08
     - 1.6
   * - VSS
     - inout
     - met5
     - west+east
     - 1391.27
     - 323.68
     - 1.6
   * - VDD
     - inout
     - met5
     - west+east
     - 1391.27
     - 337.28
     - 1.6
   * - VSS
     - inout
     - met5
     - west+east
     - 1391.27
     - 350.88
     - 1.6
   * - VDD
     - inout
     - met5
     - west+east
     - 1391.27
     - 364.48
     - 1.6
   * - VSS
     - inout
     - met5
     - west+east
     - 1391.27
     - 378.08
     - 1.6
   * - VDD
     - inout
     - met5
     - west+east
     - 1391.27
     - 391.68
     - 1.6
   * - VSS
     - inout
     - met5
     - west+east
     - 1391.27
     - 405.28
     - 1.6
   * - VDD
     - inout
     - met5
     - west+east
     - 1391.27
     - 418.88
     - 1.6
   * - VSS
     - inout
     - met5
     - west+east
     - 1391.27
     - 432.48
     - 1.6
   * - VDD
     - inout
     - met5
     - west+east
     - 1391.27
     - 446.08
     - 1.6
   * - VSS
     - inout
     - met5
     - west+east
     - 1391.27
     - 459.68
     - 1.6
   * - VDD
     - inout
     - met5
     - west+east
     - 1391.27
     - 473.28
     - 1.6
   * - VSS
     - inout
     - met5
     - west+east
     - 1391.27
     - 486.88
     - 1.6
   * - VDD
     - inout
     - met5
     - west+east
     - 1391.27
     - 500.48
     - 1.6
   * - VSS
     - inout
     - met5
     - west+east
     - 1391.27
     - 514.08
     - 1.6
   * - VDD
     - inout
     - met5
     - west+east
     - 1391.27
     - 527.68
     - 1.6
   * - VSS
     - inout
     - met5
     - west+east
     - 1391.27
     - 541.28
     - 1.6
   * - VDD
     - inout
     - met5
     - west+east
     - 1391.27
     - 554.88
     - 1.6
   * - VSS
     - inout
     - met5
     - west+east
     - 1391.27
     - 568.48
     - 1.6
   * - VDD
     - inout
     - met5
     - west+east
     - 1391.27
     - 582.08
     - 1.6
   * - VSS
     - inout
     - met5
     - west+east
     - 1391.27
     - 595.68
     - 1.6
   * - VDD
     - inout
     - met5
     - west+east
     - 1391.27
     - 609.28
     - 1.6
   * - VSS
     - inout
     - met5
     - west+east
     - 1391.27
     - 622.88
     - 1.6
   * - VDD
     - inout
     - met5
     - west+east
     - 1391.27
     - 636.48
     - 1.6
   * - VSS
     - inout
     - met5
     - west+east
     - 1391.27
     - 650.08
     - 1.6
   * - VDD
     - inout
     - met5
     - west+east
     - 1391.27
     - 663.68
     - 1.6
   * - VSS
     - inout
     - met5
     - west+east
     - 1391.27
     - 677.28
     - 1.6
   * - VDD
     - inout
     - met5
     - west+east
     - 1391.27
     - 690.88
     - 1.6
   * - VSS
     - inout
     - met5
     - west+east
     - 1391.27
     - 704.48
     - 1.6
   * - VDD
     - inout
     - met5
     - west+east
     - 1391.27
     - 718.08
     - 1.6
   * - VSS
     - inout
     - met5
     - west+east
     - 1391.27
     - 731.68
     - 1.6
   * - VDD
     - inout
     - met5
     - west+east
     - 1391.27
     - 745.28
     - 1.6
   * - VSS
     - inout
     - met5
     - west+east
     - 1391.27
     - 758.88
     - 1.6
   * - VDD
     - inout
     - met5
     - west+east
     - 1391.27
     - 772.48
     - 1.6
   * - VSS
     - inout
     - met5
     - west+east
     - 1391.27
     - 786.08
     - 1.6
   * - VDD
     - inout
     - met5
     - west+east
     - 1391.27
     - 799.68
     - 1.6
   * - VSS
     - inout
     - met5
     - west+east
     - 1391.27
     - 813.28
     - 1.6
   * - VDD
     - inout
     - met5
     - west+east
     - 1391.27
     - 826.88
     - 1.6
   * - VSS
     - inout
     - met5
     - west+east
     - 1391.27
     - 840.48
     - 1.6
   * - VDD
     - inout
     - met5
     - west+east
     - 1391.27
     - 854.08
     - 1.6
   * - VSS
     - inout
     - met5
     - west+east
     - 1391.27
     - 867.68
     - 1.6
   * - VDD
     - inout
     - met5
     - west+east
     - 1391.27
     - 881.28
     - 1.6
   * - VSS
     - inout
     - met5
     - west+east
     - 1391.27
     - 894.88
     - 1.6
   * - VDD
     - inout
     - met5
     - west+east
     - 1391.27
     - 908.48
     - 1.6
   * - VSS
     - inout
     - met5
     - west+east
     - 1391.27
     - 922.08
     - 1.6
   * - VDD
     - inout
     - met5
     - west+east
     - 1391.27
     - 935.68
     - 1.6
   * - VSS
     - inout
     - met5
     - west+east
     - 1391.27
     - 949.28
     - 1.6
   * - VDD
     - inout
     - met5
     - west+east
     - 1391.27
     - 962.88
     - 1.6
   * - VSS
     - inout
     - met5
     - west+east
     - 1391.27
     - 976.48
     - 1.6
   * - VDD
     - inout
     - met5
     - west+east
     - 1391.27
     - 990.08
     - 1.6
   * - VSS
     - inout
     - met5
     - west+east
     - 1391.27
     - 1003.68
     - 1.6
   * - VDD
     - inout
     - met5
     - west+east
     - 1391.27
     - 1017.28
     - 1.6
   * - VSS
     - inout
     - met5
     - west+east
     - 1391.27
     - 1030.88
     - 1.6
   * - VDD
     - inout
     - met5
     - west+east
     - 1391.27
     - 1044.48
     - 1.6
   * - VSS
     - inout
     - met5
     - west+east
     - 1391.27
     - 1058.08
     - 1.6
   * - VDD
     - inout
     - met5
     - west+east
     - 1391.27
     - 1071.68
     - 1.6
   * - VSS
     - inout
     - met5
     - west+east
     - 1391.27
     - 1085.28
     - 1.6
   * - VDD
     - inout
     - met5
     - west+east
     - 1391.27
     - 1098.88
     - 1.6
   * - VSS
     - inout
     - met5
     - west+east
     - 1391.27
     - 1112.48
     - 1.6
   * - VDD
     - inout
     - met5
     - west+east
     - 1391.27
     - 1126.08
     - 1.6
   * - VSS
     - inout
     - met5
     - west+east
     - 1391.27
     - 1139.68
     - 1.6
   * - VDD
     - inout
     - met5
     - west+east
     - 1391.27
     - 1153.28
     - 1.6
   * - VSS
     - inout
     - met5
     - west+east
     - 1391.27
     - 1166.88
     - 1.6
   * - VDD
     - inout
     - met5
     - west+east
     - 1391.27
     - 1180.48
     - 1.6
   * - VSS
     - inout
     - met5
     - west+east
     - 1391.27
     - 1194.08
     - 1.6
   * - VDD
     - inout
     - met5
     - west+east
     - 1391.27
     - 1207.68
     - 1.6
   * - VSS
     - inout
     - met5
     - west+east
     - 1391.27
     - 1221.28
     - 1.6
   * - VDD
     - inout
     - met5
     - west+east
     - 1391.27
     - 1234.88
     - 1.6
   * - VSS
     - inout
     - met5
     - west+east
     - 1391.27
     - 1248.48
     - 1.6
   * - VDD
     - inout
     - met5
     - west+east
     - 1391.27
     - 1262.08
     - 1.6
   * - VSS
     - inout
     - met5
     - west+east
     - 1391.27
     - 1275.68
     - 1.6
   * - VDD
     - inout
     - met5
     - west+east
     - 1391.27
     - 1289.28
     - 1.6
   * - VSS
     - inout
     - met5
     - west+east
     - 1391.27
     - 1302.88
     - 1.6
   * - VDD
     - inout
     - met5
     - west+east
     - 1391.27
     - 1316.48
     - 1.6
   * - VSS
     - inout
     - met5
     - west+east
     - 1391.27
     - 1330.08
     - 1.6
   * - VDD
     - inout
     - met5
     - west+east
     - 1391.27
     - 1343.68
     - 1.6
   * - VSS
     - inout
     - met5
     - west+east
     - 1391.27
     - 1357.28
     - 1.6
   * - VDD
     - inout
     - met5
     - west+east
     - 1391.27
     - 1370.88
     - 1.6
   * - VSS
     - inout
     - met5
     - west+east
     - 1391.27
     - 1384.48
     - 1.6
   * - VDD
     - inout
     - met5
     - west+east
     - 1391.27
     - 1398.08
     - 1.6
   * - VSS
     - inout
     - met5
     - west+east
     - 1391.27
     - 1411.68
     - 1.6
   * - VDD
     - inout
     - met5
     - west+east
     - 1391.27
     - 1425.28
     - 1.6
   * - VSS
     - inout
     - met5
     - west+east
     - 1391.27
     - 1438.88
     - 1.6
   * - VDD
     - inout
     - met5
     - west+east
     - 1391.27
     - 1452.48
     - 1.6
   * - VSS
     - inout
     - met5
     - west+east
     - 1391.27
     - 1466.08
     - 1.6
   * - VDD
     - inout
     - met5
     - west+east
     - 1391.27
     - 1479.68
     - 1.6
   * - VSS
     - inout
     - met5
     - west+east
     - 1391.27
     - 1493.28
     - 1.6
   * - VDD
     - inout
     - met5
     - west+east
     - 1391.27
     - 1506.88
     - 1.6
   * - VSS
     - inout
     - met5
     - west
     - 903.56
     - 1520.48
     - 1.6
   * - VDD
     - inout
     - met5
     - west
     - 903.56
     - 1534.08
     - 1.6
   * - VSS
     - inout
     - met5
     - west
     - 903.56
     - 1547.68
     - 1.6
   * - VDD
     - inout
     - met5
     - west
     - 903.56
     - 1561.28
     - 1.6
   * - VSS
     - inout
     - met5
     - west
     - 903.56
     - 1574.88
     - 1.6
   * - VDD
     - inout
     - met5
     - west
     - 903.56
     - 1588.48
     - 1.6
   * - VSS
     - inout
     - met5
     - west
     - 903.56
     - 1602.08
     - 1.6
   * - VDD
     - inout
     - met5
     - west
     - 903.56
     - 1615.68
     - 1.6
   * - VSS
     - inout
     - met5
     - west
     - 903.56
     - 1629.28
     - 1.6
   * - VDD
     - inout
     - met5
     - west
     - 903.56
     - 1642.88
     - 1.6
   * - VSS
     - inout
     - met5
     - west
     - 903.56
     - 1656.48
     - 1.6
   * - VDD
     - inout
     - met5
     - west
     - 903.56
     - 1670.08
     - 1.6
   * - VSS
     - inout
     - met5
     - west
     - 903.56
     - 1683.68
     - 1.6
   * - VDD
     - inout
     - met5
     - west
     - 903.56
     - 1697.28
     - 1.6
   * - VSS
     - inout
     - met5
     - west
     - 903.56
     - 1710.88
     - 1.6
   * - VDD
     - inout
     - met5
     - west
     - 903.56
     - 1724.48
     - 1.6
   * - VSS
     - inout
     - met5
     - west
     - 903.56
     - 1738.08
     - 1.6
   * - VDD
     - inout
     - met5
     - west
     - 903.56
     - 1751.68
     - 1.6
   * - VSS
     - inout
     - met5
     - west
     - 903.56
     - 1765.28
     - 1.6
   * - VDD
     - inout
     - met5
     - west
     - 903.56
     - 1778.88
     - 1.6
   * - VSS
     - inout
     - met5
     - west
     - 903.56
     - 1792.48
     - 1.6
   * - VDD
     - inout
     - met5
     - west
     - 903.56
     - 1806.08
     - 1.6
   * - VSS
     - inout
     - met5
     - west
     - 903.56
     - 1819.68
     - 1.6
   * - VDD
     - inout
     - met5
     - west
     - 903.56
     - 1833.28
     - 1.6
   * - VSS
     - inout
     - met5
     - west
     - 903.56
     - 1846.88
     - 1.6
   * - VDD
     - inout
     - met5
     - west
     - 903.56
     - 1860.48
     - 1.6
   * - VSS
     - inout
     - met5
     - west
     - 903.56
     - 1874.08
     - 1.6
   * - VDD
     - inout
     - met5
     - west
     - 903.56
     - 1887.68
     - 1.6
   * - VSS
     - inout
     - met5
     - west
     - 903.56
     - 1901.28
     - 1.6
   * - VDD
     - inout
     - met5
     - west
     - 903.56
     - 1914.88
     - 1.6
   * - VSS
     - inout
     - met5
     - west
     - 903.56
     - 1928.48
     - 1.6
   * - VDD
     - inout
     - met5
     - west
     - 903.56
     - 1942.08
     - 1.6
   * - VSS
     - inout
     - met5
     - west
     - 903.56
     - 1955.68
     - 1.6
   * - VDD
     - inout
     - met5
     - west
     - 903.56
     - 1969.28
     - 1.6
   * - VSS
     - inout
     - met5
     - west
     - 903.56
     - 1982.88
     - 1.6
   * - VDD
     - inout
     - met5
     - west
     - 903.56
     - 1996.48
     - 1.6
   * - VSS
     - inout
     - met5
     - west
     - 903.56
     - 2010.08
     - 1.6
   * - VDD
     - inout
     - met5
     - west
     - 903.56
     - 2023.68
     - 1.6
   * - VSS
     - inout
     - met5
     - west
     - 903.56
     - 2037.28
     - 1.6
   * - VDD
     - inout
     - met5
     - west
     - 903.56
     - 2050.88
     - 1.6
   * - VSS
     - inout
     - met5
     - west
     - 903.56
     - 2064.48
     - 1.6
   * - VDD
     - inout
     - met5
     - west
     - 903.56
     - 2078.08
     - 1.6
   * - VSS
     - inout
     - met5
     - west
     - 903.56
     - 2091.68
     - 1.6
   * - VDD
     - inout
     - met5
     - west
     - 903.56
     - 2105.28
     - 1.6
   * - VSS
     - inout
     - met5
     - west
     - 903.56
     - 2118.88
     - 1.6
   * - VDD
     - inout
     - met5
     - west
     - 903.56
     - 2132.48
     - 1.6
   * - VSS
     - inout
     - met5
     - west
     - 903.56
     - 2146.08
     - 1.6
   * - VDD
     - inout
     - met5
     - west
     - 903.56
     - 2159.68
     - 1.6
   * - VSS
     - inout
     - met5
     - west
     - 903.56
     - 2173.28
     - 1.6
   * - VDD
     - inout
     - met5
     - west
     - 903.56
     - 2186.88
     - 1.6
   * - VSS
     - inout
     - met5
     - west
     - 903.56
     - 2200.48
     - 1.6
   * - VDD
     - inout
     - met5
     - west
     - 903.56
     - 2214.08
     - 1.6
   * - VSS
     - inout
     - met5
     - west
     - 903.56
     - 2227.68
     - 1.6
