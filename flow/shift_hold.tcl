# Shift hold repair
source flow/settings.tcl
set_thread_count $thread_count

read_db $build_dir/6_cts.odb
set block [ord::get_db_block]
file mkdir $report_dir

# Read the shift constraints alone. This stage has a session of its own because OpenROAD
# cannot switch from the functional constraints to these on a built tree (ORD-2018 after
# delete_clock, a crash with a second mode).
set ::clock_tree_built 1
define_corners ss ff
foreach corner {ss ff} {
  foreach lib [concat [cell_liberty [string toupper $corner] {LVT RVT SLVT}] [macro_liberty]] {
    read_liberty -corner $corner $lib
  }
}
read_sdc $shift_sdc
source flow/layer_rc.tcl
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_dont_use $dont_use_cells

# Free the scan enable, as the flow does in func. OpenSTA passes no clock edge through an
# ICG whose SE is held at 1, and the registers behind the clock gates would go untimed.
unset_case_analysis [get_ports $scan_enable_port]
set_false_path -from [get_ports $scan_enable_port]
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement

# Leave the west inputs and every functional output out. Their paths are timed in func as
# well, where a hold buffer would cost the port budgets, and core_clk's registers set
# scan_clk's mean arrival. The east and north inputs are repaired here, since their
# registers take scan_clk through delay chains: on pass_s's tree their hold from the ports
# was down to -52 ps at SS (egr_ramp_tick, -54.3 ps once routed). In func those paths had
# 108 ps (odu_clk) and 457 ps (reg_clk) of setup to spare.
set west_inputs [ports_matching [dict get $port_groups core_clk inputs]]
set functional_outputs {}
dict for {clock groups} $port_groups {
  lappend functional_outputs {*}[ports_matching [dict get $groups outputs]]
}
set_false_path -hold -from [get_ports $west_inputs]
set_false_path -hold -to [get_ports $functional_outputs]

# Report what is left for the scan ports and chains
proc report_shift_hold {stage} {
  foreach corner {ss ff} {
    set ends [find_timing_paths -path_delay min -corner $corner -group_path_count 1000000 \
      -endpoint_path_count 1 -unique_paths_to_endpoint -slack_max 0]
    set worst 0.0
    foreach path_end $ends {
      set worst [expr {min($worst, [sta::time_sta_ui [$path_end slack]])}]
    }
    puts [format "shift_hold: %s hold at %s, %d endpoints below 0, worst %.1f ps" $stage $corner [llength $ends] $worst]
  }
}
report_shift_hold before

# Repair hold at both corners
set cells_before [llength [$block getInsts]]
repair_timing -hold -hold_margin $hold_margin_ps -max_buffer_percent $shift_hold_buffer_percent
puts "shift_hold: [expr {[llength [$block getInsts]] - $cells_before}] hold buffers"

# Legalize and save
detailed_placement
global_connect
check_placement -verbose
estimate_parasitics -placement
report_shift_hold after
write_db $build_dir/6_1_shift.odb
puts "shift_hold: wrote $build_dir/6_1_shift.odb"
