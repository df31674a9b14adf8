# Routing
source flow/settings.tcl
set_thread_count $thread_count

read_db $build_dir/6_cts.odb
set start_time [clock seconds]
proc progress {step} {
  puts [format "route: %s at %d s" $step [expr {[clock seconds] - $::start_time}]]
}

set ::clock_tree_built 1
read_timing_views {ss ff}
file mkdir $report_dir

# Reserve part of each layer. M2 loses most, because the rail vias and most pin
# access sit on it, and the clock layers keep more for the double-spaced trunks.
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Route globally. A few dozen overflowing edges at the bank-pair channel mouths are left
# to the detailed router, which resolves them, where fifty more rerouting passes took
# fifty minutes and did not.
global_route -congestion_iterations $congestion_iterations -allow_congestion \
  -congestion_report_file $report_dir/route_congestion.rpt -verbose
progress "global route done"
estimate_parasitics -global_routing
report_slack_summary route $report_dir/global_route_timing.txt

# Repair antennas with jumpers. The kit has no diode cell, and no antenna rules
# in its technology LEF, so this normally finds nothing.
set antenna_count [check_antennas -report_file $report_dir/global_route_antennas.txt]
puts "route: $antenna_count antenna violations after global route"
if {$antenna_count > 0} {
  repair_antennas -jumper_only -iterations $antenna_iterations
  check_placement -verbose
}

# Route in detail
set drc_report $report_dir/route_drc.rpt
detailed_route -output_drc $drc_report -droute_end_iter $route_end_iteration -verbose 1
progress "detailed route done"

# Fail on any remaining marker or antenna
set handle [open $drc_report r]
set markers [regexp -all -line {^\s*violation type} [read $handle]]
close $handle
set antenna_count [check_antennas -report_file $report_dir/route_antennas.txt]
set routed [design_is_routed -verbose]
puts "route: $markers DRC markers, $antenna_count antenna violations, all nets routed: $routed"
if {$markers > 0 || $antenna_count > 0 || !$routed} {
  write_db $build_dir/7_route_failed.odb
  error "route: $markers DRC markers and $antenna_count antenna violations remain, all nets routed: $routed"
}

# Save
write_db $build_dir/7_route.odb
puts "route: wrote $build_dir/7_route.odb"
