# Make the first scan flop shift on the falling edge, which shortens its chain by one cycle
0,/^ SDFHx1_ASAP7_75t_/s// SDFLx1_ASAP7_75t_/
