.. ==========================================================================
.. pins_ccs_top.rst: pin order of ccs_top
.. ==========================================================================

=================
ccs_top pin order
=================

This file is generated. It was written by ``scripts/pin_order.tcl``
(``make pin-order``) from ``build/ccs_top/9_final.odb`` of run top-50, and is
written again, not edited, when the pins move.

1. Outline
==========

The die of ``ccs_top`` is 415.260 x 394.740 um. Offsets are
measured to the centre of each pin, from the west end of the north and
south edges and from the south end of the east and west edges. The
following table gives the 1,020 signal pins by edge.

===== ==== ======
Edge  Pins Layers
===== ==== ======
north 149  M5, M7
south 0    -
east  548  M4, M6
west  323  M4, M6
===== ==== ======

2. North edge
=============

The following table gives the 149 pins of the north edge in order from
west to east.

===== ===================== ========= ===== ===========
Order Pin                   Direction Layer Offset (um)
===== ===================== ========= ===== ===========
1     ``s_axil_aresetn``    input     M5    177.756
2     ``s_axil_awvalid``    input     M7    177.808
3     ``s_axil_awready``    output    M5    177.900
4     ``s_axil_awaddr[11]`` input     M7    177.936
5     ``s_axil_awaddr[10]`` input     M5    178.044
6     ``s_axil_awaddr[9]``  input     M7    178.064
7     ``s_axil_awaddr[8]``  input     M5    178.140
8     ``s_axil_awaddr[7]``  input     M7    178.192
9     ``s_axil_awaddr[6]``  input     M5    178.284
10    ``s_axil_awaddr[5]``  input     M7    178.320
11    ``s_axil_awaddr[4]``  input     M5    178.428
12    ``s_axil_awaddr[3]``  input     M7    178.448
13    ``s_axil_awaddr[2]``  input     M5    178.524
14    ``s_axil_awaddr[1]``  input     M7    178.576
15    ``s_axil_awaddr[0]``  input     M5    178.668
16    ``s_axil_wvalid``     input     M7    178.704
17    ``s_axil_wready``     output    M5    178.812
18    ``s_axil_wdata[31]``  input     M7    178.832
19    ``s_axil_wdata[30]``  input     M5    178.908
20    ``s_axil_wdata[29]``  input     M7    179.024
21    ``s_axil_wdata[28]``  input     M5    179.052
22    ``s_axil_wdata[27]``  input     M7    179.152
23    ``s_axil_wdata[26]``  input     M5    179.196
24    ``s_axil_wdata[25]``  input     M7    179.280
25    ``s_axil_wdata[24]``  input     M5    179.292
26    ``s_axil_wdata[23]``  input     M7    179.408
27    ``s_axil_wdata[22]``  input     M5    179.436
28    ``s_axil_wdata[21]``  input     M7    179.536
29    ``s_axil_wdata[20]``  input     M5    179.580
30    ``s_axil_wdata[19]``  input     M7    179.664
31    ``s_axil_wdata[18]``  input     M5    179.676
32    ``s_axil_wdata[17]``  input     M7    179.792
33    ``s_axil_wdata[16]``  input     M5    179.820
34    ``s_axil_wdata[15]``  input     M7    179.920
35    ``s_axil_wdata[14]``  input     M5    179.964
36    ``s_axil_wdata[13]``  input     M7    180.048
37    ``s_axil_wdata[12]``  input     M5    180.060
38    ``s_axil_wdata[11]``  input     M7    180.176
39    ``s_axil_wdata[10]``  input     M5    180.204
40    ``s_axil_wdata[9]``   input     M7    180.304
41    ``s_axil_wdata[8]``   input     M5    180.348
42    ``s_axil_wdata[7]``   input     M7    180.432
43    ``s_axil_wdata[6]``   input     M5    180.492
44    ``s_axil_wdata[5]``   input     M7    180.560
45    ``s_axil_wdata[4]``   input     M5    180.588
46    ``s_axil_wdata[3]``   input     M7    180.688
47    ``s_axil_wdata[2]``   input     M5    180.732
48    ``s_axil_wdata[1]``   input     M7    180.816
49    ``s_axil_wdata[0]``   input     M5    180.876
50    ``s_axil_wstrb[3]``   input     M7    180.944
51    ``s_axil_wstrb[2]``   input     M5    180.972
52    ``s_axil_wstrb[1]``   input     M7    181.072
53    ``s_axil_wstrb[0]``   input     M5    181.116
54    ``s_axil_bvalid``     output    M7    181.200
55    ``s_axil_bready``     input     M5    181.260
56    ``s_axil_bresp[1]``   output    M7    181.328
57    ``s_axil_bresp[0]``   output    M5    181.356
58    ``s_axil_arvalid``    input     M7    181.456
59    ``s_axil_arready``    output    M5    181.500
60    ``s_axil_araddr[11]`` input     M7    181.584
61    ``s_axil_araddr[10]`` input     M5    181.644
62    ``s_axil_araddr[9]``  input     M7    181.712
63    ``s_axil_araddr[8]``  input     M5    181.740
64    ``s_axil_araddr[7]``  input     M7    181.840
65    ``s_axil_araddr[6]``  input     M5    181.884
66    ``s_axil_araddr[5]``  input     M7    181.968
67    ``s_axil_araddr[4]``  input     M5    182.028
68    ``s_axil_araddr[3]``  input     M7    182.096
69    ``s_axil_araddr[2]``  input     M5    182.124
70    ``s_axil_araddr[1]``  input     M7    182.224
71    ``s_axil_araddr[0]``  input     M5    182.268
72    ``s_axil_rvalid``     output    M7    182.352
73    ``aclk``              input     M5    182.412
74    ``rst_n``             input     M7    182.480
75    ``clk``               input     M5    182.556
76    ``s_axil_rready``     input     M7    182.608
77    ``s_axil_rdata[31]``  output    M5    182.652
78    ``s_axil_rdata[30]``  output    M7    182.736
79    ``s_axil_rdata[29]``  output    M5    182.796
80    ``s_axil_rdata[28]``  output    M7    182.864
81    ``s_axil_rdata[27]``  output    M5    182.940
82    ``s_axil_rdata[26]``  output    M7    182.992
83    ``s_axil_rdata[25]``  output    M5    183.036
84    ``s_axil_rdata[24]``  output    M7    183.120
85    ``s_axil_rdata[23]``  output    M5    183.180
86    ``s_axil_rdata[22]``  output    M7    183.248
87    ``s_axil_rdata[21]``  output    M5    183.324
88    ``s_axil_rdata[20]``  output    M7    183.376
89    ``s_axil_rdata[19]``  output    M5    183.420
90    ``s_axil_rdata[18]``  output    M7    183.504
91    ``s_axil_rdata[17]``  output    M5    183.564
92    ``s_axil_rdata[16]``  output    M7    183.632
93    ``s_axil_rdata[15]``  output    M5    183.708
94    ``s_axil_rdata[14]``  output    M7    183.760
95    ``s_axil_rdata[13]``  output    M5    183.804
96    ``s_axil_rdata[12]``  output    M7    183.888
97    ``s_axil_rdata[11]``  output    M5    183.948
98    ``s_axil_rdata[10]``  output    M7    184.016
99    ``s_axil_rdata[9]``   output    M5    184.092
100   ``s_axil_rdata[8]``   output    M7    184.144
101   ``s_axil_rdata[7]``   output    M5    184.188
102   ``s_axil_rdata[6]``   output    M7    184.272
103   ``s_axil_rdata[5]``   output    M5    184.332
104   ``s_axil_rdata[4]``   output    M7    184.400
105   ``s_axil_rdata[3]``   output    M5    184.476
106   ``s_axil_rdata[2]``   output    M7    184.528
107   ``s_axil_rdata[1]``   output    M5    184.572
108   ``s_axil_rdata[0]``   output    M7    184.656
109   ``s_axil_rresp[1]``   output    M5    184.716
110   ``s_axil_rresp[0]``   output    M7    184.784
111   ``scan_en``           input     M5    184.860
112   ``scan_in[18]``       input     M7    184.912
113   ``scan_in[17]``       input     M5    185.004
114   ``scan_in[16]``       input     M7    185.040
115   ``scan_in[15]``       input     M5    185.100
116   ``scan_in[14]``       input     M7    185.168
117   ``scan_in[13]``       input     M5    185.244
118   ``scan_in[12]``       input     M7    185.296
119   ``scan_in[11]``       input     M5    185.388
120   ``scan_in[10]``       input     M7    185.424
121   ``scan_in[9]``        input     M5    185.484
122   ``scan_in[8]``        input     M7    185.552
123   ``scan_in[7]``        input     M5    185.628
124   ``scan_in[6]``        input     M7    185.680
125   ``scan_in[5]``        input     M5    185.772
126   ``scan_in[4]``        input     M7    185.808
127   ``scan_in[3]``        input     M5    185.868
128   ``scan_in[2]``        input     M7    185.936
129   ``scan_in[1]``        input     M5    186.012
130   ``scan_in[0]``        input     M7    186.064
131   ``scan_out[18]``      output    M5    186.156
132   ``scan_out[17]``      output    M7    186.192
133   ``scan_out[16]``      output    M5    186.252
134   ``scan_out[15]``      output    M7    186.320
135   ``scan_out[14]``      output    M5    186.396
136   ``scan_out[13]``      output    M7    186.448
137   ``scan_out[12]``      output    M5    186.540
138   ``scan_out[11]``      output    M7    186.576
139   ``scan_out[10]``      output    M5    186.636
140   ``scan_out[9]``       output    M7    186.704
141   ``scan_out[8]``       output    M5    186.780
142   ``scan_out[7]``       output    M7    186.832
143   ``scan_out[6]``       output    M5    186.924
144   ``scan_out[5]``       output    M7    186.960
145   ``scan_out[4]``       output    M5    187.020
146   ``scan_out[3]``       output    M7    187.088
147   ``scan_out[2]``       output    M5    187.164
148   ``scan_out[1]``       output    M7    187.216
149   ``scan_out[0]``       output    M5    187.308
===== ===================== ========= ===== ===========

3. South edge
=============

The south edge has no signal pins.

4. East edge
============

The following table gives the 548 pins of the east edge in order from
south to north.

===== ===================== ========= ===== ===========
Order Pin                   Direction Layer Offset (um)
===== ===================== ========= ===== ===========
1     ``m_axis_tdata[111]`` output    M6    117.328
2     ``m_axis_tdata[110]`` output    M6    117.776
3     ``m_axis_tdata[109]`` output    M6    118.160
4     ``m_axis_tdata[108]`` output    M6    118.544
5     ``m_axis_tdata[107]`` output    M6    118.992
6     ``m_axis_tdata[106]`` output    M6    119.376
7     ``m_axis_tdata[105]`` output    M6    119.760
8     ``m_axis_tdata[104]`` output    M6    120.208
9     ``m_axis_tdata[103]`` output    M6    120.592
10    ``m_axis_tdata[102]`` output    M6    121.040
11    ``m_axis_tdata[101]`` output    M6    121.424
12    ``m_axis_tdata[100]`` output    M6    121.808
13    ``m_axis_tdata[99]``  output    M6    122.256
14    ``m_axis_tdata[98]``  output    M6    122.640
15    ``m_axis_tdata[97]``  output    M6    123.024
16    ``m_axis_tdata[96]``  output    M6    123.472
17    ``m_axis_tdata[95]``  output    M6    123.856
18    ``m_axis_tdata[94]``  output    M6    124.304
19    ``m_axis_tdata[93]``  output    M6    124.688
20    ``m_axis_tdata[92]``  output    M6    125.072
21    ``m_axis_tdata[91]``  output    M6    125.520
22    ``m_axis_tdata[90]``  output    M6    125.904
23    ``m_axis_tdata[89]``  output    M6    126.288
24    ``m_axis_tdata[88]``  output    M6    126.736
25    ``m_axis_tdata[87]``  output    M6    127.120
26    ``m_axis_tdata[86]``  output    M6    127.568
27    ``m_axis_tdata[85]``  output    M6    127.952
28    ``m_axis_tdata[84]``  output    M6    128.336
29    ``m_axis_tdata[83]``  output    M6    128.784
30    ``m_axis_tdata[82]``  output    M6    129.168
31    ``m_axis_tdata[81]``  output    M6    129.616
32    ``m_axis_tdata[80]``  output    M6    130.000
33    ``m_axis_tdata[79]``  output    M6    130.384
34    ``m_axis_tdata[78]``  output    M6    130.832
35    ``m_axis_tdata[77]``  output    M6    131.216
36    ``m_axis_tdata[76]``  output    M6    131.600
37    ``m_axis_tdata[75]``  output    M6    132.048
38    ``m_axis_tdata[74]``  output    M6    132.432
39    ``m_axis_tdata[73]``  output    M6    132.880
40    ``m_axis_tdata[72]``  output    M6    133.264
41    ``m_axis_tdata[71]``  output    M6    133.648
42    ``m_axis_tdata[70]``  output    M6    134.096
43    ``m_axis_tdata[69]``  output    M6    134.480
44    ``m_axis_tdata[68]``  output    M6    134.864
45    ``m_axis_tdata[67]``  output    M6    135.312
46    ``m_axis_tdata[66]``  output    M6    135.696
47    ``m_axis_tdata[65]``  output    M6    136.144
48    ``m_axis_tdata[64]``  output    M6    136.528
49    ``m_axis_tdata[63]``  output    M6    136.912
50    ``m_axis_tdata[62]``  output    M6    137.360
51    ``m_axis_tdata[61]``  output    M6    137.744
52    ``m_axis_tdata[60]``  output    M6    138.128
53    ``m_axis_tdata[59]``  output    M6    138.576
54    ``m_axis_tdata[58]``  output    M6    138.960
55    ``m_axis_tdata[57]``  output    M6    139.408
56    ``m_axis_tdata[56]``  output    M6    139.792
57    ``m_axis_tdata[55]``  output    M6    140.176
58    ``m_axis_tdata[54]``  output    M6    140.624
59    ``m_axis_tdata[53]``  output    M6    141.008
60    ``m_axis_tdata[52]``  output    M6    141.392
61    ``m_axis_tdata[51]``  output    M6    141.840
62    ``m_axis_tdata[50]``  output    M6    142.224
63    ``m_axis_tdata[49]``  output    M6    142.672
64    ``m_axis_tdata[48]``  output    M6    143.056
65    ``m_axis_tdata[47]``  output    M6    143.440
66    ``m_axis_tdata[46]``  output    M6    143.888
67    ``m_axis_tdata[45]``  output    M6    144.272
68    ``m_axis_tdata[44]``  output    M6    144.656
69    ``m_axis_tdata[43]``  output    M6    145.104
70    ``m_axis_tdata[42]``  output    M6    145.488
71    ``m_axis_tdata[41]``  output    M6    145.936
72    ``m_axis_tdata[40]``  output    M6    146.320
73    ``m_axis_tdata[39]``  output    M6    146.704
74    ``m_axis_tdata[38]``  output    M6    147.152
75    ``m_axis_tdata[37]``  output    M6    147.536
76    ``m_axis_tdata[36]``  output    M6    147.984
77    ``m_axis_tdata[35]``  output    M6    148.368
78    ``m_axis_tdata[34]``  output    M6    148.752
79    ``m_axis_tdata[33]``  output    M6    149.200
80    ``m_axis_tdata[32]``  output    M6    149.584
81    ``m_axis_tdata[31]``  output    M6    149.968
82    ``m_axis_tdata[30]``  output    M6    150.416
83    ``m_axis_tdata[29]``  output    M6    150.800
84    ``m_axis_tdata[28]``  output    M6    151.248
85    ``m_axis_tdata[27]``  output    M6    151.632
86    ``m_axis_tdata[26]``  output    M6    152.016
87    ``m_axis_tdata[25]``  output    M6    152.464
88    ``m_axis_tdata[24]``  output    M6    152.848
89    ``m_axis_tdata[23]``  output    M6    153.232
90    ``m_axis_tdata[22]``  output    M6    153.680
91    ``m_axis_tdata[21]``  output    M6    154.064
92    ``m_axis_tdata[20]``  output    M6    154.512
93    ``m_axis_tdata[19]``  output    M6    154.896
94    ``m_axis_tdata[18]``  output    M6    155.280
95    ``m_axis_tdata[17]``  output    M6    155.728
96    ``m_axis_tdata[16]``  output    M6    156.112
97    ``m_axis_tdata[15]``  output    M6    156.496
98    ``m_axis_tdata[14]``  output    M6    156.944
99    ``m_axis_tdata[13]``  output    M6    157.328
100   ``m_axis_tdata[12]``  output    M6    157.776
101   ``m_axis_tdata[11]``  output    M6    158.160
102   ``m_axis_tdata[10]``  output    M6    158.544
103   ``m_axis_tdata[9]``   output    M6    158.992
104   ``m_axis_tdata[8]``   output    M6    159.376
105   ``m_axis_tdata[7]``   output    M6    159.760
106   ``m_axis_tdata[6]``   output    M6    160.208
107   ``m_axis_tdata[5]``   output    M6    160.592
108   ``m_axis_tdata[4]``   output    M6    161.040
109   ``m_axis_tdata[3]``   output    M6    161.424
110   ``m_axis_tdata[2]``   output    M6    161.808
111   ``m_axis_tdata[1]``   output    M6    162.256
112   ``m_axis_tdata[0]``   output    M6    162.640
113   ``m_axis_tkeep[31]``  output    M6    163.024
114   ``m_axis_tkeep[30]``  output    M6    163.472
115   ``m_axis_tkeep[29]``  output    M6    163.856
116   ``m_axis_tkeep[28]``  output    M6    164.304
117   ``m_axis_tkeep[27]``  output    M6    164.688
118   ``m_axis_tkeep[26]``  output    M6    165.072
119   ``m_axis_tkeep[25]``  output    M6    165.520
120   ``m_axis_tkeep[24]``  output    M6    165.904
121   ``m_axis_tkeep[23]``  output    M6    166.288
122   ``m_axis_tkeep[22]``  output    M6    166.736
123   ``m_axis_tkeep[21]``  output    M6    167.120
124   ``m_axis_tkeep[20]``  output    M6    167.568
125   ``m_axis_tkeep[19]``  output    M6    167.952
126   ``m_axis_tkeep[18]``  output    M6    168.336
127   ``m_axis_tkeep[17]``  output    M6    168.784
128   ``m_axis_tkeep[16]``  output    M6    169.168
129   ``m_axis_tkeep[15]``  output    M6    169.616
130   ``m_axis_tkeep[14]``  output    M6    170.000
131   ``m_axis_tkeep[13]``  output    M6    170.384
132   ``m_axis_tkeep[12]``  output    M6    170.832
133   ``m_axis_tkeep[11]``  output    M6    171.216
134   ``m_axis_tkeep[10]``  output    M6    171.600
135   ``m_axis_tkeep[9]``   output    M6    172.048
136   ``m_axis_tkeep[8]``   output    M6    172.432
137   ``m_axis_tkeep[7]``   output    M6    172.880
138   ``m_axis_tkeep[6]``   output    M6    173.264
139   ``m_axis_tkeep[5]``   output    M6    173.648
140   ``m_axis_tkeep[4]``   output    M6    174.096
141   ``m_axis_tkeep[3]``   output    M6    174.480
142   ``m_axis_tkeep[2]``   output    M6    174.864
143   ``m_axis_tkeep[1]``   output    M6    175.312
144   ``m_axis_tkeep[0]``   output    M6    175.696
145   ``m_axis_tvalid``     output    M6    176.144
146   ``m_axis_tready``     input     M6    176.528
147   ``m_axis_tlast``      output    M6    176.912
148   ``trc_out_valid``     output    M4    177.228
149   ``trc_out_data[255]`` output    M6    177.360
150   ``trc_out_data[254]`` output    M4    177.516
151   ``trc_out_data[253]`` output    M6    177.680
152   ``trc_out_data[252]`` output    M4    177.852
153   ``trc_out_data[251]`` output    M6    178.000
154   ``trc_out_data[250]`` output    M4    178.140
155   ``trc_out_data[249]`` output    M6    178.320
156   ``trc_out_data[248]`` output    M4    178.476
157   ``trc_out_data[247]`` output    M6    178.640
158   ``trc_out_data[246]`` output    M4    178.764
159   ``trc_out_data[245]`` output    M6    178.960
160   ``trc_out_data[244]`` output    M4    179.100
161   ``trc_out_data[243]`` output    M6    179.280
162   ``trc_out_data[242]`` output    M4    179.436
163   ``trc_out_data[241]`` output    M6    179.600
164   ``trc_out_data[240]`` output    M4    179.724
165   ``trc_out_data[239]`` output    M6    179.920
166   ``trc_out_data[238]`` output    M4    180.060
167   ``trc_out_data[237]`` output    M6    180.240
168   ``trc_out_data[236]`` output    M4    180.348
169   ``trc_out_data[235]`` output    M6    180.496
170   ``trc_out_data[234]`` output    M4    180.684
171   ``trc_out_data[233]`` output    M6    180.816
172   ``trc_out_data[232]`` output    M4    180.972
173   ``trc_out_data[231]`` output    M6    181.136
174   ``trc_out_data[230]`` output    M4    181.308
175   ``trc_out_data[229]`` output    M6    181.456
176   ``trc_out_data[228]`` output    M4    181.644
177   ``trc_out_data[227]`` output    M6    181.776
178   ``trc_out_data[226]`` output    M4    181.932
179   ``trc_out_data[225]`` output    M6    182.096
180   ``trc_out_data[224]`` output    M4    182.268
181   ``trc_out_data[223]`` output    M6    182.416
182   ``trc_out_data[222]`` output    M4    182.556
183   ``trc_out_data[221]`` output    M6    182.736
184   ``trc_out_data[220]`` output    M4    182.892
185   ``trc_out_data[219]`` output    M6    183.056
186   ``trc_out_data[218]`` output    M4    183.180
187   ``trc_out_data[217]`` output    M6    183.376
188   ``trc_out_data[216]`` output    M4    183.516
189   ``trc_out_data[215]`` output    M6    183.696
190   ``trc_out_data[214]`` output    M4    183.804
191   ``trc_out_data[213]`` output    M6    184.016
192   ``trc_out_data[212]`` output    M4    184.140
193   ``trc_out_data[211]`` output    M6    184.336
194   ``trc_out_data[210]`` output    M4    184.476
195   ``trc_out_data[209]`` output    M6    184.592
196   ``trc_out_data[208]`` output    M4    184.764
197   ``trc_out_data[207]`` output    M6    184.912
198   ``trc_out_data[206]`` output    M4    185.100
199   ``trc_out_data[205]`` output    M6    185.232
200   ``trc_out_data[204]`` output    M4    185.388
201   ``trc_out_data[203]`` output    M6    185.552
202   ``trc_out_data[202]`` output    M4    185.724
203   ``trc_out_data[201]`` output    M6    185.872
204   ``trc_out_data[200]`` output    M4    186.012
205   ``trc_out_data[199]`` output    M6    186.192
206   ``trc_out_data[198]`` output    M4    186.348
207   ``trc_out_data[197]`` output    M6    186.512
208   ``trc_out_data[196]`` output    M4    186.684
209   ``trc_out_data[195]`` output    M6    186.832
210   ``trc_out_data[194]`` output    M4    186.972
211   ``trc_out_data[193]`` output    M6    187.152
212   ``trc_out_data[192]`` output    M4    187.308
213   ``trc_out_data[191]`` output    M6    187.472
214   ``trc_out_data[190]`` output    M4    187.596
215   ``trc_out_data[189]`` output    M6    187.792
216   ``trc_out_data[188]`` output    M4    187.932
217   ``trc_out_data[187]`` output    M6    188.112
218   ``trc_out_data[186]`` output    M4    188.220
219   ``trc_out_data[185]`` output    M6    188.432
220   ``trc_out_data[184]`` output    M4    188.556
221   ``trc_out_data[183]`` output    M6    188.688
222   ``trc_out_data[182]`` output    M4    188.892
223   ``trc_out_data[181]`` output    M6    189.008
224   ``trc_out_data[180]`` output    M4    189.180
225   ``trc_out_data[179]`` output    M6    189.328
226   ``trc_out_data[178]`` output    M4    189.516
227   ``trc_out_data[177]`` output    M6    189.648
228   ``trc_out_data[176]`` output    M4    189.804
229   ``trc_out_data[175]`` output    M6    189.968
230   ``trc_out_data[174]`` output    M4    190.140
231   ``trc_out_data[173]`` output    M6    190.288
232   ``trc_out_data[172]`` output    M4    190.428
233   ``trc_out_data[171]`` output    M6    190.608
234   ``trc_out_data[170]`` output    M4    190.764
235   ``trc_out_data[169]`` output    M6    190.928
236   ``trc_out_data[168]`` output    M4    191.052
237   ``trc_out_data[167]`` output    M6    191.248
238   ``trc_out_data[166]`` output    M4    191.388
239   ``trc_out_data[165]`` output    M6    191.568
240   ``trc_out_data[164]`` output    M4    191.724
241   ``trc_out_data[163]`` output    M6    191.888
242   ``trc_out_data[162]`` output    M4    192.012
243   ``trc_out_data[161]`` output    M6    192.208
244   ``trc_out_data[160]`` output    M4    192.348
245   ``trc_out_data[159]`` output    M6    192.528
246   ``trc_out_data[158]`` output    M4    192.636
247   ``trc_out_data[157]`` output    M6    192.784
248   ``trc_out_data[156]`` output    M4    192.972
249   ``trc_out_data[155]`` output    M6    193.104
250   ``trc_out_data[154]`` output    M4    193.260
251   ``trc_out_data[153]`` output    M6    193.424
252   ``trc_out_data[152]`` output    M4    193.596
253   ``trc_out_data[151]`` output    M6    193.744
254   ``trc_out_data[150]`` output    M4    193.932
255   ``trc_out_data[149]`` output    M6    194.064
256   ``trc_out_data[148]`` output    M4    194.220
257   ``trc_out_data[147]`` output    M6    194.384
258   ``trc_out_data[146]`` output    M4    194.556
259   ``trc_out_data[145]`` output    M6    194.704
260   ``trc_out_data[144]`` output    M4    194.844
261   ``trc_out_data[143]`` output    M6    195.024
262   ``trc_out_data[142]`` output    M4    195.180
263   ``trc_out_data[141]`` output    M6    195.344
264   ``trc_out_data[140]`` output    M4    195.468
265   ``trc_out_data[139]`` output    M6    195.664
266   ``trc_out_data[138]`` output    M4    195.804
267   ``trc_out_data[137]`` output    M6    195.984
268   ``trc_out_data[136]`` output    M4    196.140
269   ``trc_out_data[135]`` output    M6    196.304
270   ``trc_out_data[134]`` output    M4    196.428
271   ``trc_out_data[133]`` output    M6    196.624
272   ``trc_out_data[132]`` output    M4    196.764
273   ``trc_out_data[131]`` output    M6    196.944
274   ``trc_out_data[130]`` output    M4    197.052
275   ``trc_out_data[129]`` output    M6    197.200
276   ``trc_out_data[128]`` output    M4    197.388
277   ``trc_out_data[127]`` output    M6    197.520
278   ``trc_out_data[126]`` output    M4    197.676
279   ``trc_out_data[125]`` output    M6    197.840
280   ``trc_out_data[124]`` output    M4    198.012
281   ``trc_out_data[123]`` output    M6    198.160
282   ``trc_out_data[122]`` output    M4    198.348
283   ``trc_out_data[121]`` output    M6    198.480
284   ``trc_out_data[120]`` output    M4    198.636
285   ``trc_out_data[119]`` output    M6    198.800
286   ``trc_out_data[118]`` output    M4    198.972
287   ``trc_out_data[117]`` output    M6    199.120
288   ``trc_out_data[116]`` output    M4    199.260
289   ``trc_out_data[115]`` output    M6    199.440
290   ``trc_out_data[114]`` output    M4    199.596
291   ``trc_out_data[113]`` output    M6    199.760
292   ``trc_out_data[112]`` output    M4    199.884
293   ``trc_out_data[111]`` output    M6    200.080
294   ``trc_out_data[110]`` output    M4    200.220
295   ``trc_out_data[109]`` output    M6    200.400
296   ``trc_out_data[108]`` output    M4    200.508
297   ``trc_out_data[107]`` output    M6    200.720
298   ``trc_out_data[106]`` output    M4    200.844
299   ``trc_out_data[105]`` output    M6    201.040
300   ``trc_out_data[104]`` output    M4    201.180
301   ``trc_out_data[103]`` output    M6    201.296
302   ``trc_out_data[102]`` output    M4    201.468
303   ``trc_out_data[101]`` output    M6    201.616
304   ``trc_out_data[100]`` output    M4    201.804
305   ``trc_out_data[99]``  output    M6    201.936
306   ``trc_out_data[98]``  output    M4    202.092
307   ``trc_out_data[97]``  output    M6    202.256
308   ``trc_out_data[96]``  output    M4    202.428
309   ``trc_out_data[95]``  output    M6    202.576
310   ``trc_out_data[94]``  output    M4    202.716
311   ``trc_out_data[93]``  output    M6    202.896
312   ``trc_out_data[92]``  output    M4    203.052
313   ``trc_out_data[91]``  output    M6    203.216
314   ``trc_out_data[90]``  output    M4    203.388
315   ``trc_out_data[89]``  output    M6    203.536
316   ``trc_out_data[88]``  output    M4    203.676
317   ``trc_out_data[87]``  output    M6    203.856
318   ``trc_out_data[86]``  output    M4    204.012
319   ``trc_out_data[85]``  output    M6    204.176
320   ``trc_out_data[84]``  output    M4    204.300
321   ``trc_out_data[83]``  output    M6    204.496
322   ``trc_out_data[82]``  output    M4    204.636
323   ``trc_out_data[81]``  output    M6    204.816
324   ``trc_out_data[80]``  output    M4    204.924
325   ``trc_out_data[79]``  output    M6    205.136
326   ``trc_out_data[78]``  output    M4    205.260
327   ``trc_out_data[77]``  output    M6    205.392
328   ``trc_out_data[76]``  output    M4    205.596
329   ``trc_out_data[75]``  output    M6    205.712
330   ``trc_out_data[74]``  output    M4    205.884
331   ``trc_out_data[73]``  output    M6    206.032
332   ``trc_out_data[72]``  output    M4    206.220
333   ``trc_out_data[71]``  output    M6    206.352
334   ``trc_out_data[70]``  output    M4    206.508
335   ``trc_out_data[69]``  output    M6    206.672
336   ``trc_out_data[68]``  output    M4    206.844
337   ``trc_out_data[67]``  output    M6    206.992
338   ``trc_out_data[66]``  output    M4    207.132
339   ``trc_out_data[65]``  output    M6    207.312
340   ``trc_out_data[64]``  output    M4    207.468
341   ``trc_out_data[63]``  output    M6    207.632
342   ``trc_out_data[62]``  output    M4    207.756
343   ``trc_out_data[61]``  output    M6    207.952
344   ``trc_out_data[60]``  output    M4    208.092
345   ``trc_out_data[59]``  output    M6    208.272
346   ``trc_out_data[58]``  output    M4    208.428
347   ``trc_out_data[57]``  output    M6    208.592
348   ``trc_out_data[56]``  output    M4    208.716
349   ``trc_out_data[55]``  output    M6    208.912
350   ``trc_out_data[54]``  output    M4    209.052
351   ``trc_out_data[53]``  output    M6    209.232
352   ``trc_out_data[52]``  output    M4    209.340
353   ``trc_out_data[51]``  output    M6    209.552
354   ``trc_out_data[50]``  output    M4    209.676
355   ``trc_out_data[49]``  output    M6    209.808
356   ``trc_out_data[48]``  output    M4    209.964
357   ``trc_out_data[47]``  output    M6    210.128
358   ``trc_out_data[46]``  output    M4    210.300
359   ``trc_out_data[45]``  output    M6    210.448
360   ``trc_out_data[44]``  output    M4    210.636
361   ``trc_out_data[43]``  output    M6    210.768
362   ``trc_out_data[42]``  output    M4    210.924
363   ``trc_out_data[41]``  output    M6    211.088
364   ``trc_out_data[40]``  output    M4    211.260
365   ``trc_out_data[39]``  output    M6    211.408
366   ``trc_out_data[38]``  output    M4    211.548
367   ``trc_out_data[37]``  output    M6    211.728
368   ``trc_out_data[36]``  output    M4    211.884
369   ``trc_out_data[35]``  output    M6    212.048
370   ``trc_out_data[34]``  output    M4    212.172
371   ``trc_out_data[33]``  output    M6    212.368
372   ``trc_out_data[32]``  output    M4    212.508
373   ``trc_out_data[31]``  output    M6    212.688
374   ``trc_out_data[30]``  output    M4    212.844
375   ``trc_out_data[29]``  output    M6    213.008
376   ``trc_out_data[28]``  output    M4    213.132
377   ``trc_out_data[27]``  output    M6    213.328
378   ``trc_out_data[26]``  output    M4    213.468
379   ``trc_out_data[25]``  output    M6    213.648
380   ``trc_out_data[24]``  output    M4    213.756
381   ``trc_out_data[23]``  output    M6    213.904
382   ``trc_out_data[22]``  output    M4    214.092
383   ``trc_out_data[21]``  output    M6    214.224
384   ``trc_out_data[20]``  output    M4    214.380
385   ``trc_out_data[19]``  output    M6    214.544
386   ``trc_out_data[18]``  output    M4    214.716
387   ``trc_out_data[17]``  output    M6    214.864
388   ``trc_out_data[16]``  output    M4    215.052
389   ``trc_out_data[15]``  output    M6    215.184
390   ``trc_out_data[14]``  output    M4    215.340
391   ``trc_out_data[13]``  output    M6    215.504
392   ``trc_out_data[12]``  output    M4    215.676
393   ``trc_out_data[11]``  output    M6    215.824
394   ``trc_out_data[10]``  output    M4    215.964
395   ``trc_out_data[9]``   output    M6    216.144
396   ``trc_out_data[8]``   output    M4    216.300
397   ``trc_out_data[7]``   output    M6    216.464
398   ``trc_out_data[6]``   output    M4    216.588
399   ``trc_out_data[5]``   output    M6    216.784
400   ``trc_out_data[4]``   output    M4    216.924
401   ``trc_out_data[3]``   output    M6    217.104
402   ``trc_out_data[2]``   output    M4    217.212
403   ``trc_out_data[1]``   output    M6    217.424
404   ``trc_out_data[0]``   output    M4    217.548
405   ``m_axis_tdata[255]`` output    M6    217.872
406   ``m_axis_tdata[254]`` output    M6    218.256
407   ``m_axis_tdata[253]`` output    M6    218.704
408   ``m_axis_tdata[252]`` output    M6    219.088
409   ``m_axis_tdata[251]`` output    M6    219.536
410   ``m_axis_tdata[250]`` output    M6    219.920
411   ``m_axis_tdata[249]`` output    M6    220.368
412   ``m_axis_tdata[248]`` output    M6    220.752
413   ``m_axis_tdata[247]`` output    M6    221.200
414   ``m_axis_tdata[246]`` output    M6    221.584
415   ``m_axis_tdata[245]`` output    M6    222.032
416   ``m_axis_tdata[244]`` output    M6    222.416
417   ``m_axis_tdata[243]`` output    M6    222.864
418   ``m_axis_tdata[242]`` output    M6    223.248
419   ``m_axis_tdata[241]`` output    M6    223.696
420   ``m_axis_tdata[240]`` output    M6    224.080
421   ``m_axis_tdata[239]`` output    M6    224.528
422   ``m_axis_tdata[238]`` output    M6    224.912
423   ``m_axis_tdata[237]`` output    M6    225.360
424   ``m_axis_tdata[236]`` output    M6    225.744
425   ``m_axis_tdata[235]`` output    M6    226.192
426   ``m_axis_tdata[234]`` output    M6    226.576
427   ``m_axis_tdata[233]`` output    M6    227.024
428   ``m_axis_tdata[232]`` output    M6    227.408
429   ``m_axis_tdata[231]`` output    M6    227.856
430   ``m_axis_tdata[230]`` output    M6    228.240
431   ``m_axis_tdata[229]`` output    M6    228.688
432   ``m_axis_tdata[228]`` output    M6    229.072
433   ``m_axis_tdata[227]`` output    M6    229.520
434   ``m_axis_tdata[226]`` output    M6    229.904
435   ``m_axis_tdata[225]`` output    M6    230.352
436   ``m_axis_tdata[224]`` output    M6    230.736
437   ``m_axis_tdata[223]`` output    M6    231.184
438   ``m_axis_tdata[222]`` output    M6    231.568
439   ``m_axis_tdata[221]`` output    M6    232.016
440   ``m_axis_tdata[220]`` output    M6    232.400
441   ``m_axis_tdata[219]`` output    M6    232.848
442   ``m_axis_tdata[218]`` output    M6    233.232
443   ``m_axis_tdata[217]`` output    M6    233.680
444   ``m_axis_tdata[216]`` output    M6    234.064
445   ``m_axis_tdata[215]`` output    M6    234.512
446   ``m_axis_tdata[214]`` output    M6    234.896
447   ``m_axis_tdata[213]`` output    M6    235.344
448   ``m_axis_tdata[212]`` output    M6    235.792
449   ``m_axis_tdata[211]`` output    M6    236.176
450   ``m_axis_tdata[210]`` output    M6    236.624
451   ``m_axis_tdata[209]`` output    M6    237.008
452   ``m_axis_tdata[208]`` output    M6    237.456
453   ``m_axis_tdata[207]`` output    M6    237.840
454   ``m_axis_tdata[206]`` output    M6    238.288
455   ``m_axis_tdata[205]`` output    M6    238.672
456   ``m_axis_tdata[204]`` output    M6    239.120
457   ``m_axis_tdata[203]`` output    M6    239.504
458   ``m_axis_tdata[202]`` output    M6    239.952
459   ``m_axis_tdata[201]`` output    M6    240.336
460   ``m_axis_tdata[200]`` output    M6    240.784
461   ``m_axis_tdata[199]`` output    M6    241.168
462   ``m_axis_tdata[198]`` output    M6    241.616
463   ``m_axis_tdata[197]`` output    M6    242.000
464   ``m_axis_tdata[196]`` output    M6    242.448
465   ``m_axis_tdata[195]`` output    M6    242.832
466   ``m_axis_tdata[194]`` output    M6    243.280
467   ``m_axis_tdata[193]`` output    M6    243.664
468   ``m_axis_tdata[192]`` output    M6    244.112
469   ``m_axis_tdata[191]`` output    M6    244.496
470   ``m_axis_tdata[190]`` output    M6    244.944
471   ``m_axis_tdata[189]`` output    M6    245.328
472   ``m_axis_tdata[188]`` output    M6    245.776
473   ``m_axis_tdata[187]`` output    M6    246.160
474   ``m_axis_tdata[186]`` output    M6    246.608
475   ``m_axis_tdata[185]`` output    M6    246.992
476   ``m_axis_tdata[184]`` output    M6    247.440
477   ``m_axis_tdata[183]`` output    M6    247.824
478   ``m_axis_tdata[182]`` output    M6    248.272
479   ``m_axis_tdata[181]`` output    M6    248.656
480   ``m_axis_tdata[180]`` output    M6    249.104
481   ``m_axis_tdata[179]`` output    M6    249.488
482   ``m_axis_tdata[178]`` output    M6    249.936
483   ``m_axis_tdata[177]`` output    M6    250.320
484   ``m_axis_tdata[176]`` output    M6    250.768
485   ``m_axis_tdata[175]`` output    M6    251.152
486   ``m_axis_tdata[174]`` output    M6    251.600
487   ``m_axis_tdata[173]`` output    M6    251.984
488   ``m_axis_tdata[172]`` output    M6    252.432
489   ``m_axis_tdata[171]`` output    M6    252.816
490   ``m_axis_tdata[170]`` output    M6    253.264
491   ``m_axis_tdata[169]`` output    M6    253.648
492   ``m_axis_tdata[168]`` output    M6    254.096
493   ``m_axis_tdata[167]`` output    M6    254.480
494   ``m_axis_tdata[166]`` output    M6    254.928
495   ``m_axis_tdata[165]`` output    M6    255.376
496   ``m_axis_tdata[164]`` output    M6    255.760
497   ``m_axis_tdata[163]`` output    M6    256.208
498   ``m_axis_tdata[162]`` output    M6    256.592
499   ``m_axis_tdata[161]`` output    M6    257.040
500   ``m_axis_tdata[160]`` output    M6    257.424
501   ``m_axis_tdata[159]`` output    M6    257.872
502   ``m_axis_tdata[158]`` output    M6    258.256
503   ``m_axis_tdata[157]`` output    M6    258.704
504   ``m_axis_tdata[156]`` output    M6    259.088
505   ``m_axis_tdata[155]`` output    M6    259.536
506   ``m_axis_tdata[154]`` output    M6    259.920
507   ``m_axis_tdata[153]`` output    M6    260.368
508   ``m_axis_tdata[152]`` output    M6    260.752
509   ``m_axis_tdata[151]`` output    M6    261.200
510   ``m_axis_tdata[150]`` output    M6    261.584
511   ``m_axis_tdata[149]`` output    M6    262.032
512   ``m_axis_tdata[148]`` output    M6    262.416
513   ``m_axis_tdata[147]`` output    M6    262.864
514   ``m_axis_tdata[146]`` output    M6    263.248
515   ``m_axis_tdata[145]`` output    M6    263.696
516   ``m_axis_tdata[144]`` output    M6    264.080
517   ``m_axis_tdata[143]`` output    M6    264.528
518   ``m_axis_tdata[142]`` output    M6    264.912
519   ``m_axis_tdata[141]`` output    M6    265.360
520   ``m_axis_tdata[140]`` output    M6    265.744
521   ``m_axis_tdata[139]`` output    M6    266.192
522   ``m_axis_tdata[138]`` output    M6    266.576
523   ``m_axis_tdata[137]`` output    M6    267.024
524   ``m_axis_tdata[136]`` output    M6    267.408
525   ``m_axis_tdata[135]`` output    M6    267.856
526   ``m_axis_tdata[134]`` output    M6    268.240
527   ``m_axis_tdata[133]`` output    M6    268.688
528   ``m_axis_tdata[132]`` output    M6    269.072
529   ``m_axis_tdata[131]`` output    M6    269.520
530   ``m_axis_tdata[130]`` output    M6    269.904
531   ``m_axis_tdata[129]`` output    M6    270.352
532   ``m_axis_tdata[128]`` output    M6    270.736
533   ``m_axis_tdata[127]`` output    M6    271.184
534   ``m_axis_tdata[126]`` output    M6    271.568
535   ``m_axis_tdata[125]`` output    M6    272.016
536   ``m_axis_tdata[124]`` output    M6    272.400
537   ``m_axis_tdata[123]`` output    M6    272.848
538   ``m_axis_tdata[122]`` output    M6    273.232
539   ``m_axis_tdata[121]`` output    M6    273.680
540   ``m_axis_tdata[120]`` output    M6    274.064
541   ``m_axis_tdata[119]`` output    M6    274.512
542   ``m_axis_tdata[118]`` output    M6    274.896
543   ``m_axis_tdata[117]`` output    M6    275.344
544   ``m_axis_tdata[116]`` output    M6    275.792
545   ``m_axis_tdata[115]`` output    M6    276.176
546   ``m_axis_tdata[114]`` output    M6    276.624
547   ``m_axis_tdata[113]`` output    M6    277.008
548   ``m_axis_tdata[112]`` output    M6    277.456
===== ===================== ========= ===== ===========

5. West edge
============

The following table gives the 323 pins of the west edge in order from
south to north.

===== ==================== ========= ===== ===========
Order Pin                  Direction Layer Offset (um)
===== ==================== ========= ===== ===========
1     ``trc_in_valid``     input     M4    177.180
2     ``trc_in_data[255]`` input     M6    177.296
3     ``trc_in_data[254]`` input     M4    177.420
4     ``trc_in_data[253]`` input     M6    177.552
5     ``trc_in_data[252]`` input     M4    177.708
6     ``trc_in_data[251]`` input     M6    177.808
7     ``trc_in_data[250]`` input     M4    177.948
8     ``trc_in_data[249]`` input     M6    178.064
9     ``trc_in_data[248]`` input     M4    178.188
10    ``trc_in_data[247]`` input     M6    178.320
11    ``trc_in_data[246]`` input     M4    178.428
12    ``trc_in_data[245]`` input     M6    178.576
13    ``trc_in_data[244]`` input     M4    178.716
14    ``trc_in_data[243]`` input     M6    178.832
15    ``trc_in_data[242]`` input     M4    178.956
16    ``trc_in_data[241]`` input     M6    179.088
17    ``trc_in_data[240]`` input     M4    179.196
18    ``trc_in_data[239]`` input     M6    179.344
19    ``trc_in_data[238]`` input     M4    179.436
20    ``trc_in_data[237]`` input     M6    179.600
21    ``trc_in_data[236]`` input     M4    179.676
22    ``trc_in_data[235]`` input     M6    179.856
23    ``trc_in_data[234]`` input     M4    179.964
24    ``trc_in_data[233]`` input     M6    180.112
25    ``trc_in_data[232]`` input     M4    180.204
26    ``trc_in_data[231]`` input     M6    180.304
27    ``trc_in_data[230]`` input     M4    180.444
28    ``trc_in_data[229]`` input     M6    180.560
29    ``trc_in_data[228]`` input     M4    180.684
30    ``trc_in_data[227]`` input     M6    180.816
31    ``trc_in_data[226]`` input     M4    180.972
32    ``trc_in_data[225]`` input     M6    181.072
33    ``trc_in_data[224]`` input     M4    181.212
34    ``trc_in_data[223]`` input     M6    181.328
35    ``trc_in_data[222]`` input     M4    181.452
36    ``trc_in_data[221]`` input     M6    181.584
37    ``trc_in_data[220]`` input     M4    181.692
38    ``trc_in_data[219]`` input     M6    181.840
39    ``trc_in_data[218]`` input     M4    181.980
40    ``trc_in_data[217]`` input     M6    182.096
41    ``trc_in_data[216]`` input     M4    182.220
42    ``trc_in_data[215]`` input     M6    182.352
43    ``trc_in_data[214]`` input     M4    182.460
44    ``trc_in_data[213]`` input     M6    182.608
45    ``trc_in_data[212]`` input     M4    182.700
46    ``trc_in_data[211]`` input     M6    182.864
47    ``trc_in_data[210]`` input     M4    182.940
48    ``trc_in_data[209]`` input     M6    183.120
49    ``trc_in_data[208]`` input     M4    183.228
50    ``trc_in_data[207]`` input     M6    183.312
51    ``trc_in_data[206]`` input     M4    183.468
52    ``trc_in_data[205]`` input     M6    183.568
53    ``trc_in_data[204]`` input     M4    183.708
54    ``trc_in_data[203]`` input     M6    183.824
55    ``trc_in_data[202]`` input     M4    183.948
56    ``trc_in_data[201]`` input     M6    184.080
57    ``trc_in_data[200]`` input     M4    184.236
58    ``trc_in_data[199]`` input     M6    184.336
59    ``trc_in_data[198]`` input     M4    184.476
60    ``trc_in_data[197]`` input     M6    184.592
61    ``trc_in_data[196]`` input     M4    184.716
62    ``trc_in_data[195]`` input     M6    184.848
63    ``trc_in_data[194]`` input     M4    184.956
64    ``trc_in_data[193]`` input     M6    185.104
65    ``trc_in_data[192]`` input     M4    185.196
66    ``trc_in_data[191]`` input     M6    185.360
67    ``trc_in_data[190]`` input     M4    185.484
68    ``trc_in_data[189]`` input     M6    185.616
69    ``trc_in_data[188]`` input     M4    185.724
70    ``trc_in_data[187]`` input     M6    185.872
71    ``trc_in_data[186]`` input     M4    185.964
72    ``trc_in_data[185]`` input     M6    186.128
73    ``trc_in_data[184]`` input     M4    186.204
74    ``trc_in_data[183]`` input     M6    186.320
75    ``trc_in_data[182]`` input     M4    186.492
76    ``trc_in_data[181]`` input     M6    186.576
77    ``trc_in_data[180]`` input     M4    186.732
78    ``trc_in_data[179]`` input     M6    186.832
79    ``trc_in_data[178]`` input     M4    186.972
80    ``trc_in_data[177]`` input     M6    187.088
81    ``trc_in_data[176]`` input     M4    187.212
82    ``trc_in_data[175]`` input     M6    187.344
83    ``trc_in_data[174]`` input     M4    187.452
84    ``trc_in_data[173]`` input     M6    187.600
85    ``trc_in_data[172]`` input     M4    187.740
86    ``trc_in_data[171]`` input     M6    187.856
87    ``trc_in_data[170]`` input     M4    187.980
88    ``trc_in_data[169]`` input     M6    188.112
89    ``trc_in_data[168]`` input     M4    188.220
90    ``trc_in_data[167]`` input     M6    188.368
91    ``trc_in_data[166]`` input     M4    188.460
92    ``trc_in_data[165]`` input     M6    188.624
93    ``trc_in_data[164]`` input     M4    188.748
94    ``trc_in_data[163]`` input     M6    188.880
95    ``trc_in_data[162]`` input     M4    188.988
96    ``trc_in_data[161]`` input     M6    189.136
97    ``trc_in_data[160]`` input     M4    189.228
98    ``trc_in_data[159]`` input     M6    189.392
99    ``trc_in_data[158]`` input     M4    189.468
100   ``trc_in_data[157]`` input     M6    189.584
101   ``trc_in_data[156]`` input     M4    189.708
102   ``trc_in_data[155]`` input     M6    189.840
103   ``trc_in_data[154]`` input     M4    189.996
104   ``trc_in_data[153]`` input     M6    190.096
105   ``trc_in_data[152]`` input     M4    190.236
106   ``trc_in_data[151]`` input     M6    190.352
107   ``trc_in_data[150]`` input     M4    190.476
108   ``trc_in_data[149]`` input     M6    190.608
109   ``trc_in_data[148]`` input     M4    190.716
110   ``trc_in_data[147]`` input     M6    190.864
111   ``trc_in_data[146]`` input     M4    191.004
112   ``trc_in_data[145]`` input     M6    191.120
113   ``trc_in_data[144]`` input     M4    191.244
114   ``trc_in_data[143]`` input     M6    191.376
115   ``trc_in_data[142]`` input     M4    191.484
116   ``trc_in_data[141]`` input     M6    191.632
117   ``trc_in_data[140]`` input     M4    191.724
118   ``trc_in_data[139]`` input     M6    191.888
119   ``trc_in_data[138]`` input     M4    191.964
120   ``trc_in_data[137]`` input     M6    192.144
121   ``trc_in_data[136]`` input     M4    192.252
122   ``trc_in_data[135]`` input     M6    192.400
123   ``trc_in_data[134]`` input     M4    192.492
124   ``trc_in_data[133]`` input     M6    192.592
125   ``trc_in_data[132]`` input     M4    192.732
126   ``trc_in_data[131]`` input     M6    192.848
127   ``trc_in_data[130]`` input     M4    192.972
128   ``trc_in_data[129]`` input     M6    193.104
129   ``trc_in_data[128]`` input     M4    193.260
130   ``trc_in_data[127]`` input     M6    193.360
131   ``trc_in_data[126]`` input     M4    193.500
132   ``trc_in_data[125]`` input     M6    193.616
133   ``trc_in_data[124]`` input     M4    193.740
134   ``trc_in_data[123]`` input     M6    193.872
135   ``trc_in_data[122]`` input     M4    193.980
136   ``trc_in_data[121]`` input     M6    194.128
137   ``trc_in_data[120]`` input     M4    194.268
138   ``trc_in_data[119]`` input     M6    194.384
139   ``trc_in_data[118]`` input     M4    194.508
140   ``trc_in_data[117]`` input     M6    194.640
141   ``trc_in_data[116]`` input     M4    194.748
142   ``trc_in_data[115]`` input     M6    194.896
143   ``trc_in_data[114]`` input     M4    194.988
144   ``trc_in_data[113]`` input     M6    195.152
145   ``trc_in_data[112]`` input     M4    195.228
146   ``trc_in_data[111]`` input     M6    195.408
147   ``trc_in_data[110]`` input     M4    195.516
148   ``trc_in_data[109]`` input     M6    195.600
149   ``trc_in_data[108]`` input     M4    195.756
150   ``trc_in_data[107]`` input     M6    195.856
151   ``trc_in_data[106]`` input     M4    195.996
152   ``trc_in_data[105]`` input     M6    196.112
153   ``trc_in_data[104]`` input     M4    196.236
154   ``trc_in_data[103]`` input     M6    196.368
155   ``trc_in_data[102]`` input     M4    196.524
156   ``trc_in_data[101]`` input     M6    196.624
157   ``trc_in_data[100]`` input     M4    196.764
158   ``trc_in_data[99]``  input     M6    196.880
159   ``trc_in_data[98]``  input     M4    197.004
160   ``trc_in_data[97]``  input     M6    197.136
161   ``trc_in_data[96]``  input     M4    197.244
162   ``trc_in_data[95]``  input     M6    197.392
163   ``trc_in_data[94]``  input     M4    197.484
164   ``trc_in_data[93]``  input     M6    197.648
165   ``trc_in_data[92]``  input     M4    197.772
166   ``trc_in_data[91]``  input     M6    197.904
167   ``trc_in_data[90]``  input     M4    198.012
168   ``trc_in_data[89]``  input     M6    198.160
169   ``trc_in_data[88]``  input     M4    198.252
170   ``trc_in_data[87]``  input     M6    198.416
171   ``trc_in_data[86]``  input     M4    198.492
172   ``trc_in_data[85]``  input     M6    198.608
173   ``trc_in_data[84]``  input     M4    198.780
174   ``trc_in_data[83]``  input     M6    198.864
175   ``trc_in_data[82]``  input     M4    199.020
176   ``trc_in_data[81]``  input     M6    199.120
177   ``trc_in_data[80]``  input     M4    199.260
178   ``trc_in_data[79]``  input     M6    199.376
179   ``trc_in_data[78]``  input     M4    199.500
180   ``trc_in_data[77]``  input     M6    199.632
181   ``trc_in_data[76]``  input     M4    199.740
182   ``trc_in_data[75]``  input     M6    199.888
183   ``trc_in_data[74]``  input     M4    200.028
184   ``trc_in_data[73]``  input     M6    200.144
185   ``trc_in_data[72]``  input     M4    200.268
186   ``trc_in_data[71]``  input     M6    200.400
187   ``trc_in_data[70]``  input     M4    200.508
188   ``trc_in_data[69]``  input     M6    200.656
189   ``trc_in_data[68]``  input     M4    200.748
190   ``trc_in_data[67]``  input     M6    200.912
191   ``trc_in_data[66]``  input     M4    201.036
192   ``trc_in_data[65]``  input     M6    201.168
193   ``trc_in_data[64]``  input     M4    201.276
194   ``trc_in_data[63]``  input     M6    201.424
195   ``trc_in_data[62]``  input     M4    201.516
196   ``trc_in_data[61]``  input     M6    201.680
197   ``trc_in_data[60]``  input     M4    201.756
198   ``trc_in_data[59]``  input     M6    201.872
199   ``trc_in_data[58]``  input     M4    201.996
200   ``trc_in_data[57]``  input     M6    202.128
201   ``trc_in_data[56]``  input     M4    202.284
202   ``trc_in_data[55]``  input     M6    202.384
203   ``trc_in_data[54]``  input     M4    202.524
204   ``trc_in_data[53]``  input     M6    202.640
205   ``trc_in_data[52]``  input     M4    202.764
206   ``trc_in_data[51]``  input     M6    202.896
207   ``trc_in_data[50]``  input     M4    203.004
208   ``trc_in_data[49]``  input     M6    203.152
209   ``trc_in_data[48]``  input     M4    203.292
210   ``trc_in_data[47]``  input     M6    203.408
211   ``trc_in_data[46]``  input     M4    203.532
212   ``trc_in_data[45]``  input     M6    203.664
213   ``trc_in_data[44]``  input     M4    203.772
214   ``trc_in_data[43]``  input     M6    203.920
215   ``trc_in_data[42]``  input     M4    204.012
216   ``trc_in_data[41]``  input     M6    204.176
217   ``trc_in_data[40]``  input     M4    204.252
218   ``trc_in_data[39]``  input     M6    204.432
219   ``trc_in_data[38]``  input     M4    204.540
220   ``trc_in_data[37]``  input     M6    204.688
221   ``trc_in_data[36]``  input     M4    204.780
222   ``trc_in_data[35]``  input     M6    204.880
223   ``trc_in_data[34]``  input     M4    205.020
224   ``trc_in_data[33]``  input     M6    205.136
225   ``trc_in_data[32]``  input     M4    205.260
226   ``trc_in_data[31]``  input     M6    205.392
227   ``trc_in_data[30]``  input     M4    205.548
228   ``trc_in_data[29]``  input     M6    205.648
229   ``trc_in_data[28]``  input     M4    205.788
230   ``trc_in_data[27]``  input     M6    205.904
231   ``trc_in_data[26]``  input     M4    206.028
232   ``trc_in_data[25]``  input     M6    206.160
233   ``trc_in_data[24]``  input     M4    206.268
234   ``trc_in_data[23]``  input     M6    206.416
235   ``trc_in_data[22]``  input     M4    206.556
236   ``trc_in_data[21]``  input     M6    206.672
237   ``trc_in_data[20]``  input     M4    206.796
238   ``trc_in_data[19]``  input     M6    206.928
239   ``trc_in_data[18]``  input     M4    207.036
240   ``trc_in_data[17]``  input     M6    207.184
241   ``trc_in_data[16]``  input     M4    207.276
242   ``trc_in_data[15]``  input     M6    207.440
243   ``trc_in_data[14]``  input     M4    207.516
244   ``trc_in_data[13]``  input     M6    207.696
245   ``trc_in_data[12]``  input     M4    207.804
246   ``trc_in_data[11]``  input     M6    207.888
247   ``trc_in_data[10]``  input     M4    208.044
248   ``trc_in_data[9]``   input     M6    208.144
249   ``trc_in_data[8]``   input     M4    208.284
250   ``trc_in_data[7]``   input     M6    208.400
251   ``trc_in_data[6]``   input     M4    208.524
252   ``trc_in_data[5]``   input     M6    208.656
253   ``trc_in_data[4]``   input     M4    208.812
254   ``trc_in_data[3]``   input     M6    208.912
255   ``trc_in_data[2]``   input     M4    209.052
256   ``trc_in_data[1]``   input     M6    209.168
257   ``trc_in_data[0]``   input     M4    209.292
258   ``in_valid``         input     M6    209.424
259   ``in_ready``         output    M4    209.532
260   ``in_data[63]``      input     M6    209.680
261   ``in_data[62]``      input     M4    209.772
262   ``in_data[61]``      input     M6    209.936
263   ``in_data[60]``      input     M4    210.060
264   ``in_data[59]``      input     M6    210.192
265   ``in_data[58]``      input     M4    210.300
266   ``in_data[57]``      input     M6    210.448
267   ``in_data[56]``      input     M4    210.540
268   ``in_data[55]``      input     M6    210.704
269   ``in_data[54]``      input     M4    210.780
270   ``in_data[53]``      input     M6    210.896
271   ``in_data[52]``      input     M4    211.068
272   ``in_data[51]``      input     M6    211.152
273   ``in_data[50]``      input     M4    211.308
274   ``in_data[49]``      input     M6    211.408
275   ``in_data[48]``      input     M4    211.548
276   ``in_data[47]``      input     M6    211.664
277   ``in_data[46]``      input     M4    211.788
278   ``in_data[45]``      input     M6    211.920
279   ``in_data[44]``      input     M4    212.028
280   ``in_data[43]``      input     M6    212.176
281   ``in_data[42]``      input     M4    212.316
282   ``in_data[41]``      input     M6    212.432
283   ``in_data[40]``      input     M4    212.556
284   ``in_data[39]``      input     M6    212.688
285   ``in_data[38]``      input     M4    212.796
286   ``in_data[37]``      input     M6    212.944
287   ``in_data[36]``      input     M4    213.036
288   ``in_data[35]``      input     M6    213.200
289   ``in_data[34]``      input     M4    213.324
290   ``in_data[33]``      input     M6    213.456
291   ``in_data[32]``      input     M4    213.564
292   ``in_data[31]``      input     M6    213.712
293   ``in_data[30]``      input     M4    213.804
294   ``in_data[29]``      input     M6    213.968
295   ``in_data[28]``      input     M4    214.044
296   ``in_data[27]``      input     M6    214.160
297   ``in_data[26]``      input     M4    214.284
298   ``in_data[25]``      input     M6    214.416
299   ``in_data[24]``      input     M4    214.572
300   ``in_data[23]``      input     M6    214.672
301   ``in_data[22]``      input     M4    214.812
302   ``in_data[21]``      input     M6    214.928
303   ``in_data[20]``      input     M4    215.052
304   ``in_data[19]``      input     M6    215.184
305   ``in_data[18]``      input     M4    215.292
306   ``in_data[17]``      input     M6    215.440
307   ``in_data[16]``      input     M4    215.580
308   ``in_data[15]``      input     M6    215.696
309   ``in_data[14]``      input     M4    215.820
310   ``in_data[13]``      input     M6    215.952
311   ``in_data[12]``      input     M4    216.060
312   ``in_data[11]``      input     M6    216.208
313   ``in_data[10]``      input     M4    216.300
314   ``in_data[9]``       input     M6    216.464
315   ``in_data[8]``       input     M4    216.540
316   ``in_data[7]``       input     M6    216.720
317   ``in_data[6]``       input     M4    216.828
318   ``in_data[5]``       input     M6    216.976
319   ``in_data[4]``       input     M4    217.068
320   ``in_data[3]``       input     M6    217.168
321   ``in_data[2]``       input     M4    217.308
322   ``in_data[1]``       input     M6    217.424
323   ``in_data[0]``       input     M4    217.548
===== ==================== ========= ===== ===========

6. Supply pins
==============

The following table gives the straps of the supply pins. A strap's
position is its centre line, measured from the south edge for
horizontal straps and from the west edge for vertical ones.

=== ===== ========= ====== ========== ========== ========== =========
Net Layer Direction Straps Width (um) Pitch (um) First (um) Last (um)
=== ===== ========= ====== ========== ========== ========== =========
VDD M9    vertical  38     2.000      10.800     7.160      406.760
VSS M9    vertical  2      1.000      -          184.356    184.356
VSS M9    vertical  38     2.000      10.800     4.160      403.760
=== ===== ========= ====== ========== ========== ========== =========
