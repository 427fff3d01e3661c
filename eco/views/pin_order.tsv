# Pin order of pinega_bsu, written by make handoff from the pins placed at the floorplan (flow/pins.tcl); do not edit
# edge	order	pin	layer	x_um	y_um
west	0	in_valid	M4	0.000	2.316
west	1	in_slot	M6	0.000	2.320
west	2	in_symbol[0]	M4	0.000	2.604
west	3	in_symbol[1]	M6	0.000	2.704
west	4	in_symbol[2]	M4	0.000	2.892
west	5	in_symbol[3]	M4	0.000	3.180
west	6	in_panel	M4	0.000	3.468
west	7	in_carrier[0]	M4	0.000	3.756
west	8	in_carrier[1]	M6	0.000	3.856
west	9	in_subband[0]	M4	0.000	4.044
west	10	in_subband[1]	M6	0.000	4.240
west	11	in_subband[2]	M4	0.000	4.332
west	12	in_subband[3]	M4	0.000	4.620
west	13	bs_valid	M6	0.000	4.624
west	14	bs_slot	M4	0.000	4.908
west	15	bs_symbol[0]	M6	0.000	5.008
west	16	bs_symbol[1]	M4	0.000	5.196
west	17	bs_symbol[2]	M6	0.000	5.392
west	18	bs_symbol[3]	M4	0.000	5.484
west	19	bs_panel	M4	0.000	5.772
west	20	bs_carrier[0]	M6	0.000	5.776
west	21	bs_carrier[1]	M4	0.000	6.060
west	22	bs_subband[0]	M6	0.000	6.160
west	23	bs_subband[1]	M4	0.000	6.348
west	24	bs_subband[2]	M6	0.000	6.544
west	25	bs_subband[3]	M4	0.000	6.636
west	26	rpt_valid	M4	0.000	6.924
west	27	rpt_ready	M6	0.000	6.928
west	28	rpt_data[0]	M4	0.000	7.212
west	29	rpt_data[1]	M6	0.000	7.312
west	30	rpt_data[2]	M4	0.000	7.500
west	31	rpt_data[3]	M6	0.000	7.696
west	32	rpt_data[4]	M4	0.000	7.788
west	33	rpt_data[5]	M4	0.000	8.076
west	34	rpt_data[6]	M6	0.000	8.080
west	35	rpt_data[7]	M4	0.000	8.364
west	36	rpt_data[8]	M4	0.000	8.652
west	37	rpt_data[9]	M4	0.000	8.940
west	38	rpt_data[10]	M4	0.000	9.228
west	39	rpt_data[11]	M6	0.000	9.232
west	40	rpt_data[12]	M4	0.000	9.516
west	41	rpt_data[13]	M6	0.000	9.616
west	42	rpt_data[14]	M4	0.000	9.804
west	43	rpt_data[15]	M6	0.000	10.000
west	44	rpt_data[16]	M4	0.000	10.092
west	45	rpt_data[17]	M4	0.000	10.380
west	46	rpt_data[18]	M6	0.000	10.384
west	47	rpt_data[19]	M4	0.000	10.668
west	48	rpt_data[20]	M6	0.000	10.768
west	49	rpt_data[21]	M4	0.000	10.956
west	50	rpt_data[22]	M6	0.000	11.152
west	51	rpt_data[23]	M4	0.000	11.244
west	52	rpt_data[24]	M4	0.000	11.532
west	53	rpt_data[25]	M6	0.000	11.536
west	54	rpt_data[26]	M4	0.000	11.820
west	55	rpt_data[27]	M6	0.000	11.920
west	56	rpt_data[28]	M4	0.000	12.108
west	57	rpt_data[29]	M6	0.000	12.304
west	58	rpt_data[30]	M4	0.000	12.396
west	59	rpt_data[31]	M4	0.000	12.684
west	60	rpt_data[32]	M6	0.000	12.688
west	61	rpt_data[33]	M4	0.000	12.972
west	62	rpt_data[34]	M6	0.000	13.072
west	63	rpt_data[35]	M4	0.000	13.260
west	64	rpt_data[36]	M6	0.000	13.456
west	65	rpt_data[37]	M4	0.000	13.548
west	66	rpt_data[38]	M4	0.000	13.836
west	67	rpt_data[39]	M4	0.000	14.124
west	68	rpt_data[40]	M4	0.000	14.412
west	69	rpt_data[41]	M6	0.000	14.608
west	70	rpt_data[42]	M4	0.000	14.700
west	71	rpt_data[43]	M4	0.000	14.988
west	72	rpt_data[44]	M6	0.000	14.992
west	73	rpt_data[45]	M4	0.000	15.276
west	74	rpt_data[46]	M6	0.000	15.376
west	75	rpt_data[47]	M4	0.000	15.564
west	76	rpt_data[48]	M6	0.000	15.760
west	77	rpt_data[49]	M4	0.000	15.852
west	78	rpt_data[50]	M4	0.000	16.140
west	79	rpt_data[51]	M6	0.000	16.144
west	80	rpt_data[52]	M4	0.000	16.428
west	81	rpt_data[53]	M6	0.000	16.528
west	82	rpt_data[54]	M4	0.000	16.716
west	83	rpt_data[55]	M6	0.000	16.912
west	84	rpt_data[56]	M4	0.000	17.004
west	85	rpt_data[57]	M4	0.000	17.292
west	86	rpt_data[58]	M6	0.000	17.296
west	87	rpt_data[59]	M4	0.000	17.580
west	88	rpt_data[60]	M6	0.000	17.680
west	89	rpt_data[61]	M4	0.000	17.868
west	90	rpt_data[62]	M6	0.000	18.064
west	91	rpt_data[63]	M4	0.000	18.156
west	92	in_data[0]	M4	0.000	89.580
west	93	in_data[1]	M4	0.000	89.868
west	94	in_data[2]	M6	0.000	89.872
west	95	in_data[3]	M4	0.000	90.156
west	96	in_data[4]	M6	0.000	90.256
west	97	in_data[5]	M4	0.000	90.444
west	98	in_data[6]	M6	0.000	90.640
west	99	in_data[7]	M4	0.000	90.732
west	100	in_data[8]	M4	0.000	91.020
west	101	in_data[9]	M6	0.000	91.024
west	102	in_data[10]	M4	0.000	91.308
west	103	in_data[11]	M6	0.000	91.408
west	104	in_data[12]	M4	0.000	91.596
west	105	in_data[13]	M6	0.000	91.792
west	106	in_data[14]	M4	0.000	91.884
west	107	in_data[15]	M4	0.000	92.172
west	108	in_data[16]	M6	0.000	92.176
west	109	in_data[17]	M4	0.000	92.460
west	110	in_data[18]	M6	0.000	92.560
west	111	in_data[19]	M4	0.000	92.748
west	112	in_data[20]	M6	0.000	92.944
west	113	in_data[21]	M4	0.000	93.036
west	114	in_data[22]	M4	0.000	93.324
west	115	in_data[23]	M6	0.000	93.328
west	116	in_data[24]	M4	0.000	93.612
west	117	in_data[25]	M6	0.000	93.712
west	118	in_data[26]	M4	0.000	93.900
west	119	in_data[27]	M6	0.000	94.096
west	120	in_data[28]	M4	0.000	94.188
west	121	in_data[29]	M4	0.000	94.476
west	122	in_data[30]	M4	0.000	94.764
west	123	in_data[31]	M4	0.000	95.052
west	124	in_data[32]	M6	0.000	95.248
west	125	in_data[33]	M4	0.000	95.340
west	126	in_data[34]	M4	0.000	95.628
west	127	in_data[35]	M6	0.000	95.632
west	128	in_data[36]	M4	0.000	95.916
west	129	in_data[37]	M6	0.000	96.016
west	130	in_data[38]	M4	0.000	96.204
west	131	in_data[39]	M6	0.000	96.400
west	132	in_data[40]	M4	0.000	96.492
west	133	in_data[41]	M4	0.000	96.780
west	134	in_data[42]	M6	0.000	96.784
west	135	in_data[43]	M4	0.000	97.068
west	136	in_data[44]	M6	0.000	97.168
west	137	in_data[45]	M4	0.000	97.356
west	138	in_data[46]	M6	0.000	97.552
west	139	in_data[47]	M4	0.000	97.644
west	140	in_data[48]	M4	0.000	97.932
west	141	in_data[49]	M6	0.000	97.936
west	142	in_data[50]	M4	0.000	98.220
west	143	in_data[51]	M6	0.000	98.320
west	144	in_data[52]	M4	0.000	98.508
west	145	in_data[53]	M6	0.000	98.704
west	146	in_data[54]	M4	0.000	98.796
west	147	in_data[55]	M4	0.000	99.084
west	148	in_data[56]	M6	0.000	99.088
west	149	in_data[57]	M4	0.000	99.372
west	150	in_data[58]	M6	0.000	99.472
west	151	in_data[59]	M4	0.000	99.660
west	152	in_data[60]	M4	0.000	99.948
west	153	in_data[61]	M4	0.000	100.236
west	154	in_data[62]	M4	0.000	100.524
west	155	in_data[63]	M6	0.000	100.624
west	156	bs_data[0]	M4	0.000	100.812
west	157	bs_data[1]	M6	0.000	101.008
west	158	bs_data[2]	M4	0.000	101.100
west	159	bs_data[3]	M4	0.000	101.388
west	160	bs_data[4]	M6	0.000	101.392
west	161	bs_data[5]	M4	0.000	101.676
west	162	bs_data[6]	M6	0.000	101.776
west	163	bs_data[7]	M4	0.000	101.964
west	164	bs_data[8]	M6	0.000	102.160
west	165	bs_data[9]	M4	0.000	102.252
west	166	bs_data[10]	M4	0.000	102.540
west	167	bs_data[11]	M6	0.000	102.544
west	168	bs_data[12]	M4	0.000	102.828
west	169	bs_data[13]	M6	0.000	102.928
west	170	bs_data[14]	M4	0.000	103.116
west	171	bs_data[15]	M6	0.000	103.312
west	172	bs_data[16]	M4	0.000	103.404
west	173	bs_data[17]	M4	0.000	103.692
west	174	bs_data[18]	M6	0.000	103.696
west	175	bs_data[19]	M4	0.000	103.980
west	176	bs_data[20]	M6	0.000	104.080
west	177	bs_data[21]	M4	0.000	104.268
west	178	bs_data[22]	M6	0.000	104.464
west	179	bs_data[23]	M4	0.000	104.556
west	180	bs_data[24]	M4	0.000	104.844
west	181	bs_data[25]	M6	0.000	104.848
west	182	bs_data[26]	M4	0.000	105.132
west	183	bs_data[27]	M4	0.000	105.420
west	184	bs_data[28]	M4	0.000	105.708
west	185	bs_data[29]	M4	0.000	105.996
west	186	bs_data[30]	M6	0.000	106.000
west	187	bs_data[31]	M4	0.000	106.284
west	188	bs_data[32]	M6	0.000	106.384
west	189	bs_data[33]	M4	0.000	106.572
west	190	bs_data[34]	M6	0.000	106.768
west	191	bs_data[35]	M4	0.000	106.860
west	192	bs_data[36]	M4	0.000	107.148
west	193	bs_data[37]	M6	0.000	107.152
west	194	bs_data[38]	M4	0.000	107.436
west	195	bs_data[39]	M6	0.000	107.536
west	196	bs_data[40]	M4	0.000	107.724
west	197	bs_data[41]	M6	0.000	107.920
west	198	bs_data[42]	M4	0.000	108.012
west	199	bs_data[43]	M4	0.000	108.300
west	200	bs_data[44]	M6	0.000	108.304
west	201	bs_data[45]	M4	0.000	108.588
west	202	bs_data[46]	M6	0.000	108.688
west	203	bs_data[47]	M4	0.000	108.876
west	204	bs_data[48]	M6	0.000	109.072
west	205	bs_data[49]	M4	0.000	109.164
west	206	bs_data[50]	M4	0.000	109.452
west	207	bs_data[51]	M6	0.000	109.456
west	208	bs_data[52]	M4	0.000	109.740
west	209	bs_data[53]	M6	0.000	109.840
west	210	bs_data[54]	M4	0.000	110.028
west	211	bs_data[55]	M6	0.000	110.224
west	212	bs_data[56]	M4	0.000	110.316
west	213	bs_data[57]	M4	0.000	110.604
west	214	bs_data[58]	M4	0.000	110.892
west	215	bs_data[59]	M4	0.000	111.180
west	216	bs_data[60]	M6	0.000	111.376
west	217	bs_data[61]	M4	0.000	111.468
west	218	bs_data[62]	M4	0.000	111.756
west	219	bs_data[63]	M6	0.000	111.760
west	220	in_data[64]	M4	0.000	112.044
west	221	in_data[65]	M6	0.000	112.144
west	222	in_data[66]	M4	0.000	112.332
west	223	in_data[67]	M6	0.000	112.528
west	224	in_data[68]	M4	0.000	112.620
west	225	in_data[69]	M4	0.000	112.908
west	226	in_data[70]	M6	0.000	112.912
west	227	in_data[71]	M4	0.000	113.196
west	228	in_data[72]	M6	0.000	113.296
west	229	in_data[73]	M4	0.000	113.484
west	230	in_data[74]	M6	0.000	113.680
west	231	in_data[75]	M4	0.000	113.772
west	232	in_data[76]	M4	0.000	114.060
west	233	in_data[77]	M6	0.000	114.064
west	234	in_data[78]	M4	0.000	114.348
west	235	in_data[79]	M6	0.000	114.448
west	236	in_data[80]	M4	0.000	114.636
west	237	in_data[81]	M6	0.000	114.832
west	238	in_data[82]	M4	0.000	114.924
west	239	in_data[83]	M4	0.000	115.212
west	240	in_data[84]	M6	0.000	115.216
west	241	in_data[85]	M4	0.000	115.500
west	242	in_data[86]	M6	0.000	115.600
west	243	in_data[87]	M4	0.000	115.788
west	244	in_data[88]	M4	0.000	116.076
west	245	in_data[89]	M4	0.000	116.364
west	246	in_data[90]	M4	0.000	116.652
west	247	in_data[91]	M6	0.000	116.752
west	248	in_data[92]	M4	0.000	116.940
west	249	in_data[93]	M6	0.000	117.136
west	250	in_data[94]	M4	0.000	117.228
west	251	in_data[95]	M4	0.000	117.516
west	252	in_data[96]	M6	0.000	117.520
west	253	in_data[97]	M4	0.000	117.804
west	254	in_data[98]	M6	0.000	117.904
west	255	in_data[99]	M4	0.000	118.092
west	256	in_data[100]	M6	0.000	118.288
west	257	in_data[101]	M4	0.000	118.380
west	258	in_data[102]	M4	0.000	118.668
west	259	in_data[103]	M6	0.000	118.672
west	260	in_data[104]	M4	0.000	118.956
west	261	in_data[105]	M6	0.000	119.056
west	262	in_data[106]	M4	0.000	119.244
west	263	in_data[107]	M6	0.000	119.440
west	264	in_data[108]	M4	0.000	119.532
west	265	in_data[109]	M4	0.000	119.820
west	266	in_data[110]	M6	0.000	119.824
west	267	in_data[111]	M4	0.000	120.108
west	268	in_data[112]	M6	0.000	120.208
west	269	in_data[113]	M4	0.000	120.396
west	270	in_data[114]	M6	0.000	120.592
west	271	in_data[115]	M4	0.000	120.684
west	272	in_data[116]	M4	0.000	120.972
west	273	in_data[117]	M6	0.000	120.976
west	274	in_data[118]	M4	0.000	121.260
west	275	in_data[119]	M4	0.000	121.548
west	276	in_data[120]	M4	0.000	121.836
west	277	in_data[121]	M4	0.000	122.124
west	278	in_data[122]	M6	0.000	122.128
west	279	in_data[123]	M4	0.000	122.412
west	280	in_data[124]	M6	0.000	122.512
west	281	in_data[125]	M4	0.000	122.700
west	282	in_data[126]	M6	0.000	122.896
west	283	in_data[127]	M4	0.000	122.988
west	284	bs_data[64]	M4	0.000	123.276
west	285	bs_data[65]	M6	0.000	123.280
west	286	bs_data[66]	M4	0.000	123.564
west	287	bs_data[67]	M6	0.000	123.664
west	288	bs_data[68]	M4	0.000	123.852
west	289	bs_data[69]	M6	0.000	124.048
west	290	bs_data[70]	M4	0.000	124.140
west	291	bs_data[71]	M4	0.000	124.428
west	292	bs_data[72]	M6	0.000	124.432
west	293	bs_data[73]	M4	0.000	124.716
west	294	bs_data[74]	M6	0.000	124.816
west	295	bs_data[75]	M4	0.000	125.004
west	296	bs_data[76]	M6	0.000	125.200
west	297	bs_data[77]	M4	0.000	125.292
west	298	bs_data[78]	M4	0.000	125.580
west	299	bs_data[79]	M6	0.000	125.584
west	300	bs_data[80]	M4	0.000	125.868
west	301	bs_data[81]	M6	0.000	125.968
west	302	bs_data[82]	M4	0.000	126.156
west	303	bs_data[83]	M6	0.000	126.352
west	304	bs_data[84]	M4	0.000	126.444
west	305	bs_data[85]	M4	0.000	126.732
west	306	bs_data[86]	M4	0.000	127.020
west	307	bs_data[87]	M4	0.000	127.308
west	308	bs_data[88]	M6	0.000	127.504
west	309	bs_data[89]	M4	0.000	127.596
west	310	bs_data[90]	M4	0.000	127.884
west	311	bs_data[91]	M6	0.000	127.888
west	312	bs_data[92]	M4	0.000	128.172
west	313	bs_data[93]	M6	0.000	128.272
west	314	bs_data[94]	M4	0.000	128.460
west	315	bs_data[95]	M6	0.000	128.656
west	316	bs_data[96]	M4	0.000	128.748
west	317	bs_data[97]	M4	0.000	129.036
west	318	bs_data[98]	M6	0.000	129.040
west	319	bs_data[99]	M4	0.000	129.324
west	320	bs_data[100]	M6	0.000	129.424
west	321	bs_data[101]	M4	0.000	129.612
west	322	bs_data[102]	M6	0.000	129.808
west	323	bs_data[103]	M4	0.000	129.900
west	324	bs_data[104]	M4	0.000	130.188
west	325	bs_data[105]	M6	0.000	130.192
west	326	bs_data[106]	M4	0.000	130.476
west	327	bs_data[107]	M6	0.000	130.576
west	328	bs_data[108]	M4	0.000	130.764
west	329	bs_data[109]	M6	0.000	130.960
west	330	bs_data[110]	M4	0.000	131.052
west	331	bs_data[111]	M4	0.000	131.340
west	332	bs_data[112]	M6	0.000	131.344
west	333	bs_data[113]	M4	0.000	131.628
west	334	bs_data[114]	M6	0.000	131.728
west	335	bs_data[115]	M4	0.000	131.916
west	336	bs_data[116]	M4	0.000	132.204
west	337	bs_data[117]	M4	0.000	132.492
west	338	bs_data[118]	M4	0.000	132.780
west	339	bs_data[119]	M6	0.000	132.880
west	340	bs_data[120]	M4	0.000	133.068
west	341	bs_data[121]	M6	0.000	133.264
west	342	bs_data[122]	M4	0.000	133.356
west	343	bs_data[123]	M4	0.000	133.644
west	344	bs_data[124]	M6	0.000	133.648
west	345	bs_data[125]	M4	0.000	133.932
west	346	bs_data[126]	M6	0.000	134.032
west	347	bs_data[127]	M4	0.000	134.220
west	348	in_data[128]	M6	0.000	134.416
west	349	in_data[129]	M4	0.000	134.508
west	350	in_data[130]	M4	0.000	134.796
west	351	in_data[131]	M6	0.000	134.800
west	352	in_data[132]	M4	0.000	135.084
west	353	in_data[133]	M6	0.000	135.184
west	354	in_data[134]	M4	0.000	135.372
west	355	in_data[135]	M6	0.000	135.568
west	356	in_data[136]	M4	0.000	135.660
west	357	in_data[137]	M4	0.000	135.948
west	358	in_data[138]	M6	0.000	135.952
west	359	in_data[139]	M4	0.000	136.236
west	360	in_data[140]	M6	0.000	136.336
west	361	in_data[141]	M4	0.000	136.524
west	362	in_data[142]	M6	0.000	136.720
west	363	in_data[143]	M4	0.000	136.812
west	364	in_data[144]	M4	0.000	137.100
west	365	in_data[145]	M6	0.000	137.104
west	366	in_data[146]	M4	0.000	137.388
west	367	in_data[147]	M4	0.000	137.676
west	368	in_data[148]	M4	0.000	137.964
west	369	in_data[149]	M4	0.000	138.252
west	370	in_data[150]	M6	0.000	138.256
west	371	in_data[151]	M4	0.000	138.540
west	372	in_data[152]	M6	0.000	138.640
west	373	in_data[153]	M4	0.000	138.828
west	374	in_data[154]	M6	0.000	139.024
west	375	in_data[155]	M4	0.000	139.116
west	376	in_data[156]	M4	0.000	139.404
west	377	in_data[157]	M6	0.000	139.408
west	378	in_data[158]	M4	0.000	139.692
west	379	in_data[159]	M6	0.000	139.792
west	380	in_data[160]	M4	0.000	139.980
west	381	in_data[161]	M6	0.000	140.176
west	382	in_data[162]	M4	0.000	140.268
west	383	in_data[163]	M4	0.000	140.556
west	384	in_data[164]	M6	0.000	140.560
west	385	in_data[165]	M4	0.000	140.844
west	386	in_data[166]	M6	0.000	140.944
west	387	in_data[167]	M4	0.000	141.132
west	388	in_data[168]	M6	0.000	141.328
west	389	in_data[169]	M4	0.000	141.420
west	390	in_data[170]	M4	0.000	141.708
west	391	in_data[171]	M6	0.000	141.712
west	392	in_data[172]	M4	0.000	141.996
west	393	in_data[173]	M6	0.000	142.096
west	394	in_data[174]	M4	0.000	142.284
west	395	in_data[175]	M6	0.000	142.480
west	396	in_data[176]	M4	0.000	142.572
west	397	in_data[177]	M4	0.000	142.860
west	398	in_data[178]	M4	0.000	143.148
west	399	in_data[179]	M4	0.000	143.436
west	400	in_data[180]	M6	0.000	143.632
west	401	in_data[181]	M4	0.000	143.724
west	402	in_data[182]	M4	0.000	144.012
west	403	in_data[183]	M6	0.000	144.016
west	404	in_data[184]	M4	0.000	144.300
west	405	in_data[185]	M6	0.000	144.400
west	406	in_data[186]	M4	0.000	144.588
west	407	in_data[187]	M6	0.000	144.784
west	408	in_data[188]	M4	0.000	144.876
west	409	in_data[189]	M4	0.000	145.164
west	410	in_data[190]	M6	0.000	145.168
west	411	in_data[191]	M4	0.000	145.452
west	412	bs_data[128]	M6	0.000	145.552
west	413	bs_data[129]	M4	0.000	145.740
west	414	bs_data[130]	M6	0.000	145.936
west	415	bs_data[131]	M4	0.000	146.028
west	416	bs_data[132]	M4	0.000	146.316
west	417	bs_data[133]	M6	0.000	146.320
west	418	bs_data[134]	M4	0.000	146.604
west	419	bs_data[135]	M6	0.000	146.704
west	420	bs_data[136]	M4	0.000	146.892
west	421	bs_data[137]	M6	0.000	147.088
west	422	bs_data[138]	M4	0.000	147.180
west	423	bs_data[139]	M4	0.000	147.468
west	424	bs_data[140]	M6	0.000	147.472
west	425	bs_data[141]	M4	0.000	147.756
west	426	bs_data[142]	M6	0.000	147.856
west	427	bs_data[143]	M4	0.000	148.044
west	428	bs_data[144]	M4	0.000	148.332
west	429	bs_data[145]	M4	0.000	148.620
west	430	bs_data[146]	M4	0.000	148.908
west	431	bs_data[147]	M6	0.000	149.008
west	432	bs_data[148]	M4	0.000	149.196
west	433	bs_data[149]	M6	0.000	149.392
west	434	bs_data[150]	M4	0.000	149.484
west	435	bs_data[151]	M4	0.000	149.772
west	436	bs_data[152]	M6	0.000	149.776
west	437	bs_data[153]	M4	0.000	150.060
west	438	bs_data[154]	M6	0.000	150.160
west	439	bs_data[155]	M4	0.000	150.348
west	440	bs_data[156]	M6	0.000	150.544
west	441	bs_data[157]	M4	0.000	150.636
west	442	bs_data[158]	M4	0.000	150.924
west	443	bs_data[159]	M6	0.000	150.928
west	444	bs_data[160]	M4	0.000	151.212
west	445	bs_data[161]	M6	0.000	151.312
west	446	bs_data[162]	M4	0.000	151.500
west	447	bs_data[163]	M6	0.000	151.696
west	448	bs_data[164]	M4	0.000	151.788
west	449	bs_data[165]	M4	0.000	152.076
west	450	bs_data[166]	M6	0.000	152.080
west	451	bs_data[167]	M4	0.000	152.364
west	452	bs_data[168]	M6	0.000	152.464
west	453	bs_data[169]	M4	0.000	152.652
west	454	bs_data[170]	M6	0.000	152.848
west	455	bs_data[171]	M4	0.000	152.940
west	456	bs_data[172]	M4	0.000	153.228
west	457	bs_data[173]	M6	0.000	153.232
west	458	bs_data[174]	M4	0.000	153.516
west	459	bs_data[175]	M4	0.000	153.804
west	460	bs_data[176]	M4	0.000	154.092
west	461	bs_data[177]	M4	0.000	154.380
west	462	bs_data[178]	M6	0.000	154.384
west	463	bs_data[179]	M4	0.000	154.668
west	464	bs_data[180]	M6	0.000	154.768
west	465	bs_data[181]	M4	0.000	154.956
west	466	bs_data[182]	M6	0.000	155.152
west	467	bs_data[183]	M4	0.000	155.244
west	468	bs_data[184]	M4	0.000	155.532
west	469	bs_data[185]	M6	0.000	155.536
west	470	bs_data[186]	M4	0.000	155.820
west	471	bs_data[187]	M6	0.000	155.920
west	472	bs_data[188]	M4	0.000	156.108
west	473	bs_data[189]	M6	0.000	156.304
west	474	bs_data[190]	M4	0.000	156.396
west	475	bs_data[191]	M4	0.000	156.684
west	476	in_data[192]	M6	0.000	156.688
west	477	in_data[193]	M4	0.000	156.972
west	478	in_data[194]	M6	0.000	157.072
west	479	in_data[195]	M4	0.000	157.260
west	480	in_data[196]	M6	0.000	157.456
west	481	in_data[197]	M4	0.000	157.548
west	482	in_data[198]	M4	0.000	157.836
west	483	in_data[199]	M6	0.000	157.840
west	484	in_data[200]	M4	0.000	158.124
west	485	in_data[201]	M6	0.000	158.224
west	486	in_data[202]	M4	0.000	158.412
west	487	in_data[203]	M6	0.000	158.608
west	488	in_data[204]	M4	0.000	158.700
west	489	in_data[205]	M4	0.000	158.988
west	490	in_data[206]	M4	0.000	159.276
west	491	in_data[207]	M4	0.000	159.564
west	492	in_data[208]	M6	0.000	159.760
west	493	in_data[209]	M4	0.000	159.852
west	494	in_data[210]	M4	0.000	160.140
west	495	in_data[211]	M6	0.000	160.144
west	496	in_data[212]	M4	0.000	160.428
west	497	in_data[213]	M6	0.000	160.528
west	498	in_data[214]	M4	0.000	160.716
west	499	in_data[215]	M6	0.000	160.912
west	500	in_data[216]	M4	0.000	161.004
west	501	in_data[217]	M4	0.000	161.292
west	502	in_data[218]	M6	0.000	161.296
west	503	in_data[219]	M4	0.000	161.580
west	504	in_data[220]	M6	0.000	161.680
west	505	in_data[221]	M4	0.000	161.868
west	506	in_data[222]	M6	0.000	162.064
west	507	in_data[223]	M4	0.000	162.156
west	508	in_data[224]	M4	0.000	162.444
west	509	in_data[225]	M6	0.000	162.448
west	510	in_data[226]	M4	0.000	162.732
west	511	in_data[227]	M6	0.000	162.832
west	512	in_data[228]	M4	0.000	163.020
west	513	in_data[229]	M6	0.000	163.216
west	514	in_data[230]	M4	0.000	163.308
west	515	in_data[231]	M4	0.000	163.596
west	516	in_data[232]	M6	0.000	163.600
west	517	in_data[233]	M4	0.000	163.884
west	518	in_data[234]	M6	0.000	163.984
west	519	in_data[235]	M4	0.000	164.172
west	520	in_data[236]	M4	0.000	164.460
west	521	in_data[237]	M4	0.000	164.748
west	522	in_data[238]	M4	0.000	165.036
west	523	in_data[239]	M6	0.000	165.136
west	524	in_data[240]	M4	0.000	165.324
west	525	in_data[241]	M6	0.000	165.520
west	526	in_data[242]	M4	0.000	165.612
west	527	in_data[243]	M4	0.000	165.900
west	528	in_data[244]	M6	0.000	165.904
west	529	in_data[245]	M4	0.000	166.188
west	530	in_data[246]	M6	0.000	166.288
west	531	in_data[247]	M4	0.000	166.476
west	532	in_data[248]	M6	0.000	166.672
west	533	in_data[249]	M4	0.000	166.764
west	534	in_data[250]	M4	0.000	167.052
west	535	in_data[251]	M6	0.000	167.056
west	536	in_data[252]	M4	0.000	167.340
west	537	in_data[253]	M6	0.000	167.440
west	538	in_data[254]	M4	0.000	167.628
west	539	in_data[255]	M6	0.000	167.824
west	540	bs_data[192]	M4	0.000	167.916
west	541	bs_data[193]	M4	0.000	168.204
west	542	bs_data[194]	M6	0.000	168.208
west	543	bs_data[195]	M4	0.000	168.492
west	544	bs_data[196]	M6	0.000	168.592
west	545	bs_data[197]	M4	0.000	168.780
west	546	bs_data[198]	M6	0.000	168.976
west	547	bs_data[199]	M4	0.000	169.068
west	548	bs_data[200]	M4	0.000	169.356
west	549	bs_data[201]	M6	0.000	169.360
west	550	bs_data[202]	M4	0.000	169.644
west	551	bs_data[203]	M4	0.000	169.932
west	552	bs_data[204]	M4	0.000	170.220
west	553	bs_data[205]	M4	0.000	170.508
west	554	bs_data[206]	M6	0.000	170.512
west	555	bs_data[207]	M4	0.000	170.796
west	556	bs_data[208]	M6	0.000	170.896
west	557	bs_data[209]	M4	0.000	171.084
west	558	bs_data[210]	M6	0.000	171.280
west	559	bs_data[211]	M4	0.000	171.372
west	560	bs_data[212]	M4	0.000	171.660
west	561	bs_data[213]	M6	0.000	171.664
west	562	bs_data[214]	M4	0.000	171.948
west	563	bs_data[215]	M6	0.000	172.048
west	564	bs_data[216]	M4	0.000	172.236
west	565	bs_data[217]	M6	0.000	172.432
west	566	bs_data[218]	M4	0.000	172.524
west	567	bs_data[219]	M4	0.000	172.812
west	568	bs_data[220]	M6	0.000	172.816
west	569	bs_data[221]	M4	0.000	173.100
west	570	bs_data[222]	M6	0.000	173.200
west	571	bs_data[223]	M4	0.000	173.388
west	572	bs_data[224]	M6	0.000	173.584
west	573	bs_data[225]	M4	0.000	173.676
west	574	bs_data[226]	M4	0.000	173.964
west	575	bs_data[227]	M6	0.000	173.968
west	576	bs_data[228]	M4	0.000	174.252
west	577	bs_data[229]	M6	0.000	174.352
west	578	bs_data[230]	M4	0.000	174.540
west	579	bs_data[231]	M6	0.000	174.736
west	580	bs_data[232]	M4	0.000	174.828
west	581	bs_data[233]	M4	0.000	175.116
west	582	bs_data[234]	M4	0.000	175.404
west	583	bs_data[235]	M4	0.000	175.692
west	584	bs_data[236]	M6	0.000	175.888
west	585	bs_data[237]	M4	0.000	175.980
west	586	bs_data[238]	M4	0.000	176.268
west	587	bs_data[239]	M6	0.000	176.272
west	588	bs_data[240]	M4	0.000	176.556
west	589	bs_data[241]	M6	0.000	176.656
west	590	bs_data[242]	M4	0.000	176.844
west	591	bs_data[243]	M6	0.000	177.040
west	592	bs_data[244]	M4	0.000	177.132
west	593	bs_data[245]	M4	0.000	177.420
west	594	bs_data[246]	M6	0.000	177.424
west	595	bs_data[247]	M4	0.000	177.708
west	596	bs_data[248]	M6	0.000	177.808
west	597	bs_data[249]	M4	0.000	177.996
west	598	bs_data[250]	M6	0.000	178.192
west	599	bs_data[251]	M4	0.000	178.284
west	600	bs_data[252]	M4	0.000	178.572
west	601	bs_data[253]	M6	0.000	178.576
west	602	bs_data[254]	M4	0.000	178.860
west	603	bs_data[255]	M6	0.000	178.960
west	604	in_data[256]	M4	0.000	179.148
west	605	in_data[257]	M6	0.000	179.344
west	606	in_data[258]	M4	0.000	179.436
west	607	in_data[259]	M4	0.000	179.724
west	608	in_data[260]	M6	0.000	179.728
west	609	in_data[261]	M4	0.000	180.012
west	610	in_data[262]	M6	0.000	180.112
west	611	in_data[263]	M4	0.000	180.300
west	612	in_data[264]	M4	0.000	180.588
west	613	in_data[265]	M4	0.000	180.876
west	614	in_data[266]	M4	0.000	181.164
west	615	in_data[267]	M6	0.000	181.264
west	616	in_data[268]	M4	0.000	181.452
west	617	in_data[269]	M6	0.000	181.648
west	618	in_data[270]	M4	0.000	181.740
west	619	in_data[271]	M4	0.000	182.028
west	620	in_data[272]	M6	0.000	182.032
west	621	in_data[273]	M4	0.000	182.316
west	622	in_data[274]	M6	0.000	182.416
west	623	in_data[275]	M4	0.000	182.604
west	624	in_data[276]	M6	0.000	182.800
west	625	in_data[277]	M4	0.000	182.892
west	626	in_data[278]	M4	0.000	183.180
west	627	in_data[279]	M6	0.000	183.184
west	628	in_data[280]	M4	0.000	183.468
west	629	in_data[281]	M6	0.000	183.568
west	630	in_data[282]	M4	0.000	183.756
west	631	in_data[283]	M6	0.000	183.952
west	632	in_data[284]	M4	0.000	184.044
west	633	in_data[285]	M4	0.000	184.332
west	634	in_data[286]	M6	0.000	184.336
west	635	in_data[287]	M4	0.000	184.620
west	636	in_data[288]	M6	0.000	184.720
west	637	in_data[289]	M4	0.000	184.908
west	638	in_data[290]	M6	0.000	185.104
west	639	in_data[291]	M4	0.000	185.196
west	640	in_data[292]	M4	0.000	185.484
west	641	in_data[293]	M6	0.000	185.488
west	642	in_data[294]	M4	0.000	185.772
west	643	in_data[295]	M4	0.000	186.060
west	644	in_data[296]	M4	0.000	186.348
west	645	in_data[297]	M4	0.000	186.636
west	646	in_data[298]	M6	0.000	186.640
west	647	in_data[299]	M4	0.000	186.924
west	648	in_data[300]	M6	0.000	187.024
west	649	in_data[301]	M4	0.000	187.212
west	650	in_data[302]	M6	0.000	187.408
west	651	in_data[303]	M4	0.000	187.500
west	652	in_data[304]	M4	0.000	187.788
west	653	in_data[305]	M6	0.000	187.792
west	654	in_data[306]	M4	0.000	188.076
west	655	in_data[307]	M6	0.000	188.176
west	656	in_data[308]	M4	0.000	188.364
west	657	in_data[309]	M6	0.000	188.560
west	658	in_data[310]	M4	0.000	188.652
west	659	in_data[311]	M4	0.000	188.940
west	660	in_data[312]	M6	0.000	188.944
west	661	in_data[313]	M4	0.000	189.228
west	662	in_data[314]	M6	0.000	189.328
west	663	in_data[315]	M4	0.000	189.516
west	664	in_data[316]	M6	0.000	189.712
west	665	in_data[317]	M4	0.000	189.804
west	666	in_data[318]	M4	0.000	190.092
west	667	in_data[319]	M6	0.000	190.096
west	668	bs_data[256]	M4	0.000	190.380
west	669	bs_data[257]	M6	0.000	190.480
west	670	bs_data[258]	M4	0.000	190.668
west	671	bs_data[259]	M6	0.000	190.864
west	672	bs_data[260]	M4	0.000	190.956
west	673	bs_data[261]	M4	0.000	191.244
west	674	bs_data[262]	M4	0.000	191.532
west	675	bs_data[263]	M4	0.000	191.820
west	676	bs_data[264]	M6	0.000	192.016
west	677	bs_data[265]	M4	0.000	192.108
west	678	bs_data[266]	M4	0.000	192.396
west	679	bs_data[267]	M6	0.000	192.400
west	680	bs_data[268]	M4	0.000	192.684
west	681	bs_data[269]	M6	0.000	192.784
west	682	bs_data[270]	M4	0.000	192.972
west	683	bs_data[271]	M6	0.000	193.168
west	684	bs_data[272]	M4	0.000	193.260
west	685	bs_data[273]	M4	0.000	193.548
west	686	bs_data[274]	M6	0.000	193.552
west	687	bs_data[275]	M4	0.000	193.836
west	688	bs_data[276]	M6	0.000	193.936
west	689	bs_data[277]	M4	0.000	194.124
west	690	bs_data[278]	M6	0.000	194.320
west	691	bs_data[279]	M4	0.000	194.412
west	692	bs_data[280]	M4	0.000	194.700
west	693	bs_data[281]	M6	0.000	194.704
west	694	bs_data[282]	M4	0.000	194.988
west	695	bs_data[283]	M6	0.000	195.088
west	696	bs_data[284]	M4	0.000	195.276
west	697	bs_data[285]	M6	0.000	195.472
west	698	bs_data[286]	M4	0.000	195.564
west	699	bs_data[287]	M4	0.000	195.852
west	700	bs_data[288]	M6	0.000	195.856
west	701	bs_data[289]	M4	0.000	196.140
west	702	bs_data[290]	M6	0.000	196.240
west	703	bs_data[291]	M4	0.000	196.428
west	704	bs_data[292]	M4	0.000	196.716
west	705	bs_data[293]	M4	0.000	197.004
west	706	bs_data[294]	M4	0.000	197.292
west	707	bs_data[295]	M6	0.000	197.392
west	708	bs_data[296]	M4	0.000	197.580
west	709	bs_data[297]	M6	0.000	197.776
west	710	bs_data[298]	M4	0.000	197.868
west	711	bs_data[299]	M4	0.000	198.156
west	712	bs_data[300]	M6	0.000	198.160
west	713	bs_data[301]	M4	0.000	198.444
west	714	bs_data[302]	M6	0.000	198.544
west	715	bs_data[303]	M4	0.000	198.732
west	716	bs_data[304]	M6	0.000	198.928
west	717	bs_data[305]	M4	0.000	199.020
west	718	bs_data[306]	M4	0.000	199.308
west	719	bs_data[307]	M6	0.000	199.312
west	720	bs_data[308]	M4	0.000	199.596
west	721	bs_data[309]	M6	0.000	199.696
west	722	bs_data[310]	M4	0.000	199.884
west	723	bs_data[311]	M6	0.000	200.080
west	724	bs_data[312]	M4	0.000	200.172
west	725	bs_data[313]	M4	0.000	200.460
west	726	bs_data[314]	M6	0.000	200.464
west	727	bs_data[315]	M4	0.000	200.748
west	728	bs_data[316]	M6	0.000	200.848
west	729	bs_data[317]	M4	0.000	201.036
west	730	bs_data[318]	M6	0.000	201.232
west	731	bs_data[319]	M4	0.000	201.324
west	732	in_data[320]	M4	0.000	201.612
west	733	in_data[321]	M6	0.000	201.616
west	734	in_data[322]	M4	0.000	201.900
west	735	in_data[323]	M4	0.000	202.188
west	736	in_data[324]	M4	0.000	202.476
west	737	in_data[325]	M4	0.000	202.764
west	738	in_data[326]	M6	0.000	202.768
west	739	in_data[327]	M4	0.000	203.052
west	740	in_data[328]	M6	0.000	203.152
west	741	in_data[329]	M4	0.000	203.340
west	742	in_data[330]	M6	0.000	203.536
west	743	in_data[331]	M4	0.000	203.628
west	744	in_data[332]	M4	0.000	203.916
west	745	in_data[333]	M6	0.000	203.920
west	746	in_data[334]	M4	0.000	204.204
west	747	in_data[335]	M6	0.000	204.304
west	748	in_data[336]	M4	0.000	204.492
west	749	in_data[337]	M6	0.000	204.688
west	750	in_data[338]	M4	0.000	204.780
west	751	in_data[339]	M4	0.000	205.068
west	752	in_data[340]	M6	0.000	205.072
west	753	in_data[341]	M4	0.000	205.356
west	754	in_data[342]	M6	0.000	205.456
west	755	in_data[343]	M4	0.000	205.644
west	756	in_data[344]	M6	0.000	205.840
west	757	in_data[345]	M4	0.000	205.932
west	758	in_data[346]	M4	0.000	206.220
west	759	in_data[347]	M6	0.000	206.224
west	760	in_data[348]	M4	0.000	206.508
west	761	in_data[349]	M6	0.000	206.608
west	762	in_data[350]	M4	0.000	206.796
west	763	in_data[351]	M6	0.000	206.992
west	764	in_data[352]	M4	0.000	207.084
west	765	in_data[353]	M4	0.000	207.372
west	766	in_data[354]	M4	0.000	207.660
west	767	in_data[355]	M4	0.000	207.948
west	768	in_data[356]	M6	0.000	208.144
west	769	in_data[357]	M4	0.000	208.236
west	770	in_data[358]	M4	0.000	208.524
west	771	in_data[359]	M6	0.000	208.528
west	772	in_data[360]	M4	0.000	208.812
west	773	in_data[361]	M6	0.000	208.912
west	774	in_data[362]	M4	0.000	209.100
west	775	in_data[363]	M6	0.000	209.296
west	776	in_data[364]	M4	0.000	209.388
west	777	in_data[365]	M4	0.000	209.676
west	778	in_data[366]	M6	0.000	209.680
west	779	in_data[367]	M4	0.000	209.964
west	780	in_data[368]	M6	0.000	210.064
west	781	in_data[369]	M4	0.000	210.252
west	782	in_data[370]	M6	0.000	210.448
west	783	in_data[371]	M4	0.000	210.540
west	784	in_data[372]	M4	0.000	210.828
west	785	in_data[373]	M6	0.000	210.832
west	786	in_data[374]	M4	0.000	211.116
west	787	in_data[375]	M6	0.000	211.216
west	788	in_data[376]	M4	0.000	211.404
west	789	in_data[377]	M6	0.000	211.600
west	790	in_data[378]	M4	0.000	211.692
west	791	in_data[379]	M4	0.000	211.980
west	792	in_data[380]	M6	0.000	211.984
west	793	in_data[381]	M4	0.000	212.268
west	794	in_data[382]	M6	0.000	212.368
west	795	in_data[383]	M4	0.000	212.556
west	796	bs_data[320]	M4	0.000	212.844
west	797	bs_data[321]	M4	0.000	213.132
west	798	bs_data[322]	M4	0.000	213.420
west	799	bs_data[323]	M6	0.000	213.520
west	800	bs_data[324]	M4	0.000	213.708
west	801	bs_data[325]	M6	0.000	213.904
west	802	bs_data[326]	M4	0.000	213.996
west	803	bs_data[327]	M4	0.000	214.284
west	804	bs_data[328]	M6	0.000	214.288
west	805	bs_data[329]	M4	0.000	214.572
west	806	bs_data[330]	M6	0.000	214.672
west	807	bs_data[331]	M4	0.000	214.860
west	808	bs_data[332]	M6	0.000	215.056
west	809	bs_data[333]	M4	0.000	215.148
west	810	bs_data[334]	M4	0.000	215.436
west	811	bs_data[335]	M6	0.000	215.440
west	812	bs_data[336]	M4	0.000	215.724
west	813	bs_data[337]	M6	0.000	215.824
west	814	bs_data[338]	M4	0.000	216.012
west	815	bs_data[339]	M6	0.000	216.208
west	816	bs_data[340]	M4	0.000	216.300
west	817	bs_data[341]	M4	0.000	216.588
west	818	bs_data[342]	M6	0.000	216.592
west	819	bs_data[343]	M4	0.000	216.876
west	820	bs_data[344]	M6	0.000	216.976
west	821	bs_data[345]	M4	0.000	217.164
west	822	bs_data[346]	M6	0.000	217.360
west	823	bs_data[347]	M4	0.000	217.452
west	824	bs_data[348]	M4	0.000	217.740
west	825	bs_data[349]	M6	0.000	217.744
west	826	bs_data[350]	M4	0.000	218.028
west	827	bs_data[351]	M4	0.000	218.316
west	828	bs_data[352]	M4	0.000	218.604
west	829	bs_data[353]	M4	0.000	218.892
west	830	bs_data[354]	M6	0.000	218.896
west	831	bs_data[355]	M4	0.000	219.180
west	832	bs_data[356]	M6	0.000	219.280
west	833	bs_data[357]	M4	0.000	219.468
west	834	bs_data[358]	M6	0.000	219.664
west	835	bs_data[359]	M4	0.000	219.756
west	836	bs_data[360]	M4	0.000	220.044
west	837	bs_data[361]	M6	0.000	220.048
west	838	bs_data[362]	M4	0.000	220.332
west	839	bs_data[363]	M6	0.000	220.432
west	840	bs_data[364]	M4	0.000	220.620
west	841	bs_data[365]	M6	0.000	220.816
west	842	bs_data[366]	M4	0.000	220.908
west	843	bs_data[367]	M4	0.000	221.196
west	844	bs_data[368]	M6	0.000	221.200
west	845	bs_data[369]	M4	0.000	221.484
west	846	bs_data[370]	M6	0.000	221.584
west	847	bs_data[371]	M4	0.000	221.772
west	848	bs_data[372]	M6	0.000	221.968
west	849	bs_data[373]	M4	0.000	222.060
west	850	bs_data[374]	M4	0.000	222.348
west	851	bs_data[375]	M6	0.000	222.352
west	852	bs_data[376]	M4	0.000	222.636
west	853	bs_data[377]	M6	0.000	222.736
west	854	bs_data[378]	M4	0.000	222.924
west	855	bs_data[379]	M6	0.000	223.120
west	856	bs_data[380]	M4	0.000	223.212
west	857	bs_data[381]	M4	0.000	223.500
west	858	bs_data[382]	M4	0.000	223.788
west	859	bs_data[383]	M4	0.000	224.076
west	860	in_data[384]	M6	0.000	224.272
west	861	in_data[385]	M4	0.000	224.364
west	862	in_data[386]	M4	0.000	224.652
west	863	in_data[387]	M6	0.000	224.656
west	864	in_data[388]	M4	0.000	224.940
west	865	in_data[389]	M6	0.000	225.040
west	866	in_data[390]	M4	0.000	225.228
west	867	in_data[391]	M6	0.000	225.424
west	868	in_data[392]	M4	0.000	225.516
west	869	in_data[393]	M4	0.000	225.804
west	870	in_data[394]	M6	0.000	225.808
west	871	in_data[395]	M4	0.000	226.092
west	872	in_data[396]	M6	0.000	226.192
west	873	in_data[397]	M4	0.000	226.380
west	874	in_data[398]	M6	0.000	226.576
west	875	in_data[399]	M4	0.000	226.668
west	876	in_data[400]	M4	0.000	226.956
west	877	in_data[401]	M6	0.000	226.960
west	878	in_data[402]	M4	0.000	227.244
west	879	in_data[403]	M6	0.000	227.344
west	880	in_data[404]	M4	0.000	227.532
west	881	in_data[405]	M6	0.000	227.728
west	882	in_data[406]	M4	0.000	227.820
west	883	in_data[407]	M4	0.000	228.108
west	884	in_data[408]	M6	0.000	228.112
west	885	in_data[409]	M4	0.000	228.396
west	886	in_data[410]	M6	0.000	228.496
west	887	in_data[411]	M4	0.000	228.684
west	888	in_data[412]	M4	0.000	228.972
west	889	in_data[413]	M4	0.000	229.260
west	890	in_data[414]	M4	0.000	229.548
west	891	in_data[415]	M6	0.000	229.648
west	892	in_data[416]	M4	0.000	229.836
west	893	in_data[417]	M6	0.000	230.032
west	894	in_data[418]	M4	0.000	230.124
west	895	in_data[419]	M4	0.000	230.412
west	896	in_data[420]	M6	0.000	230.416
west	897	in_data[421]	M4	0.000	230.700
west	898	in_data[422]	M6	0.000	230.800
west	899	in_data[423]	M4	0.000	230.988
west	900	in_data[424]	M6	0.000	231.184
west	901	in_data[425]	M4	0.000	231.276
west	902	in_data[426]	M4	0.000	231.564
west	903	in_data[427]	M6	0.000	231.568
west	904	in_data[428]	M4	0.000	231.852
west	905	in_data[429]	M6	0.000	231.952
west	906	in_data[430]	M4	0.000	232.140
west	907	in_data[431]	M6	0.000	232.336
west	908	in_data[432]	M4	0.000	232.428
west	909	in_data[433]	M4	0.000	232.716
west	910	in_data[434]	M6	0.000	232.720
west	911	in_data[435]	M4	0.000	233.004
west	912	in_data[436]	M6	0.000	233.104
west	913	in_data[437]	M4	0.000	233.292
west	914	in_data[438]	M6	0.000	233.488
west	915	in_data[439]	M4	0.000	233.580
west	916	in_data[440]	M4	0.000	233.868
west	917	in_data[441]	M6	0.000	233.872
west	918	in_data[442]	M4	0.000	234.156
west	919	in_data[443]	M4	0.000	234.444
west	920	in_data[444]	M4	0.000	234.732
west	921	in_data[445]	M4	0.000	235.020
west	922	in_data[446]	M6	0.000	235.024
west	923	in_data[447]	M4	0.000	235.308
west	924	bs_data[384]	M6	0.000	235.408
west	925	bs_data[385]	M4	0.000	235.596
west	926	bs_data[386]	M6	0.000	235.792
west	927	bs_data[387]	M4	0.000	235.884
west	928	bs_data[388]	M4	0.000	236.172
west	929	bs_data[389]	M6	0.000	236.176
west	930	bs_data[390]	M4	0.000	236.460
west	931	bs_data[391]	M6	0.000	236.560
west	932	bs_data[392]	M4	0.000	236.748
west	933	bs_data[393]	M6	0.000	236.944
west	934	bs_data[394]	M4	0.000	237.036
west	935	bs_data[395]	M4	0.000	237.324
west	936	bs_data[396]	M6	0.000	237.328
west	937	bs_data[397]	M4	0.000	237.612
west	938	bs_data[398]	M6	0.000	237.712
west	939	bs_data[399]	M4	0.000	237.900
west	940	bs_data[400]	M6	0.000	238.096
west	941	bs_data[401]	M4	0.000	238.188
west	942	bs_data[402]	M4	0.000	238.476
west	943	bs_data[403]	M6	0.000	238.480
west	944	bs_data[404]	M4	0.000	238.764
west	945	bs_data[405]	M6	0.000	238.864
west	946	bs_data[406]	M4	0.000	239.052
west	947	bs_data[407]	M6	0.000	239.248
west	948	bs_data[408]	M4	0.000	239.340
west	949	bs_data[409]	M4	0.000	239.628
west	950	bs_data[410]	M4	0.000	239.916
west	951	bs_data[411]	M4	0.000	240.204
west	952	bs_data[412]	M6	0.000	240.400
west	953	bs_data[413]	M4	0.000	240.492
west	954	bs_data[414]	M4	0.000	240.780
west	955	bs_data[415]	M6	0.000	240.784
west	956	bs_data[416]	M4	0.000	241.068
west	957	bs_data[417]	M6	0.000	241.168
west	958	bs_data[418]	M4	0.000	241.356
west	959	bs_data[419]	M6	0.000	241.552
west	960	bs_data[420]	M4	0.000	241.644
west	961	bs_data[421]	M4	0.000	241.932
west	962	bs_data[422]	M6	0.000	241.936
west	963	bs_data[423]	M4	0.000	242.220
west	964	bs_data[424]	M6	0.000	242.320
west	965	bs_data[425]	M4	0.000	242.508
west	966	bs_data[426]	M6	0.000	242.704
west	967	bs_data[427]	M4	0.000	242.796
west	968	bs_data[428]	M4	0.000	243.084
west	969	bs_data[429]	M6	0.000	243.088
west	970	bs_data[430]	M4	0.000	243.372
west	971	bs_data[431]	M6	0.000	243.472
west	972	bs_data[432]	M4	0.000	243.660
west	973	bs_data[433]	M6	0.000	243.856
west	974	bs_data[434]	M4	0.000	243.948
west	975	bs_data[435]	M4	0.000	244.236
west	976	bs_data[436]	M6	0.000	244.240
west	977	bs_data[437]	M4	0.000	244.524
west	978	bs_data[438]	M6	0.000	244.624
west	979	bs_data[439]	M4	0.000	244.812
west	980	bs_data[440]	M4	0.000	245.100
west	981	bs_data[441]	M4	0.000	245.388
west	982	bs_data[442]	M4	0.000	245.676
west	983	bs_data[443]	M6	0.000	245.776
west	984	bs_data[444]	M4	0.000	245.964
west	985	bs_data[445]	M6	0.000	246.160
west	986	bs_data[446]	M4	0.000	246.252
west	987	bs_data[447]	M4	0.000	246.540
west	988	in_data[448]	M6	0.000	246.544
west	989	in_data[449]	M4	0.000	246.828
west	990	in_data[450]	M6	0.000	246.928
west	991	in_data[451]	M4	0.000	247.116
west	992	in_data[452]	M6	0.000	247.312
west	993	in_data[453]	M4	0.000	247.404
west	994	in_data[454]	M4	0.000	247.692
west	995	in_data[455]	M6	0.000	247.696
west	996	in_data[456]	M4	0.000	247.980
west	997	in_data[457]	M6	0.000	248.080
west	998	in_data[458]	M4	0.000	248.268
west	999	in_data[459]	M6	0.000	248.464
west	1000	in_data[460]	M4	0.000	248.556
west	1001	in_data[461]	M4	0.000	248.844
west	1002	in_data[462]	M6	0.000	248.848
west	1003	in_data[463]	M4	0.000	249.132
west	1004	in_data[464]	M6	0.000	249.232
west	1005	in_data[465]	M4	0.000	249.420
west	1006	in_data[466]	M6	0.000	249.616
west	1007	in_data[467]	M4	0.000	249.708
west	1008	in_data[468]	M4	0.000	249.996
west	1009	in_data[469]	M6	0.000	250.000
west	1010	in_data[470]	M4	0.000	250.284
west	1011	in_data[471]	M4	0.000	250.572
west	1012	in_data[472]	M4	0.000	250.860
west	1013	in_data[473]	M4	0.000	251.148
west	1014	in_data[474]	M6	0.000	251.152
west	1015	in_data[475]	M4	0.000	251.436
west	1016	in_data[476]	M6	0.000	251.536
west	1017	in_data[477]	M4	0.000	251.724
west	1018	in_data[478]	M6	0.000	251.920
west	1019	in_data[479]	M4	0.000	252.012
west	1020	in_data[480]	M4	0.000	252.300
west	1021	in_data[481]	M6	0.000	252.304
west	1022	in_data[482]	M4	0.000	252.588
west	1023	in_data[483]	M6	0.000	252.688
west	1024	in_data[484]	M4	0.000	252.876
west	1025	in_data[485]	M6	0.000	253.072
west	1026	in_data[486]	M4	0.000	253.164
west	1027	in_data[487]	M4	0.000	253.452
west	1028	in_data[488]	M6	0.000	253.456
west	1029	in_data[489]	M4	0.000	253.740
west	1030	in_data[490]	M6	0.000	253.840
west	1031	in_data[491]	M4	0.000	254.028
west	1032	in_data[492]	M6	0.000	254.224
west	1033	in_data[493]	M4	0.000	254.316
west	1034	in_data[494]	M4	0.000	254.604
west	1035	in_data[495]	M6	0.000	254.608
west	1036	in_data[496]	M4	0.000	254.892
west	1037	in_data[497]	M6	0.000	254.992
west	1038	in_data[498]	M4	0.000	255.180
west	1039	in_data[499]	M6	0.000	255.376
west	1040	in_data[500]	M4	0.000	255.468
west	1041	in_data[501]	M4	0.000	255.756
west	1042	in_data[502]	M4	0.000	256.044
west	1043	in_data[503]	M4	0.000	256.332
west	1044	in_data[504]	M6	0.000	256.528
west	1045	in_data[505]	M4	0.000	256.620
west	1046	in_data[506]	M4	0.000	256.908
west	1047	in_data[507]	M6	0.000	256.912
west	1048	in_data[508]	M4	0.000	257.196
west	1049	in_data[509]	M6	0.000	257.296
west	1050	in_data[510]	M4	0.000	257.484
west	1051	in_data[511]	M6	0.000	257.680
west	1052	bs_data[448]	M4	0.000	257.772
west	1053	bs_data[449]	M4	0.000	258.060
west	1054	bs_data[450]	M6	0.000	258.064
west	1055	bs_data[451]	M4	0.000	258.348
west	1056	bs_data[452]	M6	0.000	258.448
west	1057	bs_data[453]	M4	0.000	258.636
west	1058	bs_data[454]	M6	0.000	258.832
west	1059	bs_data[455]	M4	0.000	258.924
west	1060	bs_data[456]	M4	0.000	259.212
west	1061	bs_data[457]	M6	0.000	259.216
west	1062	bs_data[458]	M4	0.000	259.500
west	1063	bs_data[459]	M6	0.000	259.600
west	1064	bs_data[460]	M4	0.000	259.788
west	1065	bs_data[461]	M6	0.000	259.984
west	1066	bs_data[462]	M4	0.000	260.076
west	1067	bs_data[463]	M4	0.000	260.364
west	1068	bs_data[464]	M6	0.000	260.368
west	1069	bs_data[465]	M4	0.000	260.652
west	1070	bs_data[466]	M6	0.000	260.752
west	1071	bs_data[467]	M4	0.000	260.940
west	1072	bs_data[468]	M4	0.000	261.228
west	1073	bs_data[469]	M4	0.000	261.516
west	1074	bs_data[470]	M4	0.000	261.804
west	1075	bs_data[471]	M6	0.000	261.904
west	1076	bs_data[472]	M4	0.000	262.092
west	1077	bs_data[473]	M6	0.000	262.288
west	1078	bs_data[474]	M4	0.000	262.380
west	1079	bs_data[475]	M4	0.000	262.668
west	1080	bs_data[476]	M6	0.000	262.672
west	1081	bs_data[477]	M4	0.000	262.956
west	1082	bs_data[478]	M6	0.000	263.056
west	1083	bs_data[479]	M4	0.000	263.244
west	1084	bs_data[480]	M6	0.000	263.440
west	1085	bs_data[481]	M4	0.000	263.532
west	1086	bs_data[482]	M4	0.000	263.820
west	1087	bs_data[483]	M6	0.000	263.824
west	1088	bs_data[484]	M4	0.000	264.108
west	1089	bs_data[485]	M6	0.000	264.208
west	1090	bs_data[486]	M4	0.000	264.396
west	1091	bs_data[487]	M6	0.000	264.592
west	1092	bs_data[488]	M4	0.000	264.684
west	1093	bs_data[489]	M4	0.000	264.972
west	1094	bs_data[490]	M6	0.000	264.976
west	1095	bs_data[491]	M4	0.000	265.260
west	1096	bs_data[492]	M6	0.000	265.360
west	1097	bs_data[493]	M4	0.000	265.548
west	1098	bs_data[494]	M6	0.000	265.744
west	1099	bs_data[495]	M4	0.000	265.836
west	1100	bs_data[496]	M4	0.000	266.124
west	1101	bs_data[497]	M6	0.000	266.128
west	1102	bs_data[498]	M4	0.000	266.412
west	1103	bs_data[499]	M4	0.000	266.700
west	1104	bs_data[500]	M4	0.000	266.988
west	1105	bs_data[501]	M4	0.000	267.276
west	1106	bs_data[502]	M6	0.000	267.280
west	1107	bs_data[503]	M4	0.000	267.564
west	1108	bs_data[504]	M6	0.000	267.664
west	1109	bs_data[505]	M4	0.000	267.852
west	1110	bs_data[506]	M6	0.000	268.048
west	1111	bs_data[507]	M4	0.000	268.140
west	1112	bs_data[508]	M4	0.000	268.428
west	1113	bs_data[509]	M6	0.000	268.432
west	1114	bs_data[510]	M4	0.000	268.716
west	1115	bs_data[511]	M6	0.000	268.816
south	0	scan_in[0]	M5	3.180	0.000
south	1	scan_out[0]	M5	3.468	0.000
south	2	scan_in[1]	M5	4.332	0.000
south	3	scan_out[1]	M5	4.620	0.000
south	4	scan_in[2]	M5	7.500	0.000
south	5	scan_out[2]	M5	7.788	0.000
south	6	scan_in[3]	M5	11.820	0.000
south	7	scan_out[3]	M5	12.684	0.000
south	8	scan_in[4]	M5	16.428	0.000
south	9	scan_out[4]	M5	16.716	0.000
south	10	scan_in[5]	M5	21.036	0.000
south	11	scan_out[5]	M5	21.324	0.000
south	12	scan_in[6]	M5	25.356	0.000
south	13	scan_out[6]	M5	25.644	0.000
south	14	scan_in[7]	M5	29.964	0.000
south	15	scan_out[7]	M5	30.252	0.000
south	16	scan_in[8]	M5	34.860	0.000
south	17	scan_out[8]	M5	35.148	0.000
south	18	scan_in[9]	M5	40.332	0.000
south	19	scan_out[9]	M5	40.620	0.000
south	20	scan_in[10]	M5	47.820	0.000
south	21	scan_out[10]	M5	48.108	0.000
south	22	scan_in[11]	M5	53.868	0.000
south	23	scan_out[11]	M5	54.156	0.000
south	24	scan_in[12]	M5	59.628	0.000
south	25	scan_out[12]	M5	59.916	0.000
south	26	scan_in[13]	M5	65.388	0.000
south	27	scan_out[13]	M5	65.676	0.000
south	28	scan_en	M5	67.116	0.000
south	29	rst_n	M5	67.404	0.000
south	30	clk	M5	67.692	0.000
south	31	cfg_clk	M5	67.980	0.000
south	32	cfg_rst_n	M5	68.268	0.000
south	33	cfg_req	M5	68.844	0.000
south	34	cfg_write	M5	69.708	0.000
south	35	cfg_addr[0]	M5	70.284	0.000
south	36	cfg_addr[1]	M5	71.148	0.000
south	37	scan_in[14]	M5	71.436	0.000
south	38	scan_out[14]	M5	72.012	0.000
south	39	cfg_addr[2]	M5	72.876	0.000
south	40	cfg_addr[3]	M5	73.452	0.000
south	41	cfg_addr[4]	M5	74.316	0.000
south	42	cfg_addr[5]	M5	75.180	0.000
south	43	cfg_addr[6]	M5	75.756	0.000
south	44	cfg_addr[7]	M5	76.620	0.000
south	45	scan_in[15]	M5	77.484	0.000
south	46	scan_out[15]	M5	77.772	0.000
south	47	cfg_wdata[0]	M5	78.636	0.000
south	48	cfg_wdata[1]	M5	79.212	0.000
south	49	cfg_wdata[2]	M5	80.076	0.000
south	50	cfg_wdata[3]	M5	80.940	0.000
south	51	cfg_wdata[4]	M5	81.516	0.000
south	52	cfg_wdata[5]	M5	82.956	0.000
south	53	cfg_wdata[6]	M5	83.532	0.000
south	54	cfg_wdata[7]	M5	84.396	0.000
south	55	cfg_wdata[8]	M5	85.260	0.000
south	56	cfg_wdata[9]	M5	85.836	0.000
south	57	cfg_wdata[10]	M5	86.700	0.000
south	58	cfg_wdata[11]	M5	87.564	0.000
south	59	cfg_wdata[12]	M5	88.428	0.000
south	60	cfg_wdata[13]	M5	89.292	0.000
south	61	cfg_wdata[14]	M5	90.156	0.000
south	62	cfg_wdata[15]	M5	90.732	0.000
south	63	cfg_wdata[16]	M5	91.596	0.000
south	64	cfg_wdata[17]	M5	92.460	0.000
south	65	cfg_wdata[18]	M5	93.036	0.000
south	66	cfg_wdata[19]	M5	94.188	0.000
south	67	cfg_wdata[20]	M5	94.764	0.000
south	68	cfg_wdata[21]	M5	95.628	0.000
south	69	cfg_wdata[22]	M5	96.492	0.000
south	70	cfg_wdata[23]	M5	97.068	0.000
south	71	cfg_wdata[24]	M5	97.932	0.000
south	72	cfg_wdata[25]	M5	99.372	0.000
south	73	cfg_wdata[26]	M5	99.948	0.000
south	74	cfg_wdata[27]	M5	100.812	0.000
south	75	cfg_wdata[28]	M5	101.676	0.000
south	76	cfg_wdata[29]	M5	102.252	0.000
south	77	cfg_wdata[30]	M5	103.116	0.000
south	78	cfg_wdata[31]	M5	104.556	0.000
south	79	cfg_ack	M5	105.132	0.000
south	80	cfg_rdata[0]	M5	105.996	0.000
south	81	cfg_rdata[1]	M5	106.860	0.000
south	82	cfg_rdata[2]	M5	107.436	0.000
south	83	cfg_rdata[3]	M5	108.300	0.000
south	84	cfg_rdata[4]	M5	108.876	0.000
south	85	cfg_rdata[5]	M5	110.028	0.000
south	86	cfg_rdata[6]	M5	110.892	0.000
south	87	cfg_rdata[7]	M5	111.468	0.000
south	88	cfg_rdata[8]	M5	112.332	0.000
south	89	cfg_rdata[9]	M5	113.196	0.000
south	90	cfg_rdata[10]	M5	113.772	0.000
south	91	cfg_rdata[11]	M5	114.636	0.000
south	92	cfg_rdata[12]	M5	115.788	0.000
south	93	cfg_rdata[13]	M5	116.364	0.000
south	94	cfg_rdata[14]	M5	117.228	0.000
south	95	cfg_rdata[15]	M5	118.092	0.000
south	96	cfg_rdata[16]	M5	118.668	0.000
south	97	cfg_rdata[17]	M5	119.532	0.000
south	98	cfg_rdata[18]	M5	120.684	0.000
south	99	cfg_rdata[19]	M5	121.548	0.000
south	100	cfg_rdata[20]	M5	122.412	0.000
south	101	cfg_rdata[21]	M5	122.988	0.000
south	102	cfg_rdata[22]	M5	123.852	0.000
south	103	cfg_rdata[23]	M5	124.716	0.000
south	104	cfg_rdata[24]	M5	125.292	0.000
south	105	cfg_rdata[25]	M5	126.732	0.000
south	106	cfg_rdata[26]	M5	127.596	0.000
south	107	cfg_rdata[27]	M5	128.172	0.000
south	108	cfg_rdata[28]	M5	129.036	0.000
south	109	cfg_rdata[29]	M5	129.900	0.000
south	110	cfg_rdata[30]	M5	130.476	0.000
south	111	cfg_rdata[31]	M5	131.628	0.000
