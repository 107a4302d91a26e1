===================
Brookite-TSI pinout
===================

Brookite-TSI has 94 pads on a die of 3,050 um by 3,050 um, 78 signal pads and 16 supply pads. The
west side has 24 pads, the north 21, the east 24 and the south 25. Every pad has its own 70 um by 70
um bond pad, placed between the pad and the die edge.

Pads are numbered along each side, west and east from bottom to top, north and south from left to
right. Bond pad centres are in um from the lower left corner of the die, seen from above. The port
of a supply pad is the supply net that its bond pad carries.

The table is generated from the final layout by ``scripts/pinout.py`` through ``make pinout``, so it
is not edited by hand.

=====  =====  =========  ======================  ===============  ==========  ==========
Side   Order  Port       Pad cell                Direction        Bond pad X  Bond pad Y
=====  =====  =========  ======================  ===============  ==========  ==========
West   1      sti[0]     sg13g2_IOPadIn          input            105.000     370.000
West   2      sti[1]     sg13g2_IOPadIn          input            105.000     471.000
West   3      sti[2]     sg13g2_IOPadIn          input            105.000     571.000
West   4      sti[3]     sg13g2_IOPadIn          input            105.000     671.000
West   5      sti[4]     sg13g2_IOPadIn          input            105.000     772.000
West   6      sti[5]     sg13g2_IOPadIn          input            105.000     872.000
West   7      sti[6]     sg13g2_IOPadIn          input            105.000     973.000
West   8      sti[7]     sg13g2_IOPadIn          input            105.000     1073.000
West   9      sti[8]     sg13g2_IOPadIn          input            105.000     1174.000
West   10     sti[9]     sg13g2_IOPadIn          input            105.000     1274.000
West   11     IOVDD      sg13g2_IOPadIOVdd       power            105.000     1374.000
West   12     VDD        sg13g2_IOPadVdd         power            105.000     1475.000
West   13     VSS        sg13g2_IOPadVss         ground           105.000     1575.000
West   14     IOVSS      sg13g2_IOPadIOVss       ground           105.000     1676.000
West   15     sti[10]    sg13g2_IOPadIn          input            105.000     1776.000
West   16     sti[11]    sg13g2_IOPadIn          input            105.000     1876.000
West   17     sti[12]    sg13g2_IOPadIn          input            105.000     1977.000
West   18     sti[13]    sg13g2_IOPadIn          input            105.000     2077.000
West   19     sti[14]    sg13g2_IOPadIn          input            105.000     2178.000
West   20     sti[15]    sg13g2_IOPadIn          input            105.000     2278.000
West   21     sti[16]    sg13g2_IOPadIn          input            105.000     2379.000
West   22     sti[17]    sg13g2_IOPadIn          input            105.000     2479.000
West   23     sti[18]    sg13g2_IOPadIn          input            105.000     2579.000
West   24     sti[19]    sg13g2_IOPadIn          input            105.000     2680.000
North  1      sti[20]    sg13g2_IOPadIn          input            377.000     2945.000
North  2      sti[21]    sg13g2_IOPadIn          input            492.000     2945.000
North  3      sti[22]    sg13g2_IOPadIn          input            607.000     2945.000
North  4      sti[23]    sg13g2_IOPadIn          input            722.000     2945.000
North  5      sti[24]    sg13g2_IOPadIn          input            836.000     2945.000
North  6      sti[25]    sg13g2_IOPadIn          input            951.000     2945.000
North  7      fpi        sg13g2_IOPadIn          input            1066.000    2945.000
North  8      mfi        sg13g2_IOPadIn          input            1181.000    2945.000
North  9      c16i       sg13g2_IOPadIn          input            1295.000    2945.000
North  10     IOVDD      sg13g2_IOPadIOVdd       power            1410.000    2945.000
North  11     VDD        sg13g2_IOPadVdd         power            1525.000    2945.000
North  12     VSS        sg13g2_IOPadVss         ground           1640.000    2945.000
North  13     IOVSS      sg13g2_IOPadIOVss       ground           1755.000    2945.000
North  14     clk        sg13g2_IOPadIn          input            1869.000    2945.000
North  15     rst_n      sg13g2_IOPadIn          input            1984.000    2945.000
North  16     sti[26]    sg13g2_IOPadIn          input            2099.000    2945.000
North  17     sti[27]    sg13g2_IOPadIn          input            2214.000    2945.000
North  18     sti[28]    sg13g2_IOPadIn          input            2328.000    2945.000
North  19     sti[29]    sg13g2_IOPadIn          input            2443.000    2945.000
North  20     sti[30]    sg13g2_IOPadIn          input            2558.000    2945.000
North  21     sti[31]    sg13g2_IOPadIn          input            2673.000    2945.000
East   1      sto[0]     sg13g2_IOPadTriOut16mA  tristate output  2945.000    370.000
East   2      sto[1]     sg13g2_IOPadTriOut16mA  tristate output  2945.000    471.000
East   3      sto[2]     sg13g2_IOPadTriOut16mA  tristate output  2945.000    571.000
East   4      sto[3]     sg13g2_IOPadTriOut16mA  tristate output  2945.000    671.000
East   5      sto[4]     sg13g2_IOPadTriOut16mA  tristate output  2945.000    772.000
East   6      sto[5]     sg13g2_IOPadTriOut16mA  tristate output  2945.000    872.000
East   7      sto[6]     sg13g2_IOPadTriOut16mA  tristate output  2945.000    973.000
East   8      sto[7]     sg13g2_IOPadTriOut16mA  tristate output  2945.000    1073.000
East   9      sto[8]     sg13g2_IOPadTriOut16mA  tristate output  2945.000    1174.000
East   10     sto[9]     sg13g2_IOPadTriOut16mA  tristate output  2945.000    1274.000
East   11     IOVDD      sg13g2_IOPadIOVdd       power            2945.000    1374.000
East   12     VDD        sg13g2_IOPadVdd         power            2945.000    1475.000
East   13     VSS        sg13g2_IOPadVss         ground           2945.000    1575.000
East   14     IOVSS      sg13g2_IOPadIOVss       ground           2945.000    1676.000
East   15     sto[10]    sg13g2_IOPadTriOut16mA  tristate output  2945.000    1776.000
East   16     sto[11]    sg13g2_IOPadTriOut16mA  tristate output  2945.000    1876.000
East   17     sto[12]    sg13g2_IOPadTriOut16mA  tristate output  2945.000    1977.000
East   18     sto[13]    sg13g2_IOPadTriOut16mA  tristate output  2945.000    2077.000
East   19     sto[14]    sg13g2_IOPadTriOut16mA  tristate output  2945.000    2178.000
East   20     sto[15]    sg13g2_IOPadTriOut16mA  tristate output  2945.000    2278.000
East   21     sto[16]    sg13g2_IOPadTriOut16mA  tristate output  2945.000    2379.000
East   22     sto[17]    sg13g2_IOPadTriOut16mA  tristate output  2945.000    2479.000
East   23     sto[18]    sg13g2_IOPadTriOut16mA  tristate output  2945.000    2579.000
East   24     sto[19]    sg13g2_IOPadTriOut16mA  tristate output  2945.000    2680.000
South  1      sclk       sg13g2_IOPadIn          input            368.000     105.000
South  2      cs_n       sg13g2_IOPadIn          input            465.000     105.000
South  3      mosi       sg13g2_IOPadIn          input            561.000     105.000
South  4      miso       sg13g2_IOPadTriOut16mA  tristate output  657.000     105.000
South  5      test_mode  sg13g2_IOPadIn          input            754.000     105.000
South  6      scan_en    sg13g2_IOPadIn          input            850.000     105.000
South  7      ode        sg13g2_IOPadIn          input            947.000     105.000
South  8      c16o       sg13g2_IOPadTriOut16mA  tristate output  1043.000    105.000
South  9      fpo        sg13g2_IOPadTriOut16mA  tristate output  1139.000    105.000
South  10     IOVDD      sg13g2_IOPadIOVdd       power            1236.000    105.000
South  11     VDD        sg13g2_IOPadVdd         power            1332.000    105.000
South  12     VSS        sg13g2_IOPadVss         ground           1429.000    105.000
South  13     IOVSS      sg13g2_IOPadIOVss       ground           1525.000    105.000
South  14     sto[20]    sg13g2_IOPadTriOut16mA  tristate output  1621.000    105.000
South  15     sto[21]    sg13g2_IOPadTriOut16mA  tristate output  1718.000    105.000
South  16     sto[22]    sg13g2_IOPadTriOut16mA  tristate output  1814.000    105.000
South  17     sto[23]    sg13g2_IOPadTriOut16mA  tristate output  1911.000    105.000
South  18     sto[24]    sg13g2_IOPadTriOut16mA  tristate output  2007.000    105.000
South  19     sto[25]    sg13g2_IOPadTriOut16mA  tristate output  2103.000    105.000
South  20     sto[26]    sg13g2_IOPadTriOut16mA  tristate output  2200.000    105.000
South  21     sto[27]    sg13g2_IOPadTriOut16mA  tristate output  2296.000    105.000
South  22     sto[28]    sg13g2_IOPadTriOut16mA  tristate output  2393.000    105.000
South  23     sto[29]    sg13g2_IOPadTriOut16mA  tristate output  2489.000    105.000
South  24     sto[30]    sg13g2_IOPadTriOut16mA  tristate output  2585.000    105.000
South  25     sto[31]    sg13g2_IOPadTriOut16mA  tristate output  2682.000    105.000
=====  =====  =========  ======================  ===============  ==========  ==========
