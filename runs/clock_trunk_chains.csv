# written by flow/trunk_probe.tcl (make trunk-probe), parts trunk_M5, trunk_M6 and trunk_M7
parasitics,layer,cell,spacing_um,stages,corner,stage_ps,worst_stage_ps,ps_per_um,worst_slew_ps
global_route,M5,BUFx10_L,60,12,slow,41.59,41.90,0.6931,32.9
global_route,M5,BUFx10_L,80,9,slow,50.36,50.46,0.6295,46.0
global_route,M5,BUFx10_L,100,7,slow,59.86,59.95,0.5986,61.9
global_route,M5,BUFx10_L,120,6,slow,71.28,71.39,0.5940,81.5
global_route,M5,BUFx10_L,150,5,slow,88.08,88.43,0.5872,114.1
global_route,M5,BUFx10_L,200,3,slow,123.32,123.33,0.6166,185.1
global_route,M5,BUFx10_L,250,3,slow,164.17,164.44,0.6567,274.6
global_route,M5,BUFx12f_L,60,12,slow,34.95,35.26,0.5825,33.6
global_route,M5,BUFx12f_L,80,9,slow,43.69,43.79,0.5461,48.4
global_route,M5,BUFx12f_L,100,7,slow,52.15,52.25,0.5215,64.0
global_route,M5,BUFx12f_L,120,6,slow,62.75,62.88,0.5229,84.7
global_route,M5,BUFx12f_L,150,5,slow,78.58,78.89,0.5239,118.3
global_route,M5,BUFx12f_L,200,3,slow,112.65,112.69,0.5633,193.1
global_route,M5,BUFx12f_L,250,3,slow,151.10,151.25,0.6044,282.5
global_route,M5,BUFx16f_L,60,12,slow,38.37,38.53,0.6395,32.8
global_route,M5,BUFx16f_L,80,9,slow,46.06,46.16,0.5757,45.4
global_route,M5,BUFx16f_L,100,7,slow,55.94,56.04,0.5594,63.4
global_route,M5,BUFx16f_L,120,6,slow,65.51,65.68,0.5459,81.1
global_route,M5,BUFx16f_L,150,5,slow,82.77,83.10,0.5518,116.4
global_route,M5,BUFx16f_L,200,3,slow,115.92,115.95,0.5796,186.8
global_route,M5,BUFx16f_L,250,3,slow,156.43,156.59,0.6257,279.9
global_route,M5,BUFx24_L,60,12,slow,44.40,44.72,0.7399,32.4
global_route,M5,BUFx24_L,80,9,slow,52.20,52.32,0.6525,44.5
global_route,M5,BUFx24_L,100,7,slow,62.23,62.35,0.6223,61.8
global_route,M5,BUFx24_L,120,6,slow,73.06,73.22,0.6088,80.7
global_route,M5,BUFx24_L,150,5,slow,91.06,91.42,0.6071,116.1
global_route,M5,BUFx24_L,200,3,slow,125.18,125.19,0.6259,186.1
global_route,M5,BUFx24_L,250,3,slow,166.70,166.89,0.6668,278.9
global_route,M5,BUFx12f_SL,60,12,slow,30.48,30.63,0.5079,32.4
global_route,M5,BUFx12f_SL,80,9,slow,37.71,37.82,0.4714,45.6
global_route,M5,BUFx12f_SL,100,7,slow,46.49,46.59,0.4649,62.9
global_route,M5,BUFx12f_SL,120,6,slow,55.72,55.94,0.4643,82.0
global_route,M5,BUFx12f_SL,150,5,slow,72.13,72.44,0.4809,117.5
global_route,M5,BUFx12f_SL,200,3,slow,104.05,104.08,0.5203,188.5
global_route,M5,BUFx12f_SL,250,3,slow,143.52,143.70,0.5741,281.6
global_route,M5,BUFx16f_SL,60,12,slow,32.91,33.21,0.5485,31.2
global_route,M5,BUFx16f_SL,80,9,slow,40.69,40.79,0.5087,44.8
global_route,M5,BUFx16f_SL,100,7,slow,48.87,48.96,0.4887,60.7
global_route,M5,BUFx16f_SL,120,6,slow,59.04,59.21,0.4920,80.9
global_route,M5,BUFx16f_SL,150,5,slow,74.77,75.09,0.4984,114.1
global_route,M5,BUFx16f_SL,200,3,slow,107.91,107.91,0.5396,186.6
global_route,M5,BUFx16f_SL,250,3,slow,146.65,146.83,0.5866,276.2
global_route,M5,BUFx24_SL,60,12,slow,38.51,38.81,0.6418,32.1
global_route,M5,BUFx24_SL,80,9,slow,46.36,46.47,0.5795,45.5
global_route,M5,BUFx24_SL,100,7,slow,54.43,54.54,0.5443,60.5
global_route,M5,BUFx24_SL,120,6,slow,65.39,65.52,0.5450,81.7
global_route,M5,BUFx24_SL,150,5,slow,81.14,81.50,0.5410,114.1
global_route,M5,BUFx24_SL,200,3,slow,115.42,115.47,0.5771,187.2
global_route,M5,BUFx24_SL,250,3,slow,154.31,154.53,0.6172,275.3
global_route,M5,CKINVDCx16_L,60,12,slow,31.69,33.66,0.5281,61.7
global_route,M5,CKINVDCx16_L,80,9,slow,41.74,44.57,0.5218,84.1
global_route,M5,CKINVDCx16_L,100,7,slow,50.75,54.23,0.5075,106.0
global_route,M5,CKINVDCx16_L,120,6,slow,64.71,68.15,0.5392,138.0
global_route,M5,CKINVDCx16_L,150,5,slow,83.62,89.36,0.5575,187.2
global_route,M5,CKINVDCx16_L,200,3,slow,122.52,130.49,0.6126,284.1
global_route,M5,CKINVDCx16_L,250,3,slow,165.40,176.96,0.6616,391.6
global_route,M5,CKINVDCx20_L,60,12,slow,35.70,38.25,0.5951,72.9
global_route,M5,CKINVDCx20_L,80,9,slow,44.06,47.03,0.5507,91.6
global_route,M5,CKINVDCx20_L,100,7,slow,55.63,59.29,0.5563,120.6
global_route,M5,CKINVDCx20_L,120,6,slow,67.87,71.42,0.5656,148.6
global_route,M5,CKINVDCx20_L,150,5,slow,88.43,94.45,0.5895,204.3
global_route,M5,CKINVDCx20_L,200,3,slow,124.78,132.51,0.6239,293.5
global_route,M5,CKINVDCx20_L,250,3,slow,173.48,184.13,0.6939,419.7
global_route,M5,BUFx10_L,60,12,fast,26.07,26.34,0.4345,25.7
global_route,M5,BUFx10_L,80,9,fast,33.32,33.41,0.4165,38.3
global_route,M5,BUFx10_L,100,7,fast,41.19,41.28,0.4119,53.5
global_route,M5,BUFx10_L,120,6,fast,50.60,50.70,0.4216,72.4
global_route,M5,BUFx10_L,150,5,fast,65.73,66.00,0.4382,104.7
global_route,M5,BUFx10_L,200,3,fast,97.27,97.35,0.4864,174.7
global_route,M5,BUFx10_L,250,3,fast,134.70,134.82,0.5388,263.2
global_route,M5,BUFx12f_L,60,12,fast,23.83,24.12,0.3971,28.8
global_route,M5,BUFx12f_L,80,9,fast,31.29,31.40,0.3911,43.3
global_route,M5,BUFx12f_L,100,7,fast,38.59,38.68,0.3859,58.7
global_route,M5,BUFx12f_L,120,6,fast,48.15,48.27,0.4013,79.5
global_route,M5,BUFx12f_L,150,5,fast,62.67,62.93,0.4178,112.8
global_route,M5,BUFx12f_L,200,3,fast,94.29,94.38,0.4715,187.4
global_route,M5,BUFx12f_L,250,3,fast,130.34,130.40,0.5214,276.3
global_route,M5,BUFx16f_L,60,12,fast,26.23,26.35,0.4371,28.9
global_route,M5,BUFx16f_L,80,9,fast,32.91,33.01,0.4114,41.5
global_route,M5,BUFx16f_L,100,7,fast,41.49,41.58,0.4149,59.4
global_route,M5,BUFx16f_L,120,6,fast,49.93,50.25,0.4161,77.5
global_route,M5,BUFx16f_L,150,5,fast,65.76,66.03,0.4384,112.9
global_route,M5,BUFx16f_L,200,3,fast,96.34,96.43,0.4817,183.4
global_route,M5,BUFx16f_L,250,3,fast,134.43,134.49,0.5377,276.1
global_route,M5,BUFx24_L,60,12,fast,29.73,30.04,0.4954,29.3
global_route,M5,BUFx24_L,80,9,fast,36.85,36.95,0.4607,41.8
global_route,M5,BUFx24_L,100,7,fast,45.45,45.53,0.4545,59.1
global_route,M5,BUFx24_L,120,6,fast,54.66,54.96,0.4555,78.2
global_route,M5,BUFx24_L,150,5,fast,70.99,71.27,0.4733,113.8
global_route,M5,BUFx24_L,200,3,fast,102.19,102.28,0.5110,184.0
global_route,M5,BUFx24_L,250,3,fast,141.26,141.31,0.5650,277.1
global_route,M5,BUFx12f_SL,60,12,fast,22.33,22.45,0.3722,29.0
global_route,M5,BUFx12f_SL,80,9,fast,28.78,28.89,0.3598,42.0
global_route,M5,BUFx12f_SL,100,7,fast,36.74,36.84,0.3674,59.4
global_route,M5,BUFx12f_SL,120,6,fast,45.25,45.55,0.3771,78.6
global_route,M5,BUFx12f_SL,150,5,fast,60.48,60.74,0.4032,114.0
global_route,M5,BUFx12f_SL,200,3,fast,90.17,90.24,0.4508,184.8
global_route,M5,BUFx12f_SL,250,3,fast,127.25,127.33,0.5090,277.9
global_route,M5,BUFx16f_SL,60,12,fast,24.00,24.30,0.4001,28.5
global_route,M5,BUFx16f_SL,80,9,fast,31.04,31.14,0.3880,42.3
global_route,M5,BUFx16f_SL,100,7,fast,38.49,38.58,0.3849,58.2
global_route,M5,BUFx16f_SL,120,6,fast,47.82,48.10,0.3985,78.8
global_route,M5,BUFx16f_SL,150,5,fast,62.46,62.72,0.4164,112.2
global_route,M5,BUFx16f_SL,200,3,fast,93.37,93.45,0.4669,185.1
global_route,M5,BUFx16f_SL,250,3,fast,129.70,129.75,0.5188,274.8
global_route,M5,BUFx24_SL,60,12,fast,27.57,27.86,0.4595,29.6
global_route,M5,BUFx24_SL,80,9,fast,34.84,34.94,0.4355,43.6
global_route,M5,BUFx24_SL,100,7,fast,42.23,42.33,0.4223,58.9
global_route,M5,BUFx24_SL,120,6,fast,52.22,52.44,0.4352,80.4
global_route,M5,BUFx24_SL,150,5,fast,66.90,67.19,0.4460,113.2
global_route,M5,BUFx24_SL,200,3,fast,98.86,98.90,0.4943,187.1
global_route,M5,BUFx24_SL,250,3,fast,135.38,135.47,0.5415,275.6
global_route,M5,CKINVDCx16_L,60,12,fast,26.34,28.47,0.4389,58.4
global_route,M5,CKINVDCx16_L,80,9,fast,35.55,38.73,0.4443,82.3
global_route,M5,CKINVDCx16_L,100,7,fast,43.72,47.74,0.4372,104.2
global_route,M5,CKINVDCx16_L,120,6,fast,56.61,60.72,0.4717,136.6
global_route,M5,CKINVDCx16_L,150,5,fast,73.39,80.40,0.4893,184.8
global_route,M5,CKINVDCx16_L,200,3,fast,107.96,117.87,0.5398,277.2
global_route,M5,CKINVDCx16_L,250,3,fast,148.25,162.95,0.5930,389.8
global_route,M5,CKINVDCx20_L,60,12,fast,31.17,34.30,0.5195,71.6
global_route,M5,CKINVDCx20_L,80,9,fast,39.32,42.99,0.4916,92.3
global_route,M5,CKINVDCx20_L,100,7,fast,50.31,54.97,0.5031,122.0
global_route,M5,CKINVDCx20_L,120,6,fast,61.90,66.50,0.5159,150.1
global_route,M5,CKINVDCx20_L,150,5,fast,80.78,88.72,0.5386,206.5
global_route,M5,CKINVDCx20_L,200,3,fast,115.12,125.77,0.5756,299.5
global_route,M5,CKINVDCx20_L,250,3,fast,160.55,175.36,0.6422,426.9
extracted,M5,BUFx10_L,60,12,slow,31.51,31.57,0.5252,18.4
extracted,M5,BUFx10_L,80,9,slow,35.26,35.28,0.4407,23.6
extracted,M5,BUFx10_L,100,7,slow,39.73,39.75,0.3973,30.3
extracted,M5,BUFx10_L,120,6,slow,44.71,44.74,0.3726,37.8
extracted,M5,BUFx10_L,150,5,slow,52.82,52.88,0.3521,51.2
extracted,M5,BUFx10_L,200,3,slow,68.89,69.02,0.3445,79.1
extracted,M5,BUFx10_L,250,3,slow,87.10,87.24,0.3484,115.2
extracted,M5,BUFx12f_L,60,12,slow,26.39,26.46,0.4398,19.6
extracted,M5,BUFx12f_L,80,9,slow,30.22,30.25,0.3778,25.9
extracted,M5,BUFx12f_L,100,7,slow,34.75,34.78,0.3475,33.4
extracted,M5,BUFx12f_L,120,6,slow,39.84,39.88,0.3320,42.0
extracted,M5,BUFx12f_L,150,5,slow,47.35,47.40,0.3157,56.3
extracted,M5,BUFx12f_L,200,3,slow,62.83,62.88,0.3142,87.0
extracted,M5,BUFx12f_L,250,3,slow,80.26,80.35,0.3210,124.6
extracted,M5,BUFx16f_L,60,12,slow,29.74,29.80,0.4956,18.9
extracted,M5,BUFx16f_L,80,9,slow,33.54,33.55,0.4192,24.9
extracted,M5,BUFx16f_L,100,7,slow,37.98,38.01,0.3798,32.1
extracted,M5,BUFx16f_L,120,6,slow,43.31,43.32,0.3609,40.8
extracted,M5,BUFx16f_L,150,5,slow,51.14,51.20,0.3409,55.3
extracted,M5,BUFx16f_L,200,3,slow,67.29,67.36,0.3365,86.2
extracted,M5,BUFx16f_L,250,3,slow,84.86,84.98,0.3395,123.2
extracted,M5,BUFx24_L,60,12,slow,36.17,36.22,0.6028,20.3
extracted,M5,BUFx24_L,80,9,slow,40.01,40.02,0.5001,25.6
extracted,M5,BUFx24_L,100,7,slow,44.49,44.50,0.4449,32.4
extracted,M5,BUFx24_L,120,6,slow,49.62,49.63,0.4135,40.4
extracted,M5,BUFx24_L,150,5,slow,58.08,58.14,0.3872,55.0
extracted,M5,BUFx24_L,200,3,slow,74.92,75.00,0.3746,85.0
extracted,M5,BUFx24_L,250,3,slow,93.50,93.62,0.3740,122.5
extracted,M5,BUFx12f_SL,60,12,slow,22.84,22.91,0.3806,18.9
extracted,M5,BUFx12f_SL,80,9,slow,26.40,26.42,0.3300,25.3
extracted,M5,BUFx12f_SL,100,7,slow,30.39,30.42,0.3039,32.6
extracted,M5,BUFx12f_SL,120,6,slow,35.13,35.14,0.2927,41.4
extracted,M5,BUFx12f_SL,150,5,slow,42.22,42.27,0.2815,55.7
extracted,M5,BUFx12f_SL,200,3,slow,57.11,57.16,0.2856,86.6
extracted,M5,BUFx12f_SL,250,3,slow,74.02,74.11,0.2961,123.8
extracted,M5,BUFx16f_SL,60,12,slow,25.81,25.90,0.4301,18.8
extracted,M5,BUFx16f_SL,80,9,slow,29.25,29.26,0.3656,24.6
extracted,M5,BUFx16f_SL,100,7,slow,33.47,33.50,0.3347,32.1
extracted,M5,BUFx16f_SL,120,6,slow,38.12,38.15,0.3177,40.4
extracted,M5,BUFx16f_SL,150,5,slow,45.73,45.78,0.3048,55.4
extracted,M5,BUFx16f_SL,200,3,slow,60.62,60.68,0.3031,85.5
extracted,M5,BUFx16f_SL,250,3,slow,78.00,78.09,0.3120,123.6
extracted,M5,BUFx24_SL,60,12,slow,31.35,31.43,0.5226,20.9
extracted,M5,BUFx24_SL,80,9,slow,35.06,35.08,0.4382,26.4
extracted,M5,BUFx24_SL,100,7,slow,39.17,39.20,0.3917,33.2
extracted,M5,BUFx24_SL,120,6,slow,43.85,43.88,0.3654,41.3
extracted,M5,BUFx24_SL,150,5,slow,51.53,51.62,0.3435,55.9
extracted,M5,BUFx24_SL,200,3,slow,66.96,67.07,0.3348,85.8
extracted,M5,BUFx24_SL,250,3,slow,84.66,84.84,0.3386,123.2
extracted,M5,CKINVDCx16_L,60,12,slow,24.12,25.53,0.4019,45.0
extracted,M5,CKINVDCx16_L,80,9,slow,29.25,31.05,0.3657,58.3
extracted,M5,CKINVDCx16_L,100,7,slow,35.15,37.36,0.3515,73.0
extracted,M5,CKINVDCx16_L,120,6,slow,41.89,44.05,0.3491,89.0
extracted,M5,CKINVDCx16_L,150,5,slow,51.29,54.58,0.3420,114.9
extracted,M5,CKINVDCx16_L,200,3,slow,69.70,74.27,0.3485,161.7
extracted,M5,CKINVDCx16_L,250,3,slow,90.00,95.76,0.3600,214.6
extracted,M5,CKINVDCx20_L,60,12,slow,26.90,28.47,0.4484,52.1
extracted,M5,CKINVDCx20_L,80,9,slow,32.80,34.81,0.4100,67.6
extracted,M5,CKINVDCx20_L,100,7,slow,39.34,41.75,0.3934,84.1
extracted,M5,CKINVDCx20_L,120,6,slow,46.44,48.73,0.3870,101.6
extracted,M5,CKINVDCx20_L,150,5,slow,56.71,60.25,0.3780,130.4
extracted,M5,CKINVDCx20_L,200,3,slow,75.85,80.55,0.3793,179.4
extracted,M5,CKINVDCx20_L,250,3,slow,97.90,104.05,0.3916,239.3
extracted,M5,BUFx10_L,60,12,fast,18.86,18.90,0.3143,13.8
extracted,M5,BUFx10_L,80,9,fast,22.11,22.13,0.2763,19.0
extracted,M5,BUFx10_L,100,7,fast,25.90,25.92,0.2590,25.6
extracted,M5,BUFx10_L,120,6,fast,30.07,30.10,0.2506,33.2
extracted,M5,BUFx10_L,150,5,fast,37.14,37.18,0.2476,46.6
extracted,M5,BUFx10_L,200,3,fast,50.88,50.90,0.2544,74.7
extracted,M5,BUFx10_L,250,3,fast,67.21,67.23,0.2688,110.6
extracted,M5,BUFx12f_L,60,12,fast,17.49,17.54,0.2916,16.9
extracted,M5,BUFx12f_L,80,9,fast,20.98,21.01,0.2622,23.4
extracted,M5,BUFx12f_L,100,7,fast,24.84,24.87,0.2484,31.0
extracted,M5,BUFx12f_L,120,6,fast,29.21,29.23,0.2434,39.6
extracted,M5,BUFx12f_L,150,5,fast,36.17,36.20,0.2411,54.7
extracted,M5,BUFx12f_L,200,3,fast,50.20,50.21,0.2510,85.9
extracted,M5,BUFx12f_L,250,3,fast,66.50,66.52,0.2660,124.0
extracted,M5,BUFx16f_L,60,12,fast,19.45,19.46,0.3241,16.6
extracted,M5,BUFx16f_L,80,9,fast,23.04,23.06,0.2880,23.0
extracted,M5,BUFx16f_L,100,7,fast,26.99,27.01,0.2699,30.5
extracted,M5,BUFx16f_L,120,6,fast,31.68,31.69,0.2640,39.5
extracted,M5,BUFx16f_L,150,5,fast,38.77,38.80,0.2585,54.4
extracted,M5,BUFx16f_L,200,3,fast,53.32,53.33,0.2666,85.8
extracted,M5,BUFx16f_L,250,3,fast,69.68,69.70,0.2787,123.5
extracted,M5,BUFx24_L,60,12,fast,22.98,23.02,0.3829,17.3
extracted,M5,BUFx24_L,80,9,fast,26.55,26.57,0.3318,23.4
extracted,M5,BUFx24_L,100,7,fast,30.78,30.81,0.3078,31.0
extracted,M5,BUFx24_L,120,6,fast,35.58,35.59,0.2965,39.7
extracted,M5,BUFx24_L,150,5,fast,43.07,43.11,0.2871,54.8
extracted,M5,BUFx24_L,200,3,fast,57.88,57.89,0.2894,85.5
extracted,M5,BUFx24_L,250,3,fast,75.01,75.01,0.3001,123.8
extracted,M5,BUFx12f_SL,60,12,fast,16.28,16.30,0.2713,17.1
extracted,M5,BUFx12f_SL,80,9,fast,19.65,19.68,0.2456,23.9
extracted,M5,BUFx12f_SL,100,7,fast,23.31,23.35,0.2331,31.4
extracted,M5,BUFx12f_SL,120,6,fast,27.64,27.66,0.2304,40.3
extracted,M5,BUFx12f_SL,150,5,fast,34.40,34.43,0.2293,55.3
extracted,M5,BUFx12f_SL,200,3,fast,48.34,48.34,0.2417,87.0
extracted,M5,BUFx12f_SL,250,3,fast,64.24,64.26,0.2570,125.0
extracted,M5,BUFx16f_SL,60,12,fast,18.28,18.32,0.3047,17.3
extracted,M5,BUFx16f_SL,80,9,fast,21.55,21.57,0.2693,23.5
extracted,M5,BUFx16f_SL,100,7,fast,25.46,25.49,0.2546,31.4
extracted,M5,BUFx16f_SL,120,6,fast,29.74,29.76,0.2479,40.1
extracted,M5,BUFx16f_SL,150,5,fast,36.92,36.95,0.2461,55.6
extracted,M5,BUFx16f_SL,200,3,fast,50.85,50.87,0.2543,86.5
extracted,M5,BUFx16f_SL,250,3,fast,67.34,67.36,0.2694,125.5
extracted,M5,BUFx24_SL,60,12,fast,21.82,21.87,0.3636,18.4
extracted,M5,BUFx24_SL,80,9,fast,25.13,25.17,0.3142,24.7
extracted,M5,BUFx24_SL,100,7,fast,28.97,29.01,0.2897,32.2
extracted,M5,BUFx24_SL,120,6,fast,33.41,33.44,0.2784,40.9
extracted,M5,BUFx24_SL,150,5,fast,40.67,40.73,0.2711,56.2
extracted,M5,BUFx24_SL,200,3,fast,55.05,55.10,0.2752,87.1
extracted,M5,BUFx24_SL,250,3,fast,71.81,71.88,0.2872,125.4
extracted,M5,CKINVDCx16_L,60,12,fast,20.61,22.17,0.3436,44.6
extracted,M5,CKINVDCx16_L,80,9,fast,25.71,27.92,0.3214,58.8
extracted,M5,CKINVDCx16_L,100,7,fast,31.47,34.26,0.3147,74.4
extracted,M5,CKINVDCx16_L,120,6,fast,38.10,40.87,0.3175,91.0
extracted,M5,CKINVDCx16_L,150,5,fast,47.15,51.53,0.3143,118.2
extracted,M5,CKINVDCx16_L,200,3,fast,64.81,70.85,0.3240,166.4
extracted,M5,CKINVDCx16_L,250,3,fast,84.76,92.79,0.3390,223.5
extracted,M5,CKINVDCx20_L,60,12,fast,24.27,26.11,0.4046,52.9
extracted,M5,CKINVDCx20_L,80,9,fast,30.24,32.94,0.3780,69.8
extracted,M5,CKINVDCx20_L,100,7,fast,36.70,39.96,0.3670,87.4
extracted,M5,CKINVDCx20_L,120,6,fast,44.09,47.29,0.3674,106.3
extracted,M5,CKINVDCx20_L,150,5,fast,53.67,58.66,0.3578,134.9
extracted,M5,CKINVDCx20_L,200,3,fast,73.41,80.27,0.3670,190.8
extracted,M5,CKINVDCx20_L,250,3,fast,95.30,104.40,0.3812,253.8
global_route,M6,BUFx10_L,60,12,slow,38.71,38.82,0.6451,28.4
global_route,M6,BUFx10_L,80,9,slow,45.12,45.23,0.5640,37.4
global_route,M6,BUFx10_L,100,7,slow,52.29,52.39,0.5229,49.0
global_route,M6,BUFx10_L,120,6,slow,59.82,59.88,0.4985,61.4
global_route,M6,BUFx10_L,150,5,slow,73.48,73.65,0.4899,84.5
global_route,M6,BUFx10_L,200,3,slow,97.43,97.59,0.4871,129.9
global_route,M6,BUFx10_L,250,3,slow,126.96,127.23,0.5078,190.6
global_route,M6,BUFx12f_L,60,12,slow,31.45,31.51,0.5241,27.4
global_route,M6,BUFx12f_L,80,9,slow,37.99,38.17,0.4749,38.0
global_route,M6,BUFx12f_L,100,7,slow,44.30,44.39,0.4430,48.8
global_route,M6,BUFx12f_L,120,6,slow,51.19,51.24,0.4266,61.5
global_route,M6,BUFx12f_L,150,5,slow,63.21,63.28,0.4214,84.1
global_route,M6,BUFx12f_L,200,3,slow,86.00,86.09,0.4300,132.1
global_route,M6,BUFx12f_L,250,3,slow,112.42,112.48,0.4497,189.6
global_route,M6,BUFx16f_L,60,12,slow,34.39,34.46,0.5731,26.2
global_route,M6,BUFx16f_L,80,9,slow,40.24,40.34,0.5030,35.6
global_route,M6,BUFx16f_L,100,7,slow,47.22,47.26,0.4722,47.1
global_route,M6,BUFx16f_L,120,6,slow,54.37,54.42,0.4531,59.6
global_route,M6,BUFx16f_L,150,5,slow,66.34,66.45,0.4423,81.0
global_route,M6,BUFx16f_L,200,3,slow,90.17,90.29,0.4508,129.5
global_route,M6,BUFx16f_L,250,3,slow,116.67,116.76,0.4667,185.9
global_route,M6,BUFx24_L,60,12,slow,40.06,40.19,0.6677,25.5
global_route,M6,BUFx24_L,80,9,slow,45.83,45.94,0.5729,34.0
global_route,M6,BUFx24_L,100,7,slow,52.42,52.51,0.5242,44.8
global_route,M6,BUFx24_L,120,6,slow,59.98,60.03,0.4998,57.4
global_route,M6,BUFx24_L,150,5,slow,73.46,73.70,0.4897,80.5
global_route,M6,BUFx24_L,200,3,slow,97.46,97.62,0.4873,127.2
global_route,M6,BUFx24_L,250,3,slow,125.86,125.87,0.5034,186.2
global_route,M6,BUFx12f_SL,60,12,slow,27.08,27.14,0.4513,26.0
global_route,M6,BUFx12f_SL,80,9,slow,32.80,32.93,0.4100,36.1
global_route,M6,BUFx12f_SL,100,7,slow,38.67,38.76,0.3867,46.9
global_route,M6,BUFx12f_SL,120,6,slow,44.97,45.00,0.3747,59.1
global_route,M6,BUFx12f_SL,150,5,slow,56.42,56.50,0.3761,81.8
global_route,M6,BUFx12f_SL,200,3,slow,78.53,78.63,0.3926,129.5
global_route,M6,BUFx12f_SL,250,3,slow,104.64,104.73,0.4186,187.5
global_route,M6,BUFx16f_SL,60,12,slow,29.61,29.69,0.4935,25.0
global_route,M6,BUFx16f_SL,80,9,slow,35.10,35.17,0.4387,34.5
global_route,M6,BUFx16f_SL,100,7,slow,41.43,41.54,0.4143,45.9
global_route,M6,BUFx16f_SL,120,6,slow,47.38,47.43,0.3949,56.8
global_route,M6,BUFx16f_SL,150,5,slow,59.95,60.05,0.3997,81.3
global_route,M6,BUFx16f_SL,200,3,slow,81.67,81.80,0.4083,126.9
global_route,M6,BUFx16f_SL,250,3,slow,107.61,107.73,0.4305,183.9
global_route,M6,BUFx24_SL,60,12,slow,34.71,34.83,0.5785,25.7
global_route,M6,BUFx24_SL,80,9,slow,40.08,40.18,0.5010,33.9
global_route,M6,BUFx24_SL,100,7,slow,46.11,46.17,0.4611,44.5
global_route,M6,BUFx24_SL,120,6,slow,53.14,53.21,0.4428,57.5
global_route,M6,BUFx24_SL,150,5,slow,64.94,65.17,0.4330,79.5
global_route,M6,BUFx24_SL,200,3,slow,87.90,88.08,0.4395,126.4
global_route,M6,BUFx24_SL,250,3,slow,113.91,113.93,0.4556,182.4
global_route,M6,CKINVDCx16_L,60,12,slow,27.49,29.47,0.4581,51.5
global_route,M6,CKINVDCx16_L,80,9,slow,33.06,35.54,0.4133,62.8
global_route,M6,CKINVDCx16_L,100,7,slow,41.42,44.45,0.4142,81.6
global_route,M6,CKINVDCx16_L,120,6,slow,49.93,52.91,0.4161,99.3
global_route,M6,CKINVDCx16_L,150,5,slow,63.76,68.46,0.4251,134.2
global_route,M6,CKINVDCx16_L,200,3,slow,90.12,96.67,0.4506,197.8
global_route,M6,CKINVDCx16_L,250,3,slow,120.71,128.90,0.4829,268.6
global_route,M6,CKINVDCx20_L,60,12,slow,29.10,31.46,0.4850,55.1
global_route,M6,CKINVDCx20_L,80,9,slow,36.28,38.70,0.4535,70.7
global_route,M6,CKINVDCx20_L,100,7,slow,43.58,47.01,0.4358,89.3
global_route,M6,CKINVDCx20_L,120,6,slow,53.20,56.22,0.4433,110.5
global_route,M6,CKINVDCx20_L,150,5,slow,66.79,71.82,0.4453,145.7
global_route,M6,CKINVDCx20_L,200,3,slow,91.59,98.37,0.4580,205.1
global_route,M6,CKINVDCx20_L,250,3,slow,122.66,130.10,0.4906,282.0
global_route,M6,BUFx10_L,60,12,fast,23.19,23.28,0.3865,20.1
global_route,M6,BUFx10_L,80,9,fast,27.96,28.05,0.3495,28.1
global_route,M6,BUFx10_L,100,7,fast,33.97,34.07,0.3397,38.7
global_route,M6,BUFx10_L,120,6,fast,40.06,40.11,0.3338,50.2
global_route,M6,BUFx10_L,150,5,fast,51.32,51.43,0.3421,72.7
global_route,M6,BUFx10_L,200,3,fast,72.21,72.25,0.3610,116.5
global_route,M6,BUFx10_L,250,3,fast,98.54,98.69,0.3942,175.5
global_route,M6,BUFx12f_L,60,12,fast,20.36,20.41,0.3394,21.4
global_route,M6,BUFx12f_L,80,9,fast,25.52,25.67,0.3190,31.3
global_route,M6,BUFx12f_L,100,7,fast,30.88,30.98,0.3088,41.5
global_route,M6,BUFx12f_L,120,6,fast,36.91,36.92,0.3075,54.0
global_route,M6,BUFx12f_L,150,5,fast,47.24,47.34,0.3150,76.0
global_route,M6,BUFx12f_L,200,3,fast,67.86,68.06,0.3393,123.0
global_route,M6,BUFx12f_L,250,3,fast,92.33,92.36,0.3693,180.1
global_route,M6,BUFx16f_L,60,12,fast,22.35,22.41,0.3724,21.4
global_route,M6,BUFx16f_L,80,9,fast,27.14,27.22,0.3392,30.3
global_route,M6,BUFx16f_L,100,7,fast,33.20,33.26,0.3320,41.5
global_route,M6,BUFx16f_L,120,6,fast,39.42,39.45,0.3285,54.2
global_route,M6,BUFx16f_L,150,5,fast,49.58,49.67,0.3305,75.1
global_route,M6,BUFx16f_L,200,3,fast,71.18,71.21,0.3559,123.2
global_route,M6,BUFx16f_L,250,3,fast,95.68,95.72,0.3827,179.7
global_route,M6,BUFx24_L,60,12,fast,25.48,25.61,0.4247,21.3
global_route,M6,BUFx24_L,80,9,fast,30.46,30.56,0.3807,29.9
global_route,M6,BUFx24_L,100,7,fast,36.43,36.49,0.3643,40.7
global_route,M6,BUFx24_L,120,6,fast,42.83,42.89,0.3569,53.3
global_route,M6,BUFx24_L,150,5,fast,54.17,54.32,0.3612,76.1
global_route,M6,BUFx24_L,200,3,fast,75.72,75.75,0.3786,122.5
global_route,M6,BUFx24_L,250,3,fast,101.88,102.03,0.4075,182.4
global_route,M6,BUFx12f_SL,60,12,fast,18.84,18.89,0.3141,21.5
global_route,M6,BUFx12f_SL,80,9,fast,23.71,23.82,0.2964,31.2
global_route,M6,BUFx12f_SL,100,7,fast,28.88,28.99,0.2888,41.5
global_route,M6,BUFx12f_SL,120,6,fast,34.60,34.63,0.2884,53.7
global_route,M6,BUFx12f_SL,150,5,fast,44.83,44.91,0.2988,76.0
global_route,M6,BUFx12f_SL,200,3,fast,65.05,65.24,0.3252,123.1
global_route,M6,BUFx12f_SL,250,3,fast,89.30,89.35,0.3572,180.7
global_route,M6,BUFx16f_SL,60,12,fast,20.69,20.74,0.3448,21.4
global_route,M6,BUFx16f_SL,80,9,fast,25.40,25.49,0.3175,30.7
global_route,M6,BUFx16f_SL,100,7,fast,31.06,31.16,0.3106,41.9
global_route,M6,BUFx16f_SL,120,6,fast,36.44,36.47,0.3036,52.8
global_route,M6,BUFx16f_SL,150,5,fast,47.77,47.84,0.3185,77.2
global_route,M6,BUFx16f_SL,200,3,fast,67.78,67.82,0.3389,122.6
global_route,M6,BUFx16f_SL,250,3,fast,91.99,92.04,0.3680,179.6
global_route,M6,BUFx24_SL,60,12,fast,23.99,24.11,0.3999,22.1
global_route,M6,BUFx24_SL,80,9,fast,28.55,28.65,0.3569,30.7
global_route,M6,BUFx24_SL,100,7,fast,34.08,34.14,0.3408,41.6
global_route,M6,BUFx24_SL,120,6,fast,40.45,40.53,0.3371,54.7
global_route,M6,BUFx24_SL,150,5,fast,51.06,51.22,0.3404,76.8
global_route,M6,BUFx24_SL,200,3,fast,72.29,72.38,0.3615,124.0
global_route,M6,BUFx24_SL,250,3,fast,96.51,96.63,0.3860,180.2
global_route,M6,CKINVDCx16_L,60,12,fast,21.74,23.70,0.3624,46.7
global_route,M6,CKINVDCx16_L,80,9,fast,26.58,29.18,0.3323,58.9
global_route,M6,CKINVDCx16_L,100,7,fast,33.73,36.94,0.3373,76.7
global_route,M6,CKINVDCx16_L,120,6,fast,41.27,44.37,0.3439,93.7
global_route,M6,CKINVDCx16_L,150,5,fast,53.17,58.39,0.3545,127.5
global_route,M6,CKINVDCx16_L,200,3,fast,75.56,82.73,0.3778,184.3
global_route,M6,CKINVDCx16_L,250,3,fast,104.16,113.59,0.4166,260.3
global_route,M6,CKINVDCx20_L,60,12,fast,24.23,26.41,0.4038,51.7
global_route,M6,CKINVDCx20_L,80,9,fast,30.97,33.75,0.3872,68.8
global_route,M6,CKINVDCx20_L,100,7,fast,37.47,41.40,0.3747,87.0
global_route,M6,CKINVDCx20_L,120,6,fast,46.44,50.03,0.3870,108.1
global_route,M6,CKINVDCx20_L,150,5,fast,58.45,64.36,0.3897,142.6
global_route,M6,CKINVDCx20_L,200,3,fast,81.39,89.55,0.4069,203.2
global_route,M6,CKINVDCx20_L,250,3,fast,109.72,119.77,0.4389,280.4
extracted,M6,BUFx10_L,60,12,slow,32.03,32.07,0.5338,19.3
extracted,M6,BUFx10_L,80,9,slow,35.91,35.94,0.4488,24.6
extracted,M6,BUFx10_L,100,7,slow,40.21,40.25,0.4021,30.7
extracted,M6,BUFx10_L,120,6,slow,44.79,44.82,0.3732,37.0
extracted,M6,BUFx10_L,150,5,slow,52.59,52.65,0.3506,49.5
extracted,M6,BUFx10_L,200,3,slow,67.88,68.06,0.3394,75.5
extracted,M6,BUFx10_L,250,3,slow,84.12,84.24,0.3365,106.2
extracted,M6,BUFx12f_L,60,12,slow,26.11,26.15,0.4351,19.2
extracted,M6,BUFx12f_L,80,9,slow,29.73,29.76,0.3716,24.8
extracted,M6,BUFx12f_L,100,7,slow,33.60,33.63,0.3360,30.9
extracted,M6,BUFx12f_L,120,6,slow,38.26,38.31,0.3188,38.5
extracted,M6,BUFx12f_L,150,5,slow,45.54,45.64,0.3036,51.6
extracted,M6,BUFx12f_L,200,3,slow,59.70,59.81,0.2985,78.2
extracted,M6,BUFx12f_L,250,3,slow,74.99,75.06,0.3000,110.4
extracted,M6,BUFx16f_L,60,12,slow,29.08,29.19,0.4846,18.0
extracted,M6,BUFx16f_L,80,9,slow,32.57,32.59,0.4071,23.2
extracted,M6,BUFx16f_L,100,7,slow,36.52,36.53,0.3652,29.4
extracted,M6,BUFx16f_L,120,6,slow,41.15,41.19,0.3429,36.8
extracted,M6,BUFx16f_L,150,5,slow,48.53,48.59,0.3235,49.8
extracted,M6,BUFx16f_L,200,3,slow,63.02,63.14,0.3151,76.0
extracted,M6,BUFx16f_L,250,3,slow,78.68,78.76,0.3147,107.6
extracted,M6,BUFx24_L,60,12,slow,35.07,35.09,0.5845,18.8
extracted,M6,BUFx24_L,80,9,slow,38.53,38.56,0.4816,23.3
extracted,M6,BUFx24_L,100,7,slow,42.47,42.50,0.4247,28.9
extracted,M6,BUFx24_L,120,6,slow,46.88,46.89,0.3907,35.6
extracted,M6,BUFx24_L,150,5,slow,54.39,54.46,0.3626,48.1
extracted,M6,BUFx24_L,200,3,slow,69.43,69.56,0.3471,73.8
extracted,M6,BUFx24_L,250,3,slow,86.17,86.30,0.3447,106.0
extracted,M6,BUFx12f_SL,60,12,slow,22.38,22.44,0.3730,18.1
extracted,M6,BUFx12f_SL,80,9,slow,25.64,25.67,0.3205,23.6
extracted,M6,BUFx12f_SL,100,7,slow,29.15,29.19,0.2915,29.7
extracted,M6,BUFx12f_SL,120,6,slow,33.32,33.37,0.2777,37.2
extracted,M6,BUFx12f_SL,150,5,slow,40.12,40.20,0.2675,50.2
extracted,M6,BUFx12f_SL,200,3,slow,53.43,53.52,0.2671,76.6
extracted,M6,BUFx12f_SL,250,3,slow,68.40,68.47,0.2736,109.0
extracted,M6,BUFx16f_SL,60,12,slow,24.95,25.11,0.4158,17.4
extracted,M6,BUFx16f_SL,80,9,slow,28.18,28.22,0.3523,22.4
extracted,M6,BUFx16f_SL,100,7,slow,31.78,31.79,0.3178,28.6
extracted,M6,BUFx16f_SL,120,6,slow,35.96,36.00,0.2997,35.9
extracted,M6,BUFx16f_SL,150,5,slow,42.83,42.89,0.2855,48.9
extracted,M6,BUFx16f_SL,200,3,slow,56.22,56.31,0.2811,74.9
extracted,M6,BUFx16f_SL,250,3,slow,71.43,71.53,0.2857,106.8
extracted,M6,BUFx24_SL,60,12,slow,30.19,30.27,0.5032,19.3
extracted,M6,BUFx24_SL,80,9,slow,33.45,33.48,0.4181,23.8
extracted,M6,BUFx24_SL,100,7,slow,37.13,37.16,0.3713,29.4
extracted,M6,BUFx24_SL,120,6,slow,41.21,41.25,0.3435,36.0
extracted,M6,BUFx24_SL,150,5,slow,48.01,48.11,0.3201,48.4
extracted,M6,BUFx24_SL,200,3,slow,61.62,61.79,0.3081,73.9
extracted,M6,BUFx24_SL,250,3,slow,77.38,77.54,0.3095,106.0
extracted,M6,CKINVDCx16_L,60,12,slow,21.24,22.85,0.3540,37.2
extracted,M6,CKINVDCx16_L,80,9,slow,25.68,27.37,0.3210,47.7
extracted,M6,CKINVDCx16_L,100,7,slow,30.48,32.43,0.3048,59.1
extracted,M6,CKINVDCx16_L,120,6,slow,36.34,38.31,0.3028,72.4
extracted,M6,CKINVDCx16_L,150,5,slow,43.81,46.68,0.2920,89.3
extracted,M6,CKINVDCx16_L,200,3,slow,59.82,63.90,0.2991,129.0
extracted,M6,CKINVDCx16_L,250,3,slow,78.90,84.21,0.3156,175.8
extracted,M6,CKINVDCx20_L,60,12,slow,23.30,24.97,0.3883,42.1
extracted,M6,CKINVDCx20_L,80,9,slow,27.81,29.65,0.3477,53.2
extracted,M6,CKINVDCx20_L,100,7,slow,33.07,35.17,0.3307,66.1
extracted,M6,CKINVDCx20_L,120,6,slow,38.71,40.65,0.3226,77.4
extracted,M6,CKINVDCx20_L,150,5,slow,46.91,49.88,0.3127,98.7
extracted,M6,CKINVDCx20_L,200,3,slow,63.42,67.56,0.3171,140.3
extracted,M6,CKINVDCx20_L,250,3,slow,82.80,88.21,0.3312,189.7
extracted,M6,BUFx10_L,60,12,fast,18.64,18.67,0.3106,13.3
extracted,M6,BUFx10_L,80,9,fast,21.69,21.72,0.2711,18.0
extracted,M6,BUFx10_L,100,7,fast,25.10,25.14,0.2510,23.7
extracted,M6,BUFx10_L,120,6,fast,28.83,28.86,0.2403,30.0
extracted,M6,BUFx10_L,150,5,fast,35.49,35.52,0.2366,42.0
extracted,M6,BUFx10_L,200,3,fast,48.14,48.21,0.2407,67.3
extracted,M6,BUFx10_L,250,3,fast,62.60,62.63,0.2504,97.7
extracted,M6,BUFx12f_L,60,12,fast,16.51,16.54,0.2752,14.9
extracted,M6,BUFx12f_L,80,9,fast,19.68,19.72,0.2460,20.4
extracted,M6,BUFx12f_L,100,7,fast,22.88,22.92,0.2288,26.5
extracted,M6,BUFx12f_L,120,6,fast,26.71,26.75,0.2226,33.9
extracted,M6,BUFx12f_L,150,5,fast,33.09,33.17,0.2206,46.9
extracted,M6,BUFx12f_L,200,3,fast,45.45,45.47,0.2273,73.3
extracted,M6,BUFx12f_L,250,3,fast,59.69,59.70,0.2388,105.6
extracted,M6,BUFx16f_L,60,12,fast,18.26,18.29,0.3044,14.4
extracted,M6,BUFx16f_L,80,9,fast,21.39,21.41,0.2673,19.6
extracted,M6,BUFx16f_L,100,7,fast,24.79,24.80,0.2479,25.8
extracted,M6,BUFx16f_L,120,6,fast,28.73,28.76,0.2394,33.3
extracted,M6,BUFx16f_L,150,5,fast,35.24,35.27,0.2349,46.2
extracted,M6,BUFx16f_L,200,3,fast,47.85,47.87,0.2392,72.4
extracted,M6,BUFx16f_L,250,3,fast,62.30,62.31,0.2492,104.6
extracted,M6,BUFx24_L,60,12,fast,21.56,21.58,0.3593,14.7
extracted,M6,BUFx24_L,80,9,fast,24.61,24.64,0.3076,19.8
extracted,M6,BUFx24_L,100,7,fast,28.08,28.11,0.2808,25.9
extracted,M6,BUFx24_L,120,6,fast,32.09,32.12,0.2674,32.9
extracted,M6,BUFx24_L,150,5,fast,38.86,38.94,0.2591,45.7
extracted,M6,BUFx24_L,200,3,fast,51.79,51.82,0.2589,71.7
extracted,M6,BUFx24_L,250,3,fast,66.81,66.84,0.2672,104.0
extracted,M6,BUFx12f_SL,60,12,fast,15.30,15.33,0.2550,15.0
extracted,M6,BUFx12f_SL,80,9,fast,18.20,18.24,0.2275,20.4
extracted,M6,BUFx12f_SL,100,7,fast,21.30,21.35,0.2130,26.7
extracted,M6,BUFx12f_SL,120,6,fast,24.98,25.02,0.2082,34.1
extracted,M6,BUFx12f_SL,150,5,fast,31.16,31.24,0.2077,47.1
extracted,M6,BUFx12f_SL,200,3,fast,43.27,43.30,0.2164,73.5
extracted,M6,BUFx12f_SL,250,3,fast,57.29,57.30,0.2292,106.2
extracted,M6,BUFx16f_SL,60,12,fast,17.05,17.07,0.2842,14.8
extracted,M6,BUFx16f_SL,80,9,fast,19.93,19.96,0.2491,20.0
extracted,M6,BUFx16f_SL,100,7,fast,23.12,23.13,0.2312,26.1
extracted,M6,BUFx16f_SL,120,6,fast,26.84,26.88,0.2237,33.6
extracted,M6,BUFx16f_SL,150,5,fast,33.14,33.17,0.2209,46.7
extracted,M6,BUFx16f_SL,200,3,fast,45.42,45.46,0.2271,72.9
extracted,M6,BUFx16f_SL,250,3,fast,59.61,59.63,0.2385,105.3
extracted,M6,BUFx24_SL,60,12,fast,20.39,20.42,0.3398,15.8
extracted,M6,BUFx24_SL,80,9,fast,23.27,23.31,0.2909,20.8
extracted,M6,BUFx24_SL,100,7,fast,26.43,26.47,0.2643,26.9
extracted,M6,BUFx24_SL,120,6,fast,30.13,30.16,0.2511,33.9
extracted,M6,BUFx24_SL,150,5,fast,36.48,36.57,0.2432,46.8
extracted,M6,BUFx24_SL,200,3,fast,48.97,49.06,0.2449,72.8
extracted,M6,BUFx24_SL,250,3,fast,63.61,63.68,0.2544,105.4
extracted,M6,CKINVDCx16_L,60,12,fast,16.95,18.23,0.2825,34.4
extracted,M6,CKINVDCx16_L,80,9,fast,21.03,22.82,0.2629,45.1
extracted,M6,CKINVDCx16_L,100,7,fast,25.46,27.62,0.2546,56.5
extracted,M6,CKINVDCx16_L,120,6,fast,30.69,32.91,0.2557,69.0
extracted,M6,CKINVDCx16_L,150,5,fast,37.76,41.05,0.2518,88.2
extracted,M6,CKINVDCx16_L,200,3,fast,52.60,57.35,0.2630,128.2
extracted,M6,CKINVDCx16_L,250,3,fast,69.83,76.24,0.2793,174.6
extracted,M6,CKINVDCx20_L,60,12,fast,19.75,21.24,0.3292,40.2
extracted,M6,CKINVDCx20_L,80,9,fast,24.09,26.09,0.3011,51.8
extracted,M6,CKINVDCx20_L,100,7,fast,28.74,31.25,0.2874,63.9
extracted,M6,CKINVDCx20_L,120,6,fast,34.54,36.97,0.2878,77.6
extracted,M6,CKINVDCx20_L,150,5,fast,42.39,46.14,0.2826,100.2
extracted,M6,CKINVDCx20_L,200,3,fast,58.10,63.38,0.2905,142.9
extracted,M6,CKINVDCx20_L,250,3,fast,76.18,83.27,0.3047,193.0
global_route,M7,BUFx10_L,60,12,slow,37.09,37.35,0.6182,26.9
global_route,M7,BUFx10_L,80,9,slow,42.90,42.99,0.5363,34.5
global_route,M7,BUFx10_L,100,7,slow,49.37,49.43,0.4937,44.1
global_route,M7,BUFx10_L,120,6,slow,56.43,56.49,0.4703,56.2
global_route,M7,BUFx10_L,150,5,slow,67.77,68.07,0.4518,75.1
global_route,M7,BUFx10_L,200,3,slow,90.00,90.07,0.4500,116.8
global_route,M7,BUFx10_L,250,3,slow,116.36,116.53,0.4654,168.6
global_route,M7,BUFx12f_L,60,12,slow,30.35,30.55,0.5058,26.0
global_route,M7,BUFx12f_L,80,9,slow,36.18,36.26,0.4522,35.3
global_route,M7,BUFx12f_L,100,7,slow,41.94,42.00,0.4194,44.7
global_route,M7,BUFx12f_L,120,6,slow,48.92,49.00,0.4076,57.8
global_route,M7,BUFx12f_L,150,5,slow,58.98,59.22,0.3932,76.8
global_route,M7,BUFx12f_L,200,3,slow,80.25,80.27,0.4013,120.8
global_route,M7,BUFx12f_L,250,3,slow,104.39,104.49,0.4176,172.7
global_route,M7,BUFx16f_L,60,12,slow,33.56,33.74,0.5593,25.1
global_route,M7,BUFx16f_L,80,9,slow,38.43,38.52,0.4804,32.7
global_route,M7,BUFx16f_L,100,7,slow,45.21,45.27,0.4521,43.7
global_route,M7,BUFx16f_L,120,6,slow,51.16,51.32,0.4264,54.8
global_route,M7,BUFx16f_L,150,5,slow,62.48,62.75,0.4165,74.8
global_route,M7,BUFx16f_L,200,3,slow,82.95,82.99,0.4147,115.3
global_route,M7,BUFx16f_L,250,3,slow,108.93,109.05,0.4357,170.0
global_route,M7,BUFx24_L,60,12,slow,39.54,39.79,0.6589,25.1
global_route,M7,BUFx24_L,80,9,slow,44.50,44.60,0.5563,32.1
global_route,M7,BUFx24_L,100,7,slow,50.97,51.04,0.5097,42.3
global_route,M7,BUFx24_L,120,6,slow,57.37,57.54,0.4780,53.5
global_route,M7,BUFx24_L,150,5,slow,69.67,69.97,0.4645,74.3
global_route,M7,BUFx24_L,200,3,slow,90.83,90.91,0.4541,114.5
global_route,M7,BUFx24_L,250,3,slow,117.76,117.90,0.4710,169.1
global_route,M7,BUFx12f_SL,60,12,slow,26.24,26.42,0.4373,24.7
global_route,M7,BUFx12f_SL,80,9,slow,30.83,30.91,0.3853,32.7
global_route,M7,BUFx12f_SL,100,7,slow,36.72,36.78,0.3672,43.4
global_route,M7,BUFx12f_SL,120,6,slow,42.51,42.67,0.3542,55.0
global_route,M7,BUFx12f_SL,150,5,slow,52.93,53.16,0.3528,75.6
global_route,M7,BUFx12f_SL,200,3,slow,72.35,72.38,0.3617,116.6
global_route,M7,BUFx12f_SL,250,3,slow,97.05,97.18,0.3882,171.0
global_route,M7,BUFx16f_SL,60,12,slow,28.58,28.81,0.4764,23.6
global_route,M7,BUFx16f_SL,80,9,slow,33.61,33.68,0.4201,32.0
global_route,M7,BUFx16f_SL,100,7,slow,39.03,39.10,0.3903,41.3
global_route,M7,BUFx16f_SL,120,6,slow,45.37,45.53,0.3781,54.0
global_route,M7,BUFx16f_SL,150,5,slow,55.25,55.51,0.3684,72.6
global_route,M7,BUFx16f_SL,200,3,slow,75.64,75.71,0.3782,114.9
global_route,M7,BUFx16f_SL,250,3,slow,99.71,99.84,0.3988,166.7
global_route,M7,BUFx24_SL,60,12,slow,33.99,34.24,0.5665,25.0
global_route,M7,BUFx24_SL,80,9,slow,39.21,39.29,0.4901,32.8
global_route,M7,BUFx24_SL,100,7,slow,44.35,44.42,0.4435,41.3
global_route,M7,BUFx24_SL,120,6,slow,50.91,51.02,0.4242,54.0
global_route,M7,BUFx24_SL,150,5,slow,61.03,61.32,0.4069,72.5
global_route,M7,BUFx24_SL,200,3,slow,82.08,82.20,0.4104,114.9
global_route,M7,BUFx24_SL,250,3,slow,106.36,106.53,0.4255,166.0
global_route,M7,CKINVDCx16_L,60,12,slow,25.58,27.44,0.4263,46.9
global_route,M7,CKINVDCx16_L,80,9,slow,32.68,34.84,0.4085,63.7
global_route,M7,CKINVDCx16_L,100,7,slow,37.97,40.55,0.3797,74.0
global_route,M7,CKINVDCx16_L,120,6,slow,47.33,49.84,0.3944,95.4
global_route,M7,CKINVDCx16_L,150,5,slow,58.96,63.12,0.3930,124.8
global_route,M7,CKINVDCx16_L,200,3,slow,83.91,89.51,0.4196,183.8
global_route,M7,CKINVDCx16_L,250,3,slow,109.21,116.93,0.4368,245.7
global_route,M7,CKINVDCx20_L,60,12,slow,28.89,31.04,0.4815,56.6
global_route,M7,CKINVDCx20_L,80,9,slow,33.88,36.15,0.4235,65.8
global_route,M7,CKINVDCx20_L,100,7,slow,42.02,44.79,0.4202,85.3
global_route,M7,CKINVDCx20_L,120,6,slow,49.38,51.93,0.4115,101.5
global_route,M7,CKINVDCx20_L,150,5,slow,62.82,67.20,0.4188,137.2
global_route,M7,CKINVDCx20_L,200,3,slow,86.39,91.96,0.4320,194.7
global_route,M7,CKINVDCx20_L,250,3,slow,114.82,121.92,0.4593,265.7
global_route,M7,BUFx10_L,60,12,fast,22.20,22.42,0.3701,19.1
global_route,M7,BUFx10_L,80,9,fast,26.70,26.77,0.3338,26.4
global_route,M7,BUFx10_L,100,7,fast,31.87,31.93,0.3187,35.3
global_route,M7,BUFx10_L,120,6,fast,37.90,37.97,0.3158,46.7
global_route,M7,BUFx10_L,150,5,fast,47.29,47.49,0.3153,65.1
global_route,M7,BUFx10_L,200,3,fast,66.66,66.67,0.3333,105.5
global_route,M7,BUFx10_L,250,3,fast,89.76,89.82,0.3590,156.3
global_route,M7,BUFx12f_L,60,12,fast,19.75,19.99,0.3292,20.7
global_route,M7,BUFx12f_L,80,9,fast,24.48,24.55,0.3059,29.6
global_route,M7,BUFx12f_L,100,7,fast,29.23,29.28,0.2923,38.6
global_route,M7,BUFx12f_L,120,6,fast,35.29,35.38,0.2941,51.5
global_route,M7,BUFx12f_L,150,5,fast,44.20,44.38,0.2946,70.2
global_route,M7,BUFx12f_L,200,3,fast,63.51,63.54,0.3176,113.6
global_route,M7,BUFx12f_L,250,3,fast,85.59,85.60,0.3424,165.1
global_route,M7,BUFx16f_L,60,12,fast,21.93,22.03,0.3655,20.7
global_route,M7,BUFx16f_L,80,9,fast,25.96,26.03,0.3245,28.2
global_route,M7,BUFx16f_L,100,7,fast,31.75,31.82,0.3175,39.0
global_route,M7,BUFx16f_L,120,6,fast,36.92,37.14,0.3077,49.9
global_route,M7,BUFx16f_L,150,5,fast,46.84,47.03,0.3123,70.1
global_route,M7,BUFx16f_L,200,3,fast,65.28,65.31,0.3264,110.4
global_route,M7,BUFx16f_L,250,3,fast,89.00,89.01,0.3560,165.0
global_route,M7,BUFx24_L,60,12,fast,25.23,25.46,0.4205,21.2
global_route,M7,BUFx24_L,80,9,fast,29.55,29.64,0.3694,28.6
global_route,M7,BUFx24_L,100,7,fast,35.41,35.50,0.3541,38.9
global_route,M7,BUFx24_L,120,6,fast,40.94,41.15,0.3412,50.1
global_route,M7,BUFx24_L,150,5,fast,51.39,51.60,0.3426,70.8
global_route,M7,BUFx24_L,200,3,fast,70.30,70.31,0.3515,111.0
global_route,M7,BUFx24_L,250,3,fast,94.60,94.61,0.3784,165.6
global_route,M7,BUFx12f_SL,60,12,fast,18.39,18.49,0.3065,20.8
global_route,M7,BUFx12f_SL,80,9,fast,22.31,22.37,0.2789,28.6
global_route,M7,BUFx12f_SL,100,7,fast,27.50,27.56,0.2750,39.1
global_route,M7,BUFx12f_SL,120,6,fast,32.69,32.91,0.2724,50.5
global_route,M7,BUFx12f_SL,150,5,fast,42.25,42.43,0.2816,71.1
global_route,M7,BUFx12f_SL,200,3,fast,60.05,60.07,0.3003,111.7
global_route,M7,BUFx12f_SL,250,3,fast,82.85,82.91,0.3314,165.7
global_route,M7,BUFx16f_SL,60,12,fast,20.00,20.22,0.3333,20.4
global_route,M7,BUFx16f_SL,80,9,fast,24.37,24.44,0.3047,28.8
global_route,M7,BUFx16f_SL,100,7,fast,29.11,29.18,0.2911,38.0
global_route,M7,BUFx16f_SL,120,6,fast,34.95,35.15,0.2912,50.8
global_route,M7,BUFx16f_SL,150,5,fast,43.94,44.14,0.2930,69.4
global_route,M7,BUFx16f_SL,200,3,fast,62.77,62.78,0.3138,111.7
global_route,M7,BUFx16f_SL,250,3,fast,84.99,85.00,0.3399,163.6
global_route,M7,BUFx24_SL,60,12,fast,23.54,23.75,0.3923,21.6
global_route,M7,BUFx24_SL,80,9,fast,27.99,28.08,0.3499,30.0
global_route,M7,BUFx24_SL,100,7,fast,32.66,32.74,0.3266,38.8
global_route,M7,BUFx24_SL,120,6,fast,38.73,38.88,0.3227,51.7
global_route,M7,BUFx24_SL,150,5,fast,47.89,48.11,0.3193,70.5
global_route,M7,BUFx24_SL,200,3,fast,67.36,67.39,0.3368,113.3
global_route,M7,BUFx24_SL,250,3,fast,89.82,89.87,0.3593,164.6
global_route,M7,CKINVDCx16_L,60,12,fast,20.41,22.02,0.3402,42.7
global_route,M7,CKINVDCx16_L,80,9,fast,26.34,28.59,0.3292,57.7
global_route,M7,CKINVDCx16_L,100,7,fast,31.44,34.22,0.3144,70.7
global_route,M7,CKINVDCx16_L,120,6,fast,39.94,42.74,0.3328,92.1
global_route,M7,CKINVDCx16_L,150,5,fast,50.16,54.87,0.3344,120.8
global_route,M7,CKINVDCx16_L,200,3,fast,72.33,78.73,0.3617,178.4
global_route,M7,CKINVDCx16_L,250,3,fast,95.46,104.69,0.3818,241.3
global_route,M7,CKINVDCx20_L,60,12,fast,24.35,26.76,0.4059,53.1
global_route,M7,CKINVDCx20_L,80,9,fast,29.28,31.90,0.3660,64.8
global_route,M7,CKINVDCx20_L,100,7,fast,36.81,40.08,0.3681,84.4
global_route,M7,CKINVDCx20_L,120,6,fast,43.70,46.79,0.3641,100.8
global_route,M7,CKINVDCx20_L,150,5,fast,55.96,61.34,0.3731,136.5
global_route,M7,CKINVDCx20_L,200,3,fast,77.52,84.51,0.3876,193.7
global_route,M7,CKINVDCx20_L,250,3,fast,104.35,113.63,0.4174,267.8
extracted,M7,BUFx10_L,60,12,slow,31.61,31.65,0.5269,18.7
extracted,M7,BUFx10_L,80,9,slow,35.12,35.14,0.4390,23.4
extracted,M7,BUFx10_L,100,7,slow,39.26,39.29,0.3926,29.5
extracted,M7,BUFx10_L,120,6,slow,43.44,43.48,0.3620,35.3
extracted,M7,BUFx10_L,150,5,slow,50.91,50.98,0.3394,47.1
extracted,M7,BUFx10_L,200,3,slow,64.84,64.96,0.3242,70.7
extracted,M7,BUFx10_L,250,3,slow,81.26,81.41,0.3250,101.5
extracted,M7,BUFx12f_L,60,12,slow,25.90,25.99,0.4316,18.9
extracted,M7,BUFx12f_L,80,9,slow,29.31,29.35,0.3664,24.2
extracted,M7,BUFx12f_L,100,7,slow,33.14,33.18,0.3314,30.4
extracted,M7,BUFx12f_L,120,6,slow,37.33,37.36,0.3111,37.1
extracted,M7,BUFx12f_L,150,5,slow,44.25,44.30,0.2950,49.4
extracted,M7,BUFx12f_L,200,3,slow,57.62,57.70,0.2881,74.9
extracted,M7,BUFx12f_L,250,3,slow,72.15,72.24,0.2886,105.0
extracted,M7,BUFx16f_L,60,12,slow,29.04,29.12,0.4840,17.9
extracted,M7,BUFx16f_L,80,9,slow,32.39,32.42,0.4048,22.9
extracted,M7,BUFx16f_L,100,7,slow,36.13,36.15,0.3613,28.9
extracted,M7,BUFx16f_L,120,6,slow,40.65,40.67,0.3387,36.2
extracted,M7,BUFx16f_L,150,5,slow,47.51,47.57,0.3168,48.0
extracted,M7,BUFx16f_L,200,3,slow,61.47,61.59,0.3074,73.8
extracted,M7,BUFx16f_L,250,3,slow,76.06,76.18,0.3042,102.9
extracted,M7,BUFx24_L,60,12,slow,35.35,35.42,0.5892,19.3
extracted,M7,BUFx24_L,80,9,slow,38.61,38.63,0.4827,23.5
extracted,M7,BUFx24_L,100,7,slow,42.47,42.49,0.4247,29.0
extracted,M7,BUFx24_L,120,6,slow,46.68,46.69,0.3890,35.5
extracted,M7,BUFx24_L,150,5,slow,53.94,53.99,0.3596,47.5
extracted,M7,BUFx24_L,200,3,slow,68.09,68.21,0.3405,71.9
extracted,M7,BUFx24_L,250,3,slow,84.32,84.44,0.3373,103.0
extracted,M7,BUFx12f_SL,60,12,slow,22.22,22.32,0.3703,17.9
extracted,M7,BUFx12f_SL,80,9,slow,25.42,25.45,0.3177,23.4
extracted,M7,BUFx12f_SL,100,7,slow,28.73,28.75,0.2873,29.1
extracted,M7,BUFx12f_SL,120,6,slow,32.68,32.70,0.2723,36.2
extracted,M7,BUFx12f_SL,150,5,slow,38.98,39.03,0.2598,48.2
extracted,M7,BUFx12f_SL,200,3,slow,51.78,51.85,0.2589,74.0
extracted,M7,BUFx12f_SL,250,3,slow,65.73,65.82,0.2629,103.8
extracted,M7,BUFx16f_SL,60,12,slow,25.06,25.18,0.4176,17.5
extracted,M7,BUFx16f_SL,80,9,slow,28.04,28.08,0.3504,22.2
extracted,M7,BUFx16f_SL,100,7,slow,31.64,31.66,0.3164,28.5
extracted,M7,BUFx16f_SL,120,6,slow,35.44,35.46,0.2954,35.2
extracted,M7,BUFx16f_SL,150,5,slow,42.18,42.24,0.2812,47.8
extracted,M7,BUFx16f_SL,200,3,slow,54.61,54.69,0.2730,72.2
extracted,M7,BUFx16f_SL,250,3,slow,69.44,69.53,0.2777,103.4
extracted,M7,BUFx24_SL,60,12,slow,30.45,30.55,0.5075,19.6
extracted,M7,BUFx24_SL,80,9,slow,33.64,33.67,0.4205,24.2
extracted,M7,BUFx24_SL,100,7,slow,37.13,37.16,0.3713,29.5
extracted,M7,BUFx24_SL,120,6,slow,41.05,41.07,0.3420,36.0
extracted,M7,BUFx24_SL,150,5,slow,47.59,47.66,0.3173,47.8
extracted,M7,BUFx24_SL,200,3,slow,60.44,60.59,0.3022,72.1
extracted,M7,BUFx24_SL,250,3,slow,75.56,75.74,0.3022,102.8
extracted,M7,CKINVDCx16_L,60,12,slow,21.55,23.08,0.3592,38.2
extracted,M7,CKINVDCx16_L,80,9,slow,25.87,27.57,0.3234,48.7
extracted,M7,CKINVDCx16_L,100,7,slow,30.41,32.36,0.3041,59.7
extracted,M7,CKINVDCx16_L,120,6,slow,36.13,38.03,0.3011,72.6
extracted,M7,CKINVDCx16_L,150,5,slow,44.06,46.96,0.2937,93.1
extracted,M7,CKINVDCx16_L,200,3,slow,58.48,62.41,0.2924,127.5
extracted,M7,CKINVDCx16_L,250,3,slow,76.33,81.49,0.3053,172.0
extracted,M7,CKINVDCx20_L,60,12,slow,23.79,25.37,0.3965,43.5
extracted,M7,CKINVDCx20_L,80,9,slow,28.36,30.16,0.3545,55.0
extracted,M7,CKINVDCx20_L,100,7,slow,33.32,35.34,0.3332,67.1
extracted,M7,CKINVDCx20_L,120,6,slow,39.54,41.50,0.3295,81.4
extracted,M7,CKINVDCx20_L,150,5,slow,46.75,49.69,0.3116,99.4
extracted,M7,CKINVDCx20_L,200,3,slow,62.84,66.81,0.3142,140.3
extracted,M7,CKINVDCx20_L,250,3,slow,81.07,86.21,0.3243,187.3
extracted,M7,BUFx10_L,60,12,fast,18.48,18.51,0.3081,13.1
extracted,M7,BUFx10_L,80,9,fast,21.27,21.29,0.2658,17.4
extracted,M7,BUFx10_L,100,7,fast,24.68,24.71,0.2468,23.1
extracted,M7,BUFx10_L,120,6,fast,28.02,28.06,0.2335,28.9
extracted,M7,BUFx10_L,150,5,fast,34.51,34.55,0.2301,40.5
extracted,M7,BUFx10_L,200,3,fast,46.04,46.07,0.2302,63.6
extracted,M7,BUFx10_L,250,3,fast,60.36,60.39,0.2415,93.7
extracted,M7,BUFx12f_L,60,12,fast,16.51,16.55,0.2751,15.0
extracted,M7,BUFx12f_L,80,9,fast,19.56,19.58,0.2445,20.3
extracted,M7,BUFx12f_L,100,7,fast,22.65,22.67,0.2265,26.2
extracted,M7,BUFx12f_L,120,6,fast,26.26,26.27,0.2188,33.2
extracted,M7,BUFx12f_L,150,5,fast,32.32,32.36,0.2155,45.5
extracted,M7,BUFx12f_L,200,3,fast,44.08,44.09,0.2204,70.9
extracted,M7,BUFx12f_L,250,3,fast,57.56,57.59,0.2302,101.3
extracted,M7,BUFx16f_L,60,12,fast,18.38,18.40,0.3063,14.6
extracted,M7,BUFx16f_L,80,9,fast,21.43,21.45,0.2679,19.8
extracted,M7,BUFx16f_L,100,7,fast,24.69,24.71,0.2469,25.8
extracted,M7,BUFx16f_L,120,6,fast,28.58,28.60,0.2382,33.1
extracted,M7,BUFx16f_L,150,5,fast,34.64,34.68,0.2309,45.1
extracted,M7,BUFx16f_L,200,3,fast,46.91,46.93,0.2346,70.9
extracted,M7,BUFx16f_L,250,3,fast,60.34,60.37,0.2413,100.7
extracted,M7,BUFx24_L,60,12,fast,21.91,21.97,0.3652,15.5
extracted,M7,BUFx24_L,80,9,fast,24.83,24.85,0.3104,20.2
extracted,M7,BUFx24_L,100,7,fast,28.29,28.31,0.2829,26.3
extracted,M7,BUFx24_L,120,6,fast,32.14,32.16,0.2679,33.2
extracted,M7,BUFx24_L,150,5,fast,38.72,38.76,0.2582,45.5
extracted,M7,BUFx24_L,200,3,fast,50.95,50.98,0.2547,70.3
extracted,M7,BUFx24_L,250,3,fast,65.50,65.51,0.2620,101.7
extracted,M7,BUFx12f_SL,60,12,fast,15.30,15.32,0.2551,15.0
extracted,M7,BUFx12f_SL,80,9,fast,18.21,18.24,0.2276,20.6
extracted,M7,BUFx12f_SL,100,7,fast,21.08,21.11,0.2108,26.3
extracted,M7,BUFx12f_SL,120,6,fast,24.69,24.71,0.2058,33.6
extracted,M7,BUFx12f_SL,150,5,fast,30.43,30.47,0.2029,45.7
extracted,M7,BUFx12f_SL,200,3,fast,42.19,42.21,0.2109,71.7
extracted,M7,BUFx12f_SL,250,3,fast,55.23,55.26,0.2209,101.8
extracted,M7,BUFx16f_SL,60,12,fast,17.26,17.28,0.2877,15.2
extracted,M7,BUFx16f_SL,80,9,fast,19.96,19.98,0.2494,20.1
extracted,M7,BUFx16f_SL,100,7,fast,23.21,23.23,0.2321,26.6
extracted,M7,BUFx16f_SL,120,6,fast,26.61,26.62,0.2217,33.3
extracted,M7,BUFx16f_SL,150,5,fast,32.82,32.86,0.2188,46.2
extracted,M7,BUFx16f_SL,200,3,fast,44.26,44.29,0.2213,70.8
extracted,M7,BUFx16f_SL,250,3,fast,58.15,58.16,0.2326,102.6
extracted,M7,BUFx24_SL,60,12,fast,20.72,20.76,0.3453,16.4
extracted,M7,BUFx24_SL,80,9,fast,23.54,23.58,0.2942,21.5
extracted,M7,BUFx24_SL,100,7,fast,26.58,26.62,0.2658,27.3
extracted,M7,BUFx24_SL,120,6,fast,30.16,30.18,0.2514,34.2
extracted,M7,BUFx24_SL,150,5,fast,36.31,36.37,0.2421,46.5
extracted,M7,BUFx24_SL,200,3,fast,48.16,48.23,0.2408,71.4
extracted,M7,BUFx24_SL,250,3,fast,62.23,62.32,0.2489,102.7
extracted,M7,CKINVDCx16_L,60,12,fast,17.48,18.77,0.2914,35.8
extracted,M7,CKINVDCx16_L,80,9,fast,21.54,23.33,0.2693,46.7
extracted,M7,CKINVDCx16_L,100,7,fast,25.80,28.00,0.2580,58.0
extracted,M7,CKINVDCx16_L,120,6,fast,31.15,33.36,0.2596,70.9
extracted,M7,CKINVDCx16_L,150,5,fast,37.94,41.28,0.2529,89.5
extracted,M7,CKINVDCx16_L,200,3,fast,52.17,56.92,0.2608,128.3
extracted,M7,CKINVDCx16_L,250,3,fast,68.50,74.90,0.2740,172.9
extracted,M7,CKINVDCx20_L,60,12,fast,20.47,21.98,0.3412,42.2
extracted,M7,CKINVDCx20_L,80,9,fast,24.93,27.03,0.3117,54.5
extracted,M7,CKINVDCx20_L,100,7,fast,29.67,32.19,0.2967,66.9
extracted,M7,CKINVDCx20_L,120,6,fast,35.37,37.82,0.2947,80.1
extracted,M7,CKINVDCx20_L,150,5,fast,42.80,46.61,0.2853,102.2
extracted,M7,CKINVDCx20_L,200,3,fast,58.35,63.60,0.2918,144.8
extracted,M7,CKINVDCx20_L,250,3,fast,75.55,82.51,0.3022,192.6
