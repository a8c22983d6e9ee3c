Pinout
======

The chip has 88 pads, 22 on each side of the 2,420 um die: 17 signal pads,
three core supply pads, one ``IOVDD`` and one ``IOVSS``. The core supply
pads are VDD, VSS, VDD on West and East and VSS, VDD, VSS on North and
South, six for each rail. Each port's data pads stand together with the
port's forwarded clock among them, and the output pads stand in one group
with ``OUT_CLK`` in the middle, so that data and clock leave over matched
paths. On North and East the signal pads are at the end towards the
usable L of the core, and the supply pads beside the keep-out.

Order counts from the south end of West and East and from the west end of
North and South. The centre is the pad's position along its side, measured
from the die's south-west corner, and is also the centre of its 70 um bond
pad. Pads are 80 um wide and abut, except that a 1 um I/O filler stands on
each side of every supply pad. Input pads are ``sg13g2_IOPadIn`` and output
pads ``sg13g2_IOPadOut16mA``. The pad instances are found by the ports they
serve, so only the supply pads' names matter to the layout.

===== ===== ===================== ================ ======================= ===========
Side  Order Pad instance          Pin              Cell                    Centre (um)
===== ===== ===================== ================ ======================= ===========
West  1     ``u_pad_clk``         ``CLK``          ``sg13g2_IOPadIn``      366
West  2     ``u_pad_rst_n``       ``RST_N``        ``sg13g2_IOPadIn``      446
West  3     ``u_pad_vdd_w1``      ``VDD``          ``sg13g2_IOPadVdd``     527
West  4     ``u_pad_iovdd_w``     ``IOVDD``        ``sg13g2_IOPadIOVdd``   608
West  5     ``u_pad_a_data_0``    ``A_DATA[0]``    ``sg13g2_IOPadIn``      689
West  6     ``u_pad_a_data_1``    ``A_DATA[1]``    ``sg13g2_IOPadIn``      769
West  7     ``u_pad_a_data_2``    ``A_DATA[2]``    ``sg13g2_IOPadIn``      849
West  8     ``u_pad_a_data_3``    ``A_DATA[3]``    ``sg13g2_IOPadIn``      929
West  9     ``u_pad_a_data_4``    ``A_DATA[4]``    ``sg13g2_IOPadIn``      1009
West  10    ``u_pad_a_data_5``    ``A_DATA[5]``    ``sg13g2_IOPadIn``      1089
West  11    ``u_pad_a_data_6``    ``A_DATA[6]``    ``sg13g2_IOPadIn``      1169
West  12    ``u_pad_vss_w1``      ``VSS``          ``sg13g2_IOPadVss``     1250
West  13    ``u_pad_a_clk``       ``A_CLK``        ``sg13g2_IOPadIn``      1331
West  14    ``u_pad_a_data_7``    ``A_DATA[7]``    ``sg13g2_IOPadIn``      1411
West  15    ``u_pad_a_data_8``    ``A_DATA[8]``    ``sg13g2_IOPadIn``      1491
West  16    ``u_pad_a_data_9``    ``A_DATA[9]``    ``sg13g2_IOPadIn``      1571
West  17    ``u_pad_a_data_10``   ``A_DATA[10]``   ``sg13g2_IOPadIn``      1651
West  18    ``u_pad_a_data_11``   ``A_DATA[11]``   ``sg13g2_IOPadIn``      1731
West  19    ``u_pad_a_data_12``   ``A_DATA[12]``   ``sg13g2_IOPadIn``      1811
West  20    ``u_pad_iovss_w``     ``IOVSS``        ``sg13g2_IOPadIOVss``   1892
West  21    ``u_pad_vdd_w2``      ``VDD``          ``sg13g2_IOPadVdd``     1973
West  22    ``u_pad_ring_rst_n``  ``RING_RST_N``   ``sg13g2_IOPadIn``      2054
North 1     ``u_pad_ring_din``    ``RING_DIN``     ``sg13g2_IOPadIn``      367
North 2     ``u_pad_ring_dout``   ``RING_DOUT``    ``sg13g2_IOPadOut16mA`` 447
North 3     ``u_pad_ring_clk``    ``RING_CLK``     ``sg13g2_IOPadIn``      527
North 4     ``u_pad_c_data_0``    ``C_DATA[0]``    ``sg13g2_IOPadIn``      607
North 5     ``u_pad_c_data_1``    ``C_DATA[1]``    ``sg13g2_IOPadIn``      687
North 6     ``u_pad_c_data_2``    ``C_DATA[2]``    ``sg13g2_IOPadIn``      767
North 7     ``u_pad_c_data_3``    ``C_DATA[3]``    ``sg13g2_IOPadIn``      847
North 8     ``u_pad_c_data_4``    ``C_DATA[4]``    ``sg13g2_IOPadIn``      927
North 9     ``u_pad_c_data_5``    ``C_DATA[5]``    ``sg13g2_IOPadIn``      1007
North 10    ``u_pad_c_data_6``    ``C_DATA[6]``    ``sg13g2_IOPadIn``      1087
North 11    ``u_pad_c_clk``       ``C_CLK``        ``sg13g2_IOPadIn``      1167
North 12    ``u_pad_c_data_7``    ``C_DATA[7]``    ``sg13g2_IOPadIn``      1247
North 13    ``u_pad_c_data_8``    ``C_DATA[8]``    ``sg13g2_IOPadIn``      1327
North 14    ``u_pad_c_data_9``    ``C_DATA[9]``    ``sg13g2_IOPadIn``      1407
North 15    ``u_pad_c_data_10``   ``C_DATA[10]``   ``sg13g2_IOPadIn``      1487
North 16    ``u_pad_c_data_11``   ``C_DATA[11]``   ``sg13g2_IOPadIn``      1567
North 17    ``u_pad_c_data_12``   ``C_DATA[12]``   ``sg13g2_IOPadIn``      1647
North 18    ``u_pad_vss_n1``      ``VSS``          ``sg13g2_IOPadVss``     1728
North 19    ``u_pad_vdd_n1``      ``VDD``          ``sg13g2_IOPadVdd``     1809
North 20    ``u_pad_vss_n2``      ``VSS``          ``sg13g2_IOPadVss``     1890
North 21    ``u_pad_iovdd_n``     ``IOVDD``        ``sg13g2_IOPadIOVdd``   1971
North 22    ``u_pad_iovss_n``     ``IOVSS``        ``sg13g2_IOPadIOVss``   2052
East  1     ``u_pad_out_data_0``  ``OUT_DATA[0]``  ``sg13g2_IOPadOut16mA`` 367
East  2     ``u_pad_out_data_1``  ``OUT_DATA[1]``  ``sg13g2_IOPadOut16mA`` 447
East  3     ``u_pad_out_data_2``  ``OUT_DATA[2]``  ``sg13g2_IOPadOut16mA`` 527
East  4     ``u_pad_out_data_3``  ``OUT_DATA[3]``  ``sg13g2_IOPadOut16mA`` 607
East  5     ``u_pad_out_data_4``  ``OUT_DATA[4]``  ``sg13g2_IOPadOut16mA`` 687
East  6     ``u_pad_out_data_5``  ``OUT_DATA[5]``  ``sg13g2_IOPadOut16mA`` 767
East  7     ``u_pad_out_data_6``  ``OUT_DATA[6]``  ``sg13g2_IOPadOut16mA`` 847
East  8     ``u_pad_out_data_7``  ``OUT_DATA[7]``  ``sg13g2_IOPadOut16mA`` 927
East  9     ``u_pad_out_clk``     ``OUT_CLK``      ``sg13g2_IOPadOut16mA`` 1007
East  10    ``u_pad_out_data_8``  ``OUT_DATA[8]``  ``sg13g2_IOPadOut16mA`` 1087
East  11    ``u_pad_out_data_9``  ``OUT_DATA[9]``  ``sg13g2_IOPadOut16mA`` 1167
East  12    ``u_pad_out_data_10`` ``OUT_DATA[10]`` ``sg13g2_IOPadOut16mA`` 1247
East  13    ``u_pad_out_data_11`` ``OUT_DATA[11]`` ``sg13g2_IOPadOut16mA`` 1327
East  14    ``u_pad_out_data_12`` ``OUT_DATA[12]`` ``sg13g2_IOPadOut16mA`` 1407
East  15    ``u_pad_out_data_13`` ``OUT_DATA[13]`` ``sg13g2_IOPadOut16mA`` 1487
East  16    ``u_pad_out_data_14`` ``OUT_DATA[14]`` ``sg13g2_IOPadOut16mA`` 1567
East  17    ``u_pad_out_data_15`` ``OUT_DATA[15]`` ``sg13g2_IOPadOut16mA`` 1647
East  18    ``u_pad_vdd_e1``      ``VDD``          ``sg13g2_IOPadVdd``     1728
East  19    ``u_pad_vss_e1``      ``VSS``          ``sg13g2_IOPadVss``     1809
East  20    ``u_pad_vdd_e2``      ``VDD``          ``sg13g2_IOPadVdd``     1890
East  21    ``u_pad_iovdd_e``     ``IOVDD``        ``sg13g2_IOPadIOVdd``   1971
East  22    ``u_pad_iovss_e``     ``IOVSS``        ``sg13g2_IOPadIOVss``   2052
South 1     ``u_pad_test_mode``   ``TEST_MODE``    ``sg13g2_IOPadIn``      366
South 2     ``u_pad_scan_en``     ``SCAN_EN``      ``sg13g2_IOPadIn``      446
South 3     ``u_pad_bist_mode``   ``BIST_MODE``    ``sg13g2_IOPadIn``      526
South 4     ``u_pad_vss_s1``      ``VSS``          ``sg13g2_IOPadVss``     607
South 5     ``u_pad_b_data_0``    ``B_DATA[0]``    ``sg13g2_IOPadIn``      688
South 6     ``u_pad_b_data_1``    ``B_DATA[1]``    ``sg13g2_IOPadIn``      768
South 7     ``u_pad_b_data_2``    ``B_DATA[2]``    ``sg13g2_IOPadIn``      848
South 8     ``u_pad_b_data_3``    ``B_DATA[3]``    ``sg13g2_IOPadIn``      928
South 9     ``u_pad_b_data_4``    ``B_DATA[4]``    ``sg13g2_IOPadIn``      1008
South 10    ``u_pad_b_data_5``    ``B_DATA[5]``    ``sg13g2_IOPadIn``      1088
South 11    ``u_pad_iovdd_s``     ``IOVDD``        ``sg13g2_IOPadIOVdd``   1169
South 12    ``u_pad_vdd_s1``      ``VDD``          ``sg13g2_IOPadVdd``     1250
South 13    ``u_pad_iovss_s``     ``IOVSS``        ``sg13g2_IOPadIOVss``   1331
South 14    ``u_pad_b_data_6``    ``B_DATA[6]``    ``sg13g2_IOPadIn``      1412
South 15    ``u_pad_b_clk``       ``B_CLK``        ``sg13g2_IOPadIn``      1492
South 16    ``u_pad_b_data_7``    ``B_DATA[7]``    ``sg13g2_IOPadIn``      1572
South 17    ``u_pad_b_data_8``    ``B_DATA[8]``    ``sg13g2_IOPadIn``      1652
South 18    ``u_pad_b_data_9``    ``B_DATA[9]``    ``sg13g2_IOPadIn``      1732
South 19    ``u_pad_b_data_10``   ``B_DATA[10]``   ``sg13g2_IOPadIn``      1812
South 20    ``u_pad_b_data_11``   ``B_DATA[11]``   ``sg13g2_IOPadIn``      1892
South 21    ``u_pad_vss_s2``      ``VSS``          ``sg13g2_IOPadVss``     1973
South 22    ``u_pad_b_data_12``   ``B_DATA[12]``   ``sg13g2_IOPadIn``      2054
===== ===== ===================== ================ ======================= ===========

The I/O supply pads feed the pad ring's own supply bus, which runs through
every pad by abutment. The core supply pads also feed the core through the
core ring, as the power grid document describes.
