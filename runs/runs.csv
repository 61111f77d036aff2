run,stage,cells,buffers,utilization_pct,setup_wns_ns,setup_tns_ns,hold_wns_ns,overflow,drc,core_area_mm2
p01-first-place,place,67581,11317,53.7,-2.197,-1095.4,-0.705,,,3.492
p01-first-place,global_route,67581,11317,53.7,-3.200,-1402.4,,0,,3.492
p02-band-weights,place,67667,11291,53.7,-2.482,-364.0,-0.707,,,3.494
p02-band-weights,global_route,67667,11291,53.7,-2.880,-733.2,,0,,3.494
p03-core-size,place,60543,10040,52.2,-2.107,-453.1,-0.706,,,3.430
p03-core-size,global_route,60543,10040,52.2,-2.790,-754.3,,0,,3.430
p04-placement-check,place,59265,7151,51.3,-0.492,-5.9,-0.703,,,3.526
p04-placement-check,global_route,59265,7151,51.3,-1.130,-103.3,,0,,3.526
c01-clock-trees,place,58945,6831,51.3,-0.510,-5.329,-0.712,,,3.526
c01-clock-trees,global_route,58945,6831,51.3,-1.150,-85.5,,0,,3.526
c01-clock-trees,clock_tree,62094,8699,53.7,-1.200,-7.863,-0.003,,,3.526
r01-route-trial,global_route,61823,9035,52.7,-7.899,-837.9,-8.501,0,,3.526
r01-route-trial,route,61823,9035,52.7,-7.459,-660.6,-8.082,0,0,3.526
c02-clock-repair,place,58793,6181,51.0,-0.318,-1.708,-0.695,,,3.576
c02-clock-repair,global_route,58793,6181,51.0,-1.470,-93.18,,0,,3.576
c02-clock-repair,clock_tree,61901,7806,53.5,-0.021,-0.065,0.052,,,3.576
r02-route-eco,global_route,62094,8699,53.7,-1.826,-100.1,-0.484,0,,3.526
r02-route-eco,route,62732,9057,54.0,-2.064,-9.8,-0.080,0,0,3.526
r02-route-eco,eco,62781,9065,54.0,-0.365,-5.7,-0.079,0,0,3.526
c03-port-buffer,place,58494,5882,50.9,-0.507,-24.663,-0.692,0,,3.576
c03-port-buffer,clock_tree,61587,7554,53.4,-0.003,-0.003,0.074,,,3.576
r03-final,global_route,61587,7554,53.4,-0.815,-98.8,-0.356,0,,3.576
r03-final,route,61587,7554,53.4,-1.998,-18.8,-0.306,0,0,3.576
r03-final,eco,62385,8053,53.7,-0.431,-0.49,-0.063,0,0,3.576
r04-rebuild,place,58688,6330,51.1,-0.188,-1.39,-0.704,,,3.566
r04-rebuild,clock_tree,61856,8060,53.7,-0.030,-0.059,0.067,,,3.566
r04-rebuild,global_route,,,,-0.820,-112.4,-0.369,0,,3.566
r04-rebuild,route,62399,8415,54.0,-1.499,-13.3,-0.156,0,0,3.566
r04-rebuild,eco,62449,8425,54.0,-0.295,-0.516,-0.156,0,0,3.566
r04-rebuild,signoff,62449,,54.0,-0.303,,0.007,,0,3.566
r06-release,place,59531,6289,49.2,-0.183,-3.446,-0.711,,,3.753
r06-release,clock_tree,64300,8961,52.5,-0.111,-0.168,0.058,,,3.753
r06-release,global_route,,,,-0.742,-84.670,-0.396,0,,3.753
r06-release,route,65266,9384,52.8,-2.428,-47.814,-0.198,0,0,3.753
r06-release,eco,65359,9412,52.9,-1.010,-13.173,-0.201,0,0,3.753
r06-release,signoff,65359,,52.9,-1.010,,0.033,,0,3.753
r07a-wire-model,global_route,,,,-0.667,-9.077,-0.218,0,,3.783
r07a-wire-model,route,68341,12963,54.7,-1.029,-10.943,-0.080,0,0,3.783
r07a-wire-model,eco,,,,-1.278,-42.410,-0.071,0,0,3.783
r07-release,global_route,,,,-0.573,-24.566,-0.208,0,,3.783
r07-release,route,68116,12211,54.6,-0.271,-6.516,-0.140,0,0,3.783
r07-release,eco,68206,12216,54.6,-0.800,-7.706,-0.458,0,0,3.783
r07-release,signoff,68206,,54.6,-0.439,,-0.366,,344,3.783
r08-release,global_route,,,,-0.534,-21.811,-0.201,0,,3.783
r08-release,route,68027,12162,54.5,-0.223,-4.877,-0.291,0,0,3.783
r08-release,signoff,68027,,54.5,-0.223,,-0.065,,0,3.783
r09-trial,clock_tree,65502,9288,52.1,-0.014,-0.037,0.088,,,3.777
r09-trial,global_route,,,,,,,32,,3.777
r10-release,place,61118,6890,49.7,-0.451,-2.802,-0.717,,,3.777
r10-release,clock_tree,65371,9193,52.0,-0.066,-0.183,0.070,,,3.777
r10-release,global_route,,,,-1.946,-68.484,-0.069,0,,3.777
r10-release,route,65963,9520,52.4,-0.012,-0.012,-0.110,0,0,3.777
r10-release,eco,66013,9530,52.4,-0.011,-0.011,0.043,0,0,3.777
r10-release,signoff,66013,,52.4,-0.011,,-0.0005,,0,3.777
r10a-eco-trial,eco,,,,0.122,0.000,0.043,0,0,3.777
r10a-eco-trial,signoff,,,,0.122,,0.003,,,3.777
r11-tree-a,route,,,,-0.048,-0.094,,,0,3.777
r11-tree-a,eco,,,,0.055,0.000,0.015,,0,3.777
r11-clock-trials,route,,,,-0.187,-0.317,-0.195,,0,3.777
r12-release,eco,65940,9533,52.3,0.039,0.000,0.050,,0,3.777
r12-release,signoff,65940,,52.3,0.039,,-0.039,,0,3.777
r12a-shift-hold,eco,,,,0.039,0.000,0.050,,0,3.777
r12b-mend-round,eco,,,,0.038,0.000,-0.036,,0,3.777
r13-release,eco,65963,9546,52.3,0.038,0.000,0.051,,0,3.777
r13-release,signoff,65963,,52.3,0.038,,0.051,,0,3.777
r14a-tree-trial-f,clock_tree,63782,8427,51.5,-0.021,-0.033,0.137,,,3.777
r14-gated-build,place,60643,6794,49.7,-0.119,-0.219,-0.706,,,3.777
r14-gated-build,clock_tree,63782,8427,51.5,-0.021,-0.033,0.137,,,3.777
r14-gated-build,global_route,,,,-0.842,-34.348,-0.175,,,3.777
r14-gated-build,route,64299,8714,51.8,0.072,0.000,-0.266,,0,3.777
r14-gated-build,eco,,,,0.072,0.000,0.051,,0,3.777
r16-release,place,60643,6794,49.7,-0.119,-0.219,-0.706,,,3.777
r16-release,clock_tree,63901,8502,51.6,-0.021,-0.033,0.206,,,3.777
r16-release,global_route,,,,-0.918,-35.316,-0.044,,,3.777
r16-release,route,64650,8988,51.9,0.079,0.000,-0.178,,0,3.777
r16-release,signoff,,,51.9,0.079,,0.010,,0,3.777
r17a-trial1,rev2,,,,0.079,0.000,0.011,,0,3.777
r17a-trial3,rev2,64985,,52.0,0.079,0.000,0.011,,0,3.777
r18-release,route,64650,8988,51.9,0.079,0.000,-0.178,,0,3.777
r18-release,signoff,,,51.9,0.079,,0.010,,0,3.777
r18-release-rev2,rev2,64985,,52.0,0.079,0.000,0.036,,0,3.777
r18-release-rev2,signoff,,,52.0,0.079,,0.011,,0,3.777
r19-release,place,60719,6776,49.7,-0.239,-0.883,-0.710,,,3.777
r19-release,clock_tree,63972,8484,51.6,-0.054,-0.087,0.115,,,3.777
r19-release,global_route,,,,-0.615,-46.471,0.034,,,3.777
r19-release,route,64731,9014,52.0,-0.038,-0.038,-0.179,,0,3.777
r19-release,final,64789,9065,52.0,0.030,0.000,-0.179,,0,3.777
r19-release,signoff,,,52.0,0.030,,0.003,,0,3.777
r20-release,place,61156,6835,49.8,-0.517,-2.260,-0.707,,,3.777
r20-release,clock_tree,64451,8655,51.7,-0.164,-0.458,0.182,,,3.777
r20-release,global_route,,,,-0.757,-37.681,-0.104,,,3.777
r20-release,route,65227,9221,52.1,-0.006,-0.006,-0.361,,0,3.777
r20-release,final,65567,9467,52.2,0.046,0.000,-0.357,,0,3.777
r20-release,signoff,,,52.2,0.046,,0.039,,0,3.777
r21a-first-build,place,61156,6835,49.8,-0.517,-2.260,-0.707,,,3.777
r21a-first-build,clock_tree,64291,8624,51.6,-0.164,-0.458,0.168,,,3.777
r21a-first-build,global_route,,,,-0.820,-37.154,-0.070,,,3.777
r21a-first-build,route,65091,9195,52.0,-0.057,-0.067,-0.094,,0,3.777
r21-release,place,61156,6835,49.8,-0.517,-2.260,-0.707,,,3.777
r21-release,clock_tree,64291,8624,51.6,-0.164,-0.458,0.168,,,3.777
r21-release,global_route,,,,-0.820,-37.154,-0.070,,,3.777
r21-release,route,65091,9195,52.0,-0.057,-0.067,-0.094,,0,3.777
r21-release,final,65441,9541,52.1,0.050,0.000,-0.189,,0,3.777
r21-release,signoff,,,52.1,0.050,,0.012,,0,3.777
