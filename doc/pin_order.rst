Pin order
=========

Both levels of Gomeisa-SCH place their signal pins in a fixed order, set by
their floorplan scripts.
The tile's order follows its datapath slices and is given here by rule.
The top's order is listed pin by pin, as its floorplan places it.

Tile
----

The ``sch_tile`` partition is a rectangle with its long edge horizontal.
All 612 signal pins lie on its south edge on M5, and its supply pins are the
M6 straps that cross the whole width.
The tiles are placed in facing pairs around a shared channel, the upper tile
in orientation N and the lower one in FS.
Mirroring about the horizontal axis keeps every x coordinate, so a pin of one
name has the same x in both tiles of a pair, and in every tile of a column.
One drop from the trunk at that x serves both tiles of a pair, and the two
candidate bits of one name meet at one x in the channel, where they are ORed.

Order
~~~~~

The datapath of the matching engine is laid out in 32 slices from west to
east, slice o holding the gain, compare and holder logic of output o.
The pins follow the slices.
Slice o carries the weight of output o, the candidate field of input o and two
seed bits, and every other slice one bit of the candidate's total weight.
The controls that every slice uses, and the clock, sit at the middle of the
edge, between slices 15 and 16.
Each of the four scan chains is stitched inside one quarter of the tile, and
its two ports sit near the west and east ends of that quarter.

.. list-table:: Pins of slice o, from west to east
   :header-rows: 1

   * - Pins
     - Slices
   * - ``scan_in[c]``
     - o = 8c + 1 only, ahead of the slice's other pins
   * - ``wb_weight[10o]`` to ``wb_weight[10o+9]``
     - every slice
   * - ``cand_data[6o]`` to ``cand_data[6o+5]``
     - every slice
   * - ``cand_data[192 + o/2]``
     - even o
   * - ``seed_data[2o]``, ``seed_data[2o+1]``
     - every slice
   * - ``scan_out[c]``
     - o = 8c + 6 only, after the slice's other pins

.. list-table:: Pins at the middle of the edge, from west to east
   :header-rows: 1

   * - Pins
   * - ``wb_valid``, ``wb_row[0]`` to ``wb_row[4]``, ``eng_start``,
       ``seed_valid``
   * - ``rst_n``, ``clk``, ``scan_en``, ``cand_valid``

The candidate's beats 1 and 2 reuse bits 0 to 159 for the pair weights, so
those bits serve different inputs in different beats.
The order follows beat 0, which uses 192 of the 208 bits.

Spacing
~~~~~~~

The pins are spread evenly between 0.54 um from each end of the edge, on
every sixth M5 track on average (about 0.30 um apart), 0.024 um wide and
0.192 um deep.
The core starts 1.08 um above the pin edge, so no M5 strap of the tile's
grid reaches the pins.
The tile's origin must sit on a multiple of 0.432 um in x, which is a whole
number of both M5 tracks (0.048 um) and placement sites (0.054 um), so that
the pins stay on the top's M5 tracks.
The positions are written by the flow into the tile's LEF, which is the
reference for the top.

Top
---

The 465 signal pins of ``sch_top`` lie on its west, east and south edges,
and none on the edges of the notch.

The arrival link is on the west edge on M6, beside ``arr_rx`` at the middle of
the counter macro column, and the grant link on the east edge on M6, below the
notch and beside the selector.
Each link is placed from south to north as its strobe, its flag and its data
bits from bit 0 up, spread evenly over 75 um.

The south edge holds every other pin, on M5.
The clock, reset and test pins sit in the gap east of the west pair column,
in the order ``test_mode``, ``scan_clk``, ``clk``, ``rst_n``, ``scan_en``.
The eight scan ports of tile k (chains 4k to 4k+3) lie within 16 um below
the tile's own quarter of its pair column, as ``scan_in`` and ``scan_out`` of
each chain in turn.
The north-west pair's tiles (``u_tile6`` and ``u_tile7``) take the third and
fourth quarters of the west column, since the first two belong to
``u_tile0`` and ``u_tile1``.
The ports of the top's own chains 32 to 35 lie below the east half of each
chain's strip, where the chain ends.

The floorplan check holds the placed pins to the tables below.
It fails when a port is missing from them or listed twice, when a pin is on
another edge or layer, when the pins of an edge are in another order, or
when a pin's span differs from its listed span.
The final database of the third build (record: sch_top third build) holds the
same pins as its floorplan database.

.. generated pin order of sch_top

The tables below are written by ``flow/pin_order.tcl`` from the floorplan
database of ``sch_top`` and are not edited by hand.
Each edge is read from its south or west end, and a pin's span is its
extent along the edge, in y on the west and east edges and in x on the
south and north edges.

.. list-table:: Pin shapes
   :header-rows: 1

   * - Layer
     - Along the edge (um)
     - Into the die (um)
     - Pins
   * - M5
     - 0.024
     - 0.192
     - 77
   * - M6
     - 0.032
     - 0.256
     - 388

.. csv-table:: West edge, from south to north
   :header: Port, Direction, Layer, Span (um)

   ``arr_strobe``, in, M6, 115.264 to 115.296
   ``arr_flag``, in, M6, 115.648 to 115.680
   ``arr_data[0]``, in, M6, 116.032 to 116.064
   ``arr_data[1]``, in, M6, 116.416 to 116.448
   ``arr_data[2]``, in, M6, 116.800 to 116.832
   ``arr_data[3]``, in, M6, 117.184 to 117.216
   ``arr_data[4]``, in, M6, 117.568 to 117.600
   ``arr_data[5]``, in, M6, 117.952 to 117.984
   ``arr_data[6]``, in, M6, 118.336 to 118.368
   ``arr_data[7]``, in, M6, 118.720 to 118.752
   ``arr_data[8]``, in, M6, 119.104 to 119.136
   ``arr_data[9]``, in, M6, 119.488 to 119.520
   ``arr_data[10]``, in, M6, 119.872 to 119.904
   ``arr_data[11]``, in, M6, 120.256 to 120.288
   ``arr_data[12]``, in, M6, 120.640 to 120.672
   ``arr_data[13]``, in, M6, 121.024 to 121.056
   ``arr_data[14]``, in, M6, 121.408 to 121.440
   ``arr_data[15]``, in, M6, 121.792 to 121.824
   ``arr_data[16]``, in, M6, 122.176 to 122.208
   ``arr_data[17]``, in, M6, 122.560 to 122.592
   ``arr_data[18]``, in, M6, 122.944 to 122.976
   ``arr_data[19]``, in, M6, 123.328 to 123.360
   ``arr_data[20]``, in, M6, 123.712 to 123.744
   ``arr_data[21]``, in, M6, 124.096 to 124.128
   ``arr_data[22]``, in, M6, 124.544 to 124.576
   ``arr_data[23]``, in, M6, 124.928 to 124.960
   ``arr_data[24]``, in, M6, 125.312 to 125.344
   ``arr_data[25]``, in, M6, 125.696 to 125.728
   ``arr_data[26]``, in, M6, 126.080 to 126.112
   ``arr_data[27]``, in, M6, 126.464 to 126.496
   ``arr_data[28]``, in, M6, 126.848 to 126.880
   ``arr_data[29]``, in, M6, 127.232 to 127.264
   ``arr_data[30]``, in, M6, 127.616 to 127.648
   ``arr_data[31]``, in, M6, 128.000 to 128.032
   ``arr_data[32]``, in, M6, 128.384 to 128.416
   ``arr_data[33]``, in, M6, 128.768 to 128.800
   ``arr_data[34]``, in, M6, 129.152 to 129.184
   ``arr_data[35]``, in, M6, 129.536 to 129.568
   ``arr_data[36]``, in, M6, 129.920 to 129.952
   ``arr_data[37]``, in, M6, 130.304 to 130.336
   ``arr_data[38]``, in, M6, 130.688 to 130.720
   ``arr_data[39]``, in, M6, 131.072 to 131.104
   ``arr_data[40]``, in, M6, 131.456 to 131.488
   ``arr_data[41]``, in, M6, 131.840 to 131.872
   ``arr_data[42]``, in, M6, 132.224 to 132.256
   ``arr_data[43]``, in, M6, 132.608 to 132.640
   ``arr_data[44]``, in, M6, 132.992 to 133.024
   ``arr_data[45]``, in, M6, 133.376 to 133.408
   ``arr_data[46]``, in, M6, 133.824 to 133.856
   ``arr_data[47]``, in, M6, 134.208 to 134.240
   ``arr_data[48]``, in, M6, 134.592 to 134.624
   ``arr_data[49]``, in, M6, 134.976 to 135.008
   ``arr_data[50]``, in, M6, 135.360 to 135.392
   ``arr_data[51]``, in, M6, 135.744 to 135.776
   ``arr_data[52]``, in, M6, 136.128 to 136.160
   ``arr_data[53]``, in, M6, 136.512 to 136.544
   ``arr_data[54]``, in, M6, 136.896 to 136.928
   ``arr_data[55]``, in, M6, 137.280 to 137.312
   ``arr_data[56]``, in, M6, 137.664 to 137.696
   ``arr_data[57]``, in, M6, 138.048 to 138.080
   ``arr_data[58]``, in, M6, 138.432 to 138.464
   ``arr_data[59]``, in, M6, 138.816 to 138.848
   ``arr_data[60]``, in, M6, 139.200 to 139.232
   ``arr_data[61]``, in, M6, 139.584 to 139.616
   ``arr_data[62]``, in, M6, 139.968 to 140.000
   ``arr_data[63]``, in, M6, 140.352 to 140.384
   ``arr_data[64]``, in, M6, 140.736 to 140.768
   ``arr_data[65]``, in, M6, 141.120 to 141.152
   ``arr_data[66]``, in, M6, 141.504 to 141.536
   ``arr_data[67]``, in, M6, 141.888 to 141.920
   ``arr_data[68]``, in, M6, 142.272 to 142.304
   ``arr_data[69]``, in, M6, 142.656 to 142.688
   ``arr_data[70]``, in, M6, 143.040 to 143.072
   ``arr_data[71]``, in, M6, 143.488 to 143.520
   ``arr_data[72]``, in, M6, 143.872 to 143.904
   ``arr_data[73]``, in, M6, 144.256 to 144.288
   ``arr_data[74]``, in, M6, 144.640 to 144.672
   ``arr_data[75]``, in, M6, 145.024 to 145.056
   ``arr_data[76]``, in, M6, 145.408 to 145.440
   ``arr_data[77]``, in, M6, 145.792 to 145.824
   ``arr_data[78]``, in, M6, 146.176 to 146.208
   ``arr_data[79]``, in, M6, 146.560 to 146.592
   ``arr_data[80]``, in, M6, 146.944 to 146.976
   ``arr_data[81]``, in, M6, 147.328 to 147.360
   ``arr_data[82]``, in, M6, 147.712 to 147.744
   ``arr_data[83]``, in, M6, 148.096 to 148.128
   ``arr_data[84]``, in, M6, 148.480 to 148.512
   ``arr_data[85]``, in, M6, 148.864 to 148.896
   ``arr_data[86]``, in, M6, 149.248 to 149.280
   ``arr_data[87]``, in, M6, 149.632 to 149.664
   ``arr_data[88]``, in, M6, 150.016 to 150.048
   ``arr_data[89]``, in, M6, 150.400 to 150.432
   ``arr_data[90]``, in, M6, 150.784 to 150.816
   ``arr_data[91]``, in, M6, 151.168 to 151.200
   ``arr_data[92]``, in, M6, 151.552 to 151.584
   ``arr_data[93]``, in, M6, 151.936 to 151.968
   ``arr_data[94]``, in, M6, 152.320 to 152.352
   ``arr_data[95]``, in, M6, 152.768 to 152.800
   ``arr_data[96]``, in, M6, 153.152 to 153.184
   ``arr_data[97]``, in, M6, 153.536 to 153.568
   ``arr_data[98]``, in, M6, 153.920 to 153.952
   ``arr_data[99]``, in, M6, 154.304 to 154.336
   ``arr_data[100]``, in, M6, 154.688 to 154.720
   ``arr_data[101]``, in, M6, 155.072 to 155.104
   ``arr_data[102]``, in, M6, 155.456 to 155.488
   ``arr_data[103]``, in, M6, 155.840 to 155.872
   ``arr_data[104]``, in, M6, 156.224 to 156.256
   ``arr_data[105]``, in, M6, 156.608 to 156.640
   ``arr_data[106]``, in, M6, 156.992 to 157.024
   ``arr_data[107]``, in, M6, 157.376 to 157.408
   ``arr_data[108]``, in, M6, 157.760 to 157.792
   ``arr_data[109]``, in, M6, 158.144 to 158.176
   ``arr_data[110]``, in, M6, 158.528 to 158.560
   ``arr_data[111]``, in, M6, 158.912 to 158.944
   ``arr_data[112]``, in, M6, 159.296 to 159.328
   ``arr_data[113]``, in, M6, 159.680 to 159.712
   ``arr_data[114]``, in, M6, 160.064 to 160.096
   ``arr_data[115]``, in, M6, 160.448 to 160.480
   ``arr_data[116]``, in, M6, 160.832 to 160.864
   ``arr_data[117]``, in, M6, 161.216 to 161.248
   ``arr_data[118]``, in, M6, 161.600 to 161.632
   ``arr_data[119]``, in, M6, 162.048 to 162.080
   ``arr_data[120]``, in, M6, 162.432 to 162.464
   ``arr_data[121]``, in, M6, 162.816 to 162.848
   ``arr_data[122]``, in, M6, 163.200 to 163.232
   ``arr_data[123]``, in, M6, 163.584 to 163.616
   ``arr_data[124]``, in, M6, 163.968 to 164.000
   ``arr_data[125]``, in, M6, 164.352 to 164.384
   ``arr_data[126]``, in, M6, 164.736 to 164.768
   ``arr_data[127]``, in, M6, 165.120 to 165.152
   ``arr_data[128]``, in, M6, 165.504 to 165.536
   ``arr_data[129]``, in, M6, 165.888 to 165.920
   ``arr_data[130]``, in, M6, 166.272 to 166.304
   ``arr_data[131]``, in, M6, 166.656 to 166.688
   ``arr_data[132]``, in, M6, 167.040 to 167.072
   ``arr_data[133]``, in, M6, 167.424 to 167.456
   ``arr_data[134]``, in, M6, 167.808 to 167.840
   ``arr_data[135]``, in, M6, 168.192 to 168.224
   ``arr_data[136]``, in, M6, 168.576 to 168.608
   ``arr_data[137]``, in, M6, 168.960 to 168.992
   ``arr_data[138]``, in, M6, 169.344 to 169.376
   ``arr_data[139]``, in, M6, 169.728 to 169.760
   ``arr_data[140]``, in, M6, 170.112 to 170.144
   ``arr_data[141]``, in, M6, 170.496 to 170.528
   ``arr_data[142]``, in, M6, 170.880 to 170.912
   ``arr_data[143]``, in, M6, 171.328 to 171.360
   ``arr_data[144]``, in, M6, 171.712 to 171.744
   ``arr_data[145]``, in, M6, 172.096 to 172.128
   ``arr_data[146]``, in, M6, 172.480 to 172.512
   ``arr_data[147]``, in, M6, 172.864 to 172.896
   ``arr_data[148]``, in, M6, 173.248 to 173.280
   ``arr_data[149]``, in, M6, 173.632 to 173.664
   ``arr_data[150]``, in, M6, 174.016 to 174.048
   ``arr_data[151]``, in, M6, 174.400 to 174.432
   ``arr_data[152]``, in, M6, 174.784 to 174.816
   ``arr_data[153]``, in, M6, 175.168 to 175.200
   ``arr_data[154]``, in, M6, 175.552 to 175.584
   ``arr_data[155]``, in, M6, 175.936 to 175.968
   ``arr_data[156]``, in, M6, 176.320 to 176.352
   ``arr_data[157]``, in, M6, 176.704 to 176.736
   ``arr_data[158]``, in, M6, 177.088 to 177.120
   ``arr_data[159]``, in, M6, 177.472 to 177.504
   ``arr_data[160]``, in, M6, 177.856 to 177.888
   ``arr_data[161]``, in, M6, 178.240 to 178.272
   ``arr_data[162]``, in, M6, 178.624 to 178.656
   ``arr_data[163]``, in, M6, 179.008 to 179.040
   ``arr_data[164]``, in, M6, 179.392 to 179.424
   ``arr_data[165]``, in, M6, 179.776 to 179.808
   ``arr_data[166]``, in, M6, 180.160 to 180.192
   ``arr_data[167]``, in, M6, 180.544 to 180.576
   ``arr_data[168]``, in, M6, 180.992 to 181.024
   ``arr_data[169]``, in, M6, 181.376 to 181.408
   ``arr_data[170]``, in, M6, 181.760 to 181.792
   ``arr_data[171]``, in, M6, 182.144 to 182.176
   ``arr_data[172]``, in, M6, 182.528 to 182.560
   ``arr_data[173]``, in, M6, 182.912 to 182.944
   ``arr_data[174]``, in, M6, 183.296 to 183.328
   ``arr_data[175]``, in, M6, 183.680 to 183.712
   ``arr_data[176]``, in, M6, 184.064 to 184.096
   ``arr_data[177]``, in, M6, 184.448 to 184.480
   ``arr_data[178]``, in, M6, 184.832 to 184.864
   ``arr_data[179]``, in, M6, 185.216 to 185.248
   ``arr_data[180]``, in, M6, 185.600 to 185.632
   ``arr_data[181]``, in, M6, 185.984 to 186.016
   ``arr_data[182]``, in, M6, 186.368 to 186.400
   ``arr_data[183]``, in, M6, 186.752 to 186.784
   ``arr_data[184]``, in, M6, 187.136 to 187.168
   ``arr_data[185]``, in, M6, 187.520 to 187.552
   ``arr_data[186]``, in, M6, 187.904 to 187.936
   ``arr_data[187]``, in, M6, 188.288 to 188.320
   ``arr_data[188]``, in, M6, 188.672 to 188.704
   ``arr_data[189]``, in, M6, 189.056 to 189.088
   ``arr_data[190]``, in, M6, 189.440 to 189.472
   ``arr_data[191]``, in, M6, 189.824 to 189.856

.. csv-table:: East edge, from south to north
   :header: Port, Direction, Layer, Span (um)

   ``gnt_strobe``, out, M6, 38.976 to 39.008
   ``gnt_flag``, out, M6, 39.360 to 39.392
   ``gnt_data[0]``, out, M6, 39.744 to 39.776
   ``gnt_data[1]``, out, M6, 40.128 to 40.160
   ``gnt_data[2]``, out, M6, 40.512 to 40.544
   ``gnt_data[3]``, out, M6, 40.896 to 40.928
   ``gnt_data[4]``, out, M6, 41.280 to 41.312
   ``gnt_data[5]``, out, M6, 41.664 to 41.696
   ``gnt_data[6]``, out, M6, 42.048 to 42.080
   ``gnt_data[7]``, out, M6, 42.432 to 42.464
   ``gnt_data[8]``, out, M6, 42.816 to 42.848
   ``gnt_data[9]``, out, M6, 43.200 to 43.232
   ``gnt_data[10]``, out, M6, 43.584 to 43.616
   ``gnt_data[11]``, out, M6, 43.968 to 44.000
   ``gnt_data[12]``, out, M6, 44.352 to 44.384
   ``gnt_data[13]``, out, M6, 44.736 to 44.768
   ``gnt_data[14]``, out, M6, 45.120 to 45.152
   ``gnt_data[15]``, out, M6, 45.504 to 45.536
   ``gnt_data[16]``, out, M6, 45.888 to 45.920
   ``gnt_data[17]``, out, M6, 46.272 to 46.304
   ``gnt_data[18]``, out, M6, 46.656 to 46.688
   ``gnt_data[19]``, out, M6, 47.040 to 47.072
   ``gnt_data[20]``, out, M6, 47.424 to 47.456
   ``gnt_data[21]``, out, M6, 47.808 to 47.840
   ``gnt_data[22]``, out, M6, 48.256 to 48.288
   ``gnt_data[23]``, out, M6, 48.640 to 48.672
   ``gnt_data[24]``, out, M6, 49.024 to 49.056
   ``gnt_data[25]``, out, M6, 49.408 to 49.440
   ``gnt_data[26]``, out, M6, 49.792 to 49.824
   ``gnt_data[27]``, out, M6, 50.176 to 50.208
   ``gnt_data[28]``, out, M6, 50.560 to 50.592
   ``gnt_data[29]``, out, M6, 50.944 to 50.976
   ``gnt_data[30]``, out, M6, 51.328 to 51.360
   ``gnt_data[31]``, out, M6, 51.712 to 51.744
   ``gnt_data[32]``, out, M6, 52.096 to 52.128
   ``gnt_data[33]``, out, M6, 52.480 to 52.512
   ``gnt_data[34]``, out, M6, 52.864 to 52.896
   ``gnt_data[35]``, out, M6, 53.248 to 53.280
   ``gnt_data[36]``, out, M6, 53.632 to 53.664
   ``gnt_data[37]``, out, M6, 54.016 to 54.048
   ``gnt_data[38]``, out, M6, 54.400 to 54.432
   ``gnt_data[39]``, out, M6, 54.784 to 54.816
   ``gnt_data[40]``, out, M6, 55.168 to 55.200
   ``gnt_data[41]``, out, M6, 55.552 to 55.584
   ``gnt_data[42]``, out, M6, 55.936 to 55.968
   ``gnt_data[43]``, out, M6, 56.320 to 56.352
   ``gnt_data[44]``, out, M6, 56.704 to 56.736
   ``gnt_data[45]``, out, M6, 57.088 to 57.120
   ``gnt_data[46]``, out, M6, 57.536 to 57.568
   ``gnt_data[47]``, out, M6, 57.920 to 57.952
   ``gnt_data[48]``, out, M6, 58.304 to 58.336
   ``gnt_data[49]``, out, M6, 58.688 to 58.720
   ``gnt_data[50]``, out, M6, 59.072 to 59.104
   ``gnt_data[51]``, out, M6, 59.456 to 59.488
   ``gnt_data[52]``, out, M6, 59.840 to 59.872
   ``gnt_data[53]``, out, M6, 60.224 to 60.256
   ``gnt_data[54]``, out, M6, 60.608 to 60.640
   ``gnt_data[55]``, out, M6, 60.992 to 61.024
   ``gnt_data[56]``, out, M6, 61.376 to 61.408
   ``gnt_data[57]``, out, M6, 61.760 to 61.792
   ``gnt_data[58]``, out, M6, 62.144 to 62.176
   ``gnt_data[59]``, out, M6, 62.528 to 62.560
   ``gnt_data[60]``, out, M6, 62.912 to 62.944
   ``gnt_data[61]``, out, M6, 63.296 to 63.328
   ``gnt_data[62]``, out, M6, 63.680 to 63.712
   ``gnt_data[63]``, out, M6, 64.064 to 64.096
   ``gnt_data[64]``, out, M6, 64.448 to 64.480
   ``gnt_data[65]``, out, M6, 64.832 to 64.864
   ``gnt_data[66]``, out, M6, 65.216 to 65.248
   ``gnt_data[67]``, out, M6, 65.600 to 65.632
   ``gnt_data[68]``, out, M6, 65.984 to 66.016
   ``gnt_data[69]``, out, M6, 66.368 to 66.400
   ``gnt_data[70]``, out, M6, 66.752 to 66.784
   ``gnt_data[71]``, out, M6, 67.200 to 67.232
   ``gnt_data[72]``, out, M6, 67.584 to 67.616
   ``gnt_data[73]``, out, M6, 67.968 to 68.000
   ``gnt_data[74]``, out, M6, 68.352 to 68.384
   ``gnt_data[75]``, out, M6, 68.736 to 68.768
   ``gnt_data[76]``, out, M6, 69.120 to 69.152
   ``gnt_data[77]``, out, M6, 69.504 to 69.536
   ``gnt_data[78]``, out, M6, 69.888 to 69.920
   ``gnt_data[79]``, out, M6, 70.272 to 70.304
   ``gnt_data[80]``, out, M6, 70.656 to 70.688
   ``gnt_data[81]``, out, M6, 71.040 to 71.072
   ``gnt_data[82]``, out, M6, 71.424 to 71.456
   ``gnt_data[83]``, out, M6, 71.808 to 71.840
   ``gnt_data[84]``, out, M6, 72.192 to 72.224
   ``gnt_data[85]``, out, M6, 72.576 to 72.608
   ``gnt_data[86]``, out, M6, 72.960 to 72.992
   ``gnt_data[87]``, out, M6, 73.344 to 73.376
   ``gnt_data[88]``, out, M6, 73.728 to 73.760
   ``gnt_data[89]``, out, M6, 74.112 to 74.144
   ``gnt_data[90]``, out, M6, 74.496 to 74.528
   ``gnt_data[91]``, out, M6, 74.880 to 74.912
   ``gnt_data[92]``, out, M6, 75.264 to 75.296
   ``gnt_data[93]``, out, M6, 75.648 to 75.680
   ``gnt_data[94]``, out, M6, 76.032 to 76.064
   ``gnt_data[95]``, out, M6, 76.480 to 76.512
   ``gnt_data[96]``, out, M6, 76.864 to 76.896
   ``gnt_data[97]``, out, M6, 77.248 to 77.280
   ``gnt_data[98]``, out, M6, 77.632 to 77.664
   ``gnt_data[99]``, out, M6, 78.016 to 78.048
   ``gnt_data[100]``, out, M6, 78.400 to 78.432
   ``gnt_data[101]``, out, M6, 78.784 to 78.816
   ``gnt_data[102]``, out, M6, 79.168 to 79.200
   ``gnt_data[103]``, out, M6, 79.552 to 79.584
   ``gnt_data[104]``, out, M6, 79.936 to 79.968
   ``gnt_data[105]``, out, M6, 80.320 to 80.352
   ``gnt_data[106]``, out, M6, 80.704 to 80.736
   ``gnt_data[107]``, out, M6, 81.088 to 81.120
   ``gnt_data[108]``, out, M6, 81.472 to 81.504
   ``gnt_data[109]``, out, M6, 81.856 to 81.888
   ``gnt_data[110]``, out, M6, 82.240 to 82.272
   ``gnt_data[111]``, out, M6, 82.624 to 82.656
   ``gnt_data[112]``, out, M6, 83.008 to 83.040
   ``gnt_data[113]``, out, M6, 83.392 to 83.424
   ``gnt_data[114]``, out, M6, 83.776 to 83.808
   ``gnt_data[115]``, out, M6, 84.160 to 84.192
   ``gnt_data[116]``, out, M6, 84.544 to 84.576
   ``gnt_data[117]``, out, M6, 84.928 to 84.960
   ``gnt_data[118]``, out, M6, 85.312 to 85.344
   ``gnt_data[119]``, out, M6, 85.760 to 85.792
   ``gnt_data[120]``, out, M6, 86.144 to 86.176
   ``gnt_data[121]``, out, M6, 86.528 to 86.560
   ``gnt_data[122]``, out, M6, 86.912 to 86.944
   ``gnt_data[123]``, out, M6, 87.296 to 87.328
   ``gnt_data[124]``, out, M6, 87.680 to 87.712
   ``gnt_data[125]``, out, M6, 88.064 to 88.096
   ``gnt_data[126]``, out, M6, 88.448 to 88.480
   ``gnt_data[127]``, out, M6, 88.832 to 88.864
   ``gnt_data[128]``, out, M6, 89.216 to 89.248
   ``gnt_data[129]``, out, M6, 89.600 to 89.632
   ``gnt_data[130]``, out, M6, 89.984 to 90.016
   ``gnt_data[131]``, out, M6, 90.368 to 90.400
   ``gnt_data[132]``, out, M6, 90.752 to 90.784
   ``gnt_data[133]``, out, M6, 91.136 to 91.168
   ``gnt_data[134]``, out, M6, 91.520 to 91.552
   ``gnt_data[135]``, out, M6, 91.904 to 91.936
   ``gnt_data[136]``, out, M6, 92.288 to 92.320
   ``gnt_data[137]``, out, M6, 92.672 to 92.704
   ``gnt_data[138]``, out, M6, 93.056 to 93.088
   ``gnt_data[139]``, out, M6, 93.440 to 93.472
   ``gnt_data[140]``, out, M6, 93.824 to 93.856
   ``gnt_data[141]``, out, M6, 94.208 to 94.240
   ``gnt_data[142]``, out, M6, 94.592 to 94.624
   ``gnt_data[143]``, out, M6, 95.040 to 95.072
   ``gnt_data[144]``, out, M6, 95.424 to 95.456
   ``gnt_data[145]``, out, M6, 95.808 to 95.840
   ``gnt_data[146]``, out, M6, 96.192 to 96.224
   ``gnt_data[147]``, out, M6, 96.576 to 96.608
   ``gnt_data[148]``, out, M6, 96.960 to 96.992
   ``gnt_data[149]``, out, M6, 97.344 to 97.376
   ``gnt_data[150]``, out, M6, 97.728 to 97.760
   ``gnt_data[151]``, out, M6, 98.112 to 98.144
   ``gnt_data[152]``, out, M6, 98.496 to 98.528
   ``gnt_data[153]``, out, M6, 98.880 to 98.912
   ``gnt_data[154]``, out, M6, 99.264 to 99.296
   ``gnt_data[155]``, out, M6, 99.648 to 99.680
   ``gnt_data[156]``, out, M6, 100.032 to 100.064
   ``gnt_data[157]``, out, M6, 100.416 to 100.448
   ``gnt_data[158]``, out, M6, 100.800 to 100.832
   ``gnt_data[159]``, out, M6, 101.184 to 101.216
   ``gnt_data[160]``, out, M6, 101.568 to 101.600
   ``gnt_data[161]``, out, M6, 101.952 to 101.984
   ``gnt_data[162]``, out, M6, 102.336 to 102.368
   ``gnt_data[163]``, out, M6, 102.720 to 102.752
   ``gnt_data[164]``, out, M6, 103.104 to 103.136
   ``gnt_data[165]``, out, M6, 103.488 to 103.520
   ``gnt_data[166]``, out, M6, 103.872 to 103.904
   ``gnt_data[167]``, out, M6, 104.256 to 104.288
   ``gnt_data[168]``, out, M6, 104.704 to 104.736
   ``gnt_data[169]``, out, M6, 105.088 to 105.120
   ``gnt_data[170]``, out, M6, 105.472 to 105.504
   ``gnt_data[171]``, out, M6, 105.856 to 105.888
   ``gnt_data[172]``, out, M6, 106.240 to 106.272
   ``gnt_data[173]``, out, M6, 106.624 to 106.656
   ``gnt_data[174]``, out, M6, 107.008 to 107.040
   ``gnt_data[175]``, out, M6, 107.392 to 107.424
   ``gnt_data[176]``, out, M6, 107.776 to 107.808
   ``gnt_data[177]``, out, M6, 108.160 to 108.192
   ``gnt_data[178]``, out, M6, 108.544 to 108.576
   ``gnt_data[179]``, out, M6, 108.928 to 108.960
   ``gnt_data[180]``, out, M6, 109.312 to 109.344
   ``gnt_data[181]``, out, M6, 109.696 to 109.728
   ``gnt_data[182]``, out, M6, 110.080 to 110.112
   ``gnt_data[183]``, out, M6, 110.464 to 110.496
   ``gnt_data[184]``, out, M6, 110.848 to 110.880
   ``gnt_data[185]``, out, M6, 111.232 to 111.264
   ``gnt_data[186]``, out, M6, 111.616 to 111.648
   ``gnt_data[187]``, out, M6, 112.000 to 112.032
   ``gnt_data[188]``, out, M6, 112.384 to 112.416
   ``gnt_data[189]``, out, M6, 112.768 to 112.800
   ``gnt_data[190]``, out, M6, 113.152 to 113.184
   ``gnt_data[191]``, out, M6, 113.536 to 113.568

.. csv-table:: South edge, from west to east
   :header: Port, Direction, Layer, Span (um)

   ``scan_in[32]``, in, M5, 12.000 to 12.024
   ``scan_out[32]``, out, M5, 19.968 to 19.992
   ``scan_in[0]``, in, M5, 35.952 to 35.976
   ``scan_out[0]``, out, M5, 37.968 to 37.992
   ``scan_in[1]``, in, M5, 39.984 to 40.008
   ``scan_out[1]``, out, M5, 42.000 to 42.024
   ``scan_in[2]``, in, M5, 43.968 to 43.992
   ``scan_out[2]``, out, M5, 45.984 to 46.008
   ``scan_in[3]``, in, M5, 48.000 to 48.024
   ``scan_out[3]``, out, M5, 50.016 to 50.040
   ``scan_in[33]``, in, M5, 60.720 to 60.744
   ``scan_out[33]``, out, M5, 68.736 to 68.760
   ``scan_in[4]``, in, M5, 82.464 to 82.488
   ``scan_out[4]``, out, M5, 84.480 to 84.504
   ``scan_in[5]``, in, M5, 86.496 to 86.520
   ``scan_out[5]``, out, M5, 88.464 to 88.488
   ``scan_in[6]``, in, M5, 90.480 to 90.504
   ``scan_out[6]``, out, M5, 92.448 to 92.472
   ``scan_in[7]``, in, M5, 94.464 to 94.488
   ``scan_out[7]``, out, M5, 96.480 to 96.504
   ``scan_in[24]``, in, M5, 128.928 to 128.952
   ``scan_out[24]``, out, M5, 130.944 to 130.968
   ``scan_in[25]``, in, M5, 132.960 to 132.984
   ``scan_out[25]``, out, M5, 134.928 to 134.952
   ``scan_in[26]``, in, M5, 136.944 to 136.968
   ``scan_out[26]``, out, M5, 138.912 to 138.936
   ``scan_in[27]``, in, M5, 140.928 to 140.952
   ``scan_out[27]``, out, M5, 142.944 to 142.968
   ``scan_in[28]``, in, M5, 175.392 to 175.416
   ``scan_out[28]``, out, M5, 177.408 to 177.432
   ``scan_in[29]``, in, M5, 179.424 to 179.448
   ``scan_out[29]``, out, M5, 181.440 to 181.464
   ``scan_in[30]``, in, M5, 183.408 to 183.432
   ``scan_out[30]``, out, M5, 185.424 to 185.448
   ``scan_in[31]``, in, M5, 187.440 to 187.464
   ``scan_out[31]``, out, M5, 189.456 to 189.480
   ``test_mode``, in, M5, 213.456 to 213.480
   ``scan_clk``, in, M5, 214.272 to 214.296
   ``clk``, in, M5, 215.088 to 215.112
   ``rst_n``, in, M5, 215.856 to 215.880
   ``scan_en``, in, M5, 216.672 to 216.696
   ``scan_in[8]``, in, M5, 226.224 to 226.248
   ``scan_out[8]``, out, M5, 228.240 to 228.264
   ``scan_in[9]``, in, M5, 230.256 to 230.280
   ``scan_out[9]``, out, M5, 232.224 to 232.248
   ``scan_in[10]``, in, M5, 234.240 to 234.264
   ``scan_out[10]``, out, M5, 236.208 to 236.232
   ``scan_in[11]``, in, M5, 238.224 to 238.248
   ``scan_out[11]``, out, M5, 240.240 to 240.264
   ``scan_in[34]``, in, M5, 250.992 to 251.016
   ``scan_out[34]``, out, M5, 258.960 to 258.984
   ``scan_in[12]``, in, M5, 272.688 to 272.712
   ``scan_out[12]``, out, M5, 274.704 to 274.728
   ``scan_in[13]``, in, M5, 276.720 to 276.744
   ``scan_out[13]``, out, M5, 278.688 to 278.712
   ``scan_in[14]``, in, M5, 280.704 to 280.728
   ``scan_out[14]``, out, M5, 282.672 to 282.696
   ``scan_in[15]``, in, M5, 284.688 to 284.712
   ``scan_out[15]``, out, M5, 286.704 to 286.728
   ``scan_in[16]``, in, M5, 416.448 to 416.472
   ``scan_out[16]``, out, M5, 418.464 to 418.488
   ``scan_in[17]``, in, M5, 420.480 to 420.504
   ``scan_out[17]``, out, M5, 422.496 to 422.520
   ``scan_in[18]``, in, M5, 424.464 to 424.488
   ``scan_out[18]``, out, M5, 426.480 to 426.504
   ``scan_in[19]``, in, M5, 428.496 to 428.520
   ``scan_out[19]``, out, M5, 430.512 to 430.536
   ``scan_in[20]``, in, M5, 462.960 to 462.984
   ``scan_out[20]``, out, M5, 464.976 to 465.000
   ``scan_in[21]``, in, M5, 466.992 to 467.016
   ``scan_out[21]``, out, M5, 468.960 to 468.984
   ``scan_in[22]``, in, M5, 470.976 to 471.000
   ``scan_out[22]``, out, M5, 472.944 to 472.968
   ``scan_in[23]``, in, M5, 474.960 to 474.984
   ``scan_out[23]``, out, M5, 476.976 to 477.000
   ``scan_in[35]``, in, M5, 534.192 to 534.216
   ``scan_out[35]``, out, M5, 542.160 to 542.184

No pin lies on the north edge.
