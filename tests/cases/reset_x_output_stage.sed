# Keep the egress output stage's side register out of the odu reset
s/^      out_side <= '0;$/      out_side <= out_side;/
