# Wire parasitics for estimates
source $::platform_dir/setRC.tcl

# Use the resistance and capacitance of each routing layer fitted to the extraction of a
# routed pass (scripts/fit_layer_rc.py on pass_o's 7_route.odb and its SPEF, 27,677 nets
# of 20 um or more). The platform's figures read M6 and M7 25 and 32% light, where
# resistance-aware routing puts the critical nets, and pass_o lost 149 ps of setup from
# its global routes to its extraction.
set_layer_rc -layer M2 -resistance 0.03226 -capacitance 0.1657
set_layer_rc -layer M3 -resistance 0.03370 -capacitance 0.1716
set_layer_rc -layer M4 -resistance 0.01787 -capacitance 0.2149
set_layer_rc -layer M5 -resistance 0.01767 -capacitance 0.1786
set_layer_rc -layer M6 -resistance 0.01037 -capacitance 0.2198
set_layer_rc -layer M7 -resistance 0.01033 -capacitance 0.1938
