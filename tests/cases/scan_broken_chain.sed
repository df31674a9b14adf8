# Tie the scan input of the first scan flop low
0,/\.SI([^)]*)/s//.SI(1'b0)/
