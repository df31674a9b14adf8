# Detailed routing of the globally routed database
source flow/settings.tcl
set_thread_count $thread_count

read_db $build_dir/7_1_groute.odb
set start_time [clock seconds]
proc progress {step} {
  puts [format "route: %s at %d s" $step [expr {[clock seconds] - $::start_time}]]
}

set ::clock_tree_built 1
read_timing_views {ss ff}
file mkdir $report_dir

# Rename nets that bear a cell's name, so that the extractions of the ECO stage need
# no database of their own (STA-1652)
puts "route: [rename_nets_apart_from_cells] nets renamed apart from cells of the same name"

# Route in detail. A trial run may stop the router earlier (make route ROUTE_END_ITERATION=N).
if {$::env(ROUTE_END_ITERATION) ne ""} {
  set route_end_iteration $::env(ROUTE_END_ITERATION)
}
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
# A trial run (make route ALLOW_ROUTE_MARKERS=1) keeps a routed database with markers, so
# that finishing and sign-off can show what closure has to fix; sign-off's drc then fails.
if {$markers > 0 || $antenna_count > 0 || !$routed} {
  write_db $build_dir/7_route_failed.odb
  if {!$routed || !$::env(ALLOW_ROUTE_MARKERS)} {
    error "route: $markers DRC markers and $antenna_count antenna violations remain, all nets routed: $routed"
  }
  puts "route: WARNING $markers DRC markers and $antenna_count antenna violations kept (ALLOW_ROUTE_MARKERS=1)"
}

# Save
write_db $build_dir/7_route.odb
puts "route: wrote $build_dir/7_route.odb"
