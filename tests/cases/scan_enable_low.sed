# Hold the scan enable of the first scan flop low
0,/\.SE(dft_se)/s//.SE(1'b0)/
