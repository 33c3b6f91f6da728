.. ==========================================================================
.. pins_fold_engine.rst: pin order of fold_engine
.. ==========================================================================

=====================
fold_engine pin order
=====================

This file is generated. It was written by ``scripts/pin_order.tcl``
(``make pin-order``) from ``build/fold_engine/9_final.odb`` of run fe-36, and is
written again, not edited, when the pins move.

1. Outline
==========

The die of ``fold_engine`` is 174.960 x 174.960 um. Offsets are
measured to the centre of each pin, from the west end of the north and
south edges and from the south end of the east and west edges. The
following table gives the 335 signal pins by edge.

===== ==== ======
Edge  Pins Layers
===== ==== ======
north 0    -
south 335  M5
east  0    -
west  0    -
===== ==== ======

2. North edge
=============

The north edge has no signal pins.

3. South edge
=============

The following table gives the 335 pins of the south edge in order from
west to east.

===== ======================== ========= ===== ===========
Order Pin                      Direction Layer Offset (um)
===== ======================== ========= ===== ===========
1     ``beat_valid``           input     M5    1.356
2     ``beat_ready``           output    M5    1.884
3     ``beat_data[63]``        input     M5    2.412
4     ``beat_data[62]``        input     M5    2.940
5     ``beat_data[61]``        input     M5    3.468
6     ``beat_data[60]``        input     M5    3.996
7     ``beat_data[59]``        input     M5    4.476
8     ``beat_data[58]``        input     M5    5.004
9     ``beat_data[57]``        input     M5    5.532
10    ``beat_data[56]``        input     M5    6.060
11    ``beat_data[55]``        input     M5    6.588
12    ``beat_data[54]``        input     M5    7.116
13    ``beat_data[53]``        input     M5    7.644
14    ``beat_data[52]``        input     M5    8.172
15    ``beat_data[51]``        input     M5    8.700
16    ``beat_data[50]``        input     M5    9.228
17    ``beat_data[49]``        input     M5    9.708
18    ``beat_data[48]``        input     M5    10.236
19    ``beat_data[47]``        input     M5    10.764
20    ``beat_data[46]``        input     M5    11.292
21    ``beat_data[45]``        input     M5    11.820
22    ``beat_data[44]``        input     M5    12.348
23    ``beat_data[43]``        input     M5    12.876
24    ``beat_data[42]``        input     M5    13.404
25    ``beat_data[41]``        input     M5    13.932
26    ``beat_data[40]``        input     M5    14.460
27    ``beat_data[39]``        input     M5    14.988
28    ``beat_data[38]``        input     M5    15.468
29    ``beat_data[37]``        input     M5    15.996
30    ``beat_data[36]``        input     M5    16.524
31    ``beat_data[35]``        input     M5    17.052
32    ``beat_data[34]``        input     M5    17.580
33    ``beat_data[33]``        input     M5    18.108
34    ``beat_data[32]``        input     M5    18.636
35    ``beat_data[31]``        input     M5    19.164
36    ``beat_data[30]``        input     M5    19.692
37    ``beat_data[29]``        input     M5    20.220
38    ``beat_data[28]``        input     M5    20.748
39    ``beat_data[27]``        input     M5    21.228
40    ``beat_data[26]``        input     M5    21.756
41    ``beat_data[25]``        input     M5    22.284
42    ``beat_data[24]``        input     M5    22.812
43    ``beat_data[23]``        input     M5    23.340
44    ``beat_data[22]``        input     M5    23.868
45    ``beat_data[21]``        input     M5    24.396
46    ``beat_data[20]``        input     M5    24.924
47    ``beat_data[19]``        input     M5    25.452
48    ``beat_data[18]``        input     M5    25.980
49    ``beat_data[17]``        input     M5    26.508
50    ``beat_data[16]``        input     M5    26.988
51    ``beat_data[15]``        input     M5    27.516
52    ``beat_data[14]``        input     M5    28.044
53    ``beat_data[13]``        input     M5    28.572
54    ``beat_data[12]``        input     M5    29.100
55    ``beat_data[11]``        input     M5    29.628
56    ``beat_data[10]``        input     M5    30.156
57    ``beat_data[9]``         input     M5    30.684
58    ``beat_data[8]``         input     M5    31.212
59    ``beat_data[7]``         input     M5    31.740
60    ``beat_data[6]``         input     M5    32.268
61    ``beat_data[5]``         input     M5    32.748
62    ``beat_data[4]``         input     M5    33.276
63    ``beat_data[3]``         input     M5    33.804
64    ``beat_data[2]``         input     M5    34.332
65    ``beat_data[1]``         input     M5    34.860
66    ``beat_data[0]``         input     M5    35.388
67    ``cfg_adapter[95]``      input     M5    35.868
68    ``cfg_adapter[94]``      input     M5    36.300
69    ``cfg_adapter[93]``      input     M5    36.732
70    ``cfg_adapter[92]``      input     M5    37.116
71    ``cfg_adapter[91]``      input     M5    37.548
72    ``cfg_adapter[90]``      input     M5    37.980
73    ``cfg_adapter[89]``      input     M5    38.412
74    ``cfg_adapter[88]``      input     M5    38.844
75    ``cfg_adapter[87]``      input     M5    39.276
76    ``cfg_adapter[86]``      input     M5    39.708
77    ``cfg_adapter[85]``      input     M5    40.092
78    ``cfg_adapter[84]``      input     M5    40.524
79    ``cfg_adapter[83]``      input     M5    40.956
80    ``cfg_adapter[82]``      input     M5    41.388
81    ``cfg_adapter[81]``      input     M5    41.820
82    ``cfg_adapter[80]``      input     M5    42.252
83    ``cfg_adapter[79]``      input     M5    42.684
84    ``cfg_adapter[78]``      input     M5    43.068
85    ``cfg_adapter[77]``      input     M5    43.500
86    ``cfg_adapter[76]``      input     M5    43.932
87    ``cfg_adapter[75]``      input     M5    44.364
88    ``cfg_adapter[74]``      input     M5    44.796
89    ``cfg_adapter[73]``      input     M5    45.228
90    ``cfg_adapter[72]``      input     M5    45.660
91    ``cfg_adapter[71]``      input     M5    46.044
92    ``cfg_adapter[70]``      input     M5    46.476
93    ``cfg_adapter[69]``      input     M5    46.908
94    ``cfg_adapter[68]``      input     M5    47.340
95    ``cfg_adapter[67]``      input     M5    47.772
96    ``cfg_adapter[66]``      input     M5    48.204
97    ``cfg_adapter[65]``      input     M5    48.588
98    ``cfg_adapter[64]``      input     M5    49.020
99    ``cfg_adapter[63]``      input     M5    49.452
100   ``cfg_adapter[62]``      input     M5    49.884
101   ``cfg_adapter[61]``      input     M5    50.316
102   ``cfg_adapter[60]``      input     M5    50.748
103   ``cfg_adapter[59]``      input     M5    51.180
104   ``cfg_adapter[58]``      input     M5    51.564
105   ``cfg_adapter[57]``      input     M5    51.996
106   ``cfg_adapter[56]``      input     M5    52.428
107   ``cfg_adapter[55]``      input     M5    52.860
108   ``cfg_adapter[54]``      input     M5    53.292
109   ``cfg_adapter[53]``      input     M5    53.724
110   ``cfg_adapter[52]``      input     M5    54.156
111   ``cfg_adapter[51]``      input     M5    54.540
112   ``cfg_adapter[50]``      input     M5    54.972
113   ``cfg_adapter[49]``      input     M5    55.404
114   ``cfg_adapter[48]``      input     M5    55.836
115   ``cfg_adapter[47]``      input     M5    56.268
116   ``cfg_adapter[46]``      input     M5    56.700
117   ``cfg_adapter[45]``      input     M5    57.132
118   ``cfg_adapter[44]``      input     M5    57.516
119   ``cfg_adapter[43]``      input     M5    57.948
120   ``cfg_adapter[42]``      input     M5    58.380
121   ``cfg_adapter[41]``      input     M5    58.812
122   ``cfg_adapter[40]``      input     M5    59.244
123   ``cfg_adapter[39]``      input     M5    59.676
124   ``cfg_adapter[38]``      input     M5    60.108
125   ``cfg_adapter[37]``      input     M5    60.492
126   ``cfg_adapter[36]``      input     M5    60.924
127   ``cfg_adapter[35]``      input     M5    61.356
128   ``cfg_adapter[34]``      input     M5    61.788
129   ``cfg_adapter[33]``      input     M5    62.220
130   ``cfg_adapter[32]``      input     M5    62.652
131   ``cfg_adapter[31]``      input     M5    63.036
132   ``cfg_adapter[30]``      input     M5    63.468
133   ``cfg_adapter[29]``      input     M5    63.900
134   ``cfg_adapter[28]``      input     M5    64.332
135   ``cfg_adapter[27]``      input     M5    64.764
136   ``cfg_adapter[26]``      input     M5    65.196
137   ``cfg_adapter[25]``      input     M5    65.628
138   ``cfg_adapter[24]``      input     M5    66.012
139   ``cfg_adapter[23]``      input     M5    66.444
140   ``cfg_adapter[22]``      input     M5    66.876
141   ``cfg_adapter[21]``      input     M5    67.308
142   ``cfg_adapter[20]``      input     M5    67.740
143   ``cfg_adapter[19]``      input     M5    68.172
144   ``cfg_adapter[18]``      input     M5    68.604
145   ``cfg_adapter[17]``      input     M5    68.988
146   ``cfg_adapter[16]``      input     M5    69.420
147   ``cfg_adapter[15]``      input     M5    69.852
148   ``cfg_adapter[14]``      input     M5    70.284
149   ``cfg_adapter[13]``      input     M5    70.716
150   ``cfg_adapter[12]``      input     M5    71.148
151   ``cfg_adapter[11]``      input     M5    71.580
152   ``cfg_adapter[10]``      input     M5    71.964
153   ``cfg_adapter[9]``       input     M5    72.396
154   ``cfg_adapter[8]``       input     M5    72.828
155   ``cfg_adapter[7]``       input     M5    73.260
156   ``cfg_adapter[6]``       input     M5    73.692
157   ``cfg_adapter[5]``       input     M5    74.124
158   ``cfg_adapter[4]``       input     M5    74.556
159   ``cfg_adapter[3]``       input     M5    74.940
160   ``cfg_adapter[2]``       input     M5    75.372
161   ``cfg_adapter[1]``       input     M5    75.804
162   ``cfg_adapter[0]``       input     M5    76.236
163   ``cfg_adapter_len[5]``   input     M5    76.668
164   ``cfg_adapter_len[4]``   input     M5    77.100
165   ``cfg_adapter_len[3]``   input     M5    77.484
166   ``cfg_adapter_len[2]``   input     M5    77.916
167   ``cfg_adapter_len[1]``   input     M5    78.348
168   ``cfg_adapter_len[0]``   input     M5    78.780
169   ``cfg_adapter_limit[3]`` input     M5    79.212
170   ``cfg_adapter_limit[2]`` input     M5    79.644
171   ``cfg_adapter_limit[1]`` input     M5    80.076
172   ``cfg_adapter_limit[0]`` input     M5    80.460
173   ``cfg_spare[15]``        input     M5    80.892
174   ``cfg_spare[14]``        input     M5    81.324
175   ``cfg_spare[13]``        input     M5    81.756
176   ``cfg_spare[12]``        input     M5    82.188
177   ``cfg_spare[11]``        input     M5    82.620
178   ``cfg_spare[10]``        input     M5    83.052
179   ``cfg_spare[9]``         input     M5    83.436
180   ``cfg_spare[8]``         input     M5    83.868
181   ``cfg_spare[7]``         input     M5    84.300
182   ``cfg_spare[6]``         input     M5    84.732
183   ``cfg_spare[5]``         input     M5    85.164
184   ``cfg_spare[4]``         input     M5    85.596
185   ``cfg_spare[3]``         input     M5    86.028
186   ``cfg_spare[2]``         input     M5    86.412
187   ``cfg_spare[1]``         input     M5    86.844
188   ``cfg_spare[0]``         input     M5    87.276
189   ``rst_n``                input     M5    88.092
190   ``scan_en``              input     M5    89.244
191   ``scan_in[3]``           input     M5    90.396
192   ``scan_in[2]``           input     M5    91.548
193   ``scan_in[1]``           input     M5    92.700
194   ``scan_in[0]``           input     M5    93.852
195   ``evt_busy``             output    M5    95.004
196   ``evt_calls[1]``         output    M5    96.156
197   ``evt_calls[0]``         output    M5    97.308
198   ``evt_pass``             output    M5    98.460
199   ``evt_well``             output    M5    99.612
200   ``scan_out[3]``          output    M5    100.764
201   ``scan_out[2]``          output    M5    101.916
202   ``scan_out[1]``          output    M5    103.068
203   ``scan_out[0]``          output    M5    104.220
204   ``rec_valid``            output    M5    104.988
205   ``rec_ready``            input     M5    105.468
206   ``rec_last``             output    M5    105.948
207   ``rec_data[127]``        output    M5    106.428
208   ``rec_data[126]``        output    M5    106.908
209   ``rec_data[125]``        output    M5    107.388
210   ``rec_data[124]``        output    M5    107.868
211   ``rec_data[123]``        output    M5    108.348
212   ``rec_data[122]``        output    M5    108.828
213   ``rec_data[121]``        output    M5    109.260
214   ``rec_data[120]``        output    M5    109.740
215   ``rec_data[119]``        output    M5    110.220
216   ``rec_data[118]``        output    M5    110.700
217   ``rec_data[117]``        output    M5    111.180
218   ``rec_data[116]``        output    M5    111.660
219   ``rec_data[115]``        output    M5    112.140
220   ``rec_data[114]``        output    M5    112.620
221   ``rec_data[113]``        output    M5    113.100
222   ``rec_data[112]``        output    M5    113.580
223   ``rec_data[111]``        output    M5    114.012
224   ``rec_data[110]``        output    M5    114.492
225   ``rec_data[109]``        output    M5    114.972
226   ``rec_data[108]``        output    M5    115.452
227   ``rec_data[107]``        output    M5    115.932
228   ``rec_data[106]``        output    M5    116.412
229   ``rec_data[105]``        output    M5    116.892
230   ``rec_data[104]``        output    M5    117.372
231   ``rec_data[103]``        output    M5    117.852
232   ``rec_data[102]``        output    M5    118.284
233   ``rec_data[101]``        output    M5    118.764
234   ``rec_data[100]``        output    M5    119.244
235   ``rec_data[99]``         output    M5    119.724
236   ``rec_data[98]``         output    M5    120.204
237   ``rec_data[97]``         output    M5    120.684
238   ``rec_data[96]``         output    M5    121.164
239   ``rec_data[95]``         output    M5    121.644
240   ``rec_data[94]``         output    M5    122.124
241   ``rec_data[93]``         output    M5    122.556
242   ``rec_data[92]``         output    M5    123.036
243   ``rec_data[91]``         output    M5    123.516
244   ``rec_data[90]``         output    M5    123.996
245   ``rec_data[89]``         output    M5    124.476
246   ``rec_data[88]``         output    M5    124.956
247   ``rec_data[87]``         output    M5    125.436
248   ``rec_data[86]``         output    M5    125.916
249   ``rec_data[85]``         output    M5    126.396
250   ``rec_data[84]``         output    M5    126.876
251   ``rec_data[83]``         output    M5    127.308
252   ``rec_data[82]``         output    M5    127.788
253   ``rec_data[81]``         output    M5    128.268
254   ``rec_data[80]``         output    M5    128.748
255   ``rec_data[79]``         output    M5    129.228
256   ``rec_data[78]``         output    M5    129.708
257   ``rec_data[77]``         output    M5    130.188
258   ``rec_data[76]``         output    M5    130.668
259   ``rec_data[75]``         output    M5    131.148
260   ``rec_data[74]``         output    M5    131.580
261   ``rec_data[73]``         output    M5    132.060
262   ``rec_data[72]``         output    M5    132.540
263   ``rec_data[71]``         output    M5    133.020
264   ``rec_data[70]``         output    M5    133.500
265   ``rec_data[69]``         output    M5    133.980
266   ``rec_data[68]``         output    M5    134.460
267   ``rec_data[67]``         output    M5    134.940
268   ``rec_data[66]``         output    M5    135.420
269   ``rec_data[65]``         output    M5    135.852
270   ``rec_data[64]``         output    M5    136.332
271   ``rec_data[63]``         output    M5    136.812
272   ``rec_data[62]``         output    M5    137.292
273   ``rec_data[61]``         output    M5    137.772
274   ``rec_data[60]``         output    M5    138.252
275   ``rec_data[59]``         output    M5    138.732
276   ``rec_data[58]``         output    M5    139.212
277   ``rec_data[57]``         output    M5    139.692
278   ``rec_data[56]``         output    M5    140.172
279   ``rec_data[55]``         output    M5    140.604
280   ``rec_data[54]``         output    M5    141.084
281   ``rec_data[53]``         output    M5    141.564
282   ``rec_data[52]``         output    M5    142.044
283   ``rec_data[51]``         output    M5    142.524
284   ``rec_data[50]``         output    M5    143.004
285   ``rec_data[49]``         output    M5    143.484
286   ``rec_data[48]``         output    M5    143.964
287   ``rec_data[47]``         output    M5    144.444
288   ``rec_data[46]``         output    M5    144.876
289   ``rec_data[45]``         output    M5    145.356
290   ``rec_data[44]``         output    M5    145.836
291   ``rec_data[43]``         output    M5    146.316
292   ``rec_data[42]``         output    M5    146.796
293   ``rec_data[41]``         output    M5    147.276
294   ``rec_data[40]``         output    M5    147.756
295   ``rec_data[39]``         output    M5    148.236
296   ``rec_data[38]``         output    M5    148.716
297   ``rec_data[37]``         output    M5    149.196
298   ``rec_data[36]``         output    M5    149.628
299   ``rec_data[35]``         output    M5    150.108
300   ``rec_data[34]``         output    M5    150.588
301   ``rec_data[33]``         output    M5    151.068
302   ``rec_data[32]``         output    M5    151.548
303   ``rec_data[31]``         output    M5    152.028
304   ``rec_data[30]``         output    M5    152.508
305   ``rec_data[29]``         output    M5    152.988
306   ``rec_data[28]``         output    M5    153.468
307   ``rec_data[27]``         output    M5    153.900
308   ``rec_data[26]``         output    M5    154.380
309   ``rec_data[25]``         output    M5    154.860
310   ``rec_data[24]``         output    M5    155.340
311   ``rec_data[23]``         output    M5    155.820
312   ``rec_data[22]``         output    M5    156.300
313   ``rec_data[21]``         output    M5    156.780
314   ``rec_data[20]``         output    M5    157.260
315   ``rec_data[19]``         output    M5    157.740
316   ``rec_data[18]``         output    M5    158.172
317   ``rec_data[17]``         output    M5    158.652
318   ``rec_data[16]``         output    M5    159.132
319   ``rec_data[15]``         output    M5    159.612
320   ``rec_data[14]``         output    M5    160.092
321   ``rec_data[13]``         output    M5    160.572
322   ``rec_data[12]``         output    M5    161.052
323   ``rec_data[11]``         output    M5    161.532
324   ``rec_data[10]``         output    M5    162.012
325   ``rec_data[9]``          output    M5    162.492
326   ``rec_data[8]``          output    M5    162.924
327   ``rec_data[7]``          output    M5    163.404
328   ``rec_data[6]``          output    M5    163.884
329   ``rec_data[5]``          output    M5    164.364
330   ``rec_data[4]``          output    M5    164.844
331   ``rec_data[3]``          output    M5    165.324
332   ``rec_data[2]``          output    M5    165.804
333   ``rec_data[1]``          output    M5    166.284
334   ``rec_data[0]``          output    M5    166.764
335   ``clk``                  input     M5    172.908
===== ======================== ========= ===== ===========

4. East edge
============

The east edge has no signal pins.

5. West edge
============

The west edge has no signal pins.

6. Supply pins
==============

The following table gives the straps of the supply pins. A strap's
position is its centre line, measured from the south edge for
horizontal straps and from the west edge for vertical ones.

=== ===== ========== ====== ========== ========== ========== =========
Net Layer Direction  Straps Width (um) Pitch (um) First (um) Last (um)
=== ===== ========== ====== ========== ========== ========== =========
VDD M6    horizontal 32     0.288      5.400      1.977      169.377
VSS M6    horizontal 32     0.288      5.400      1.593      168.993
=== ===== ========== ====== ========== ========== ========== =========
