# Global routing and antenna repair
source flow/settings.tcl
source flow/test_nets.tcl
set_thread_count $thread_count

read_db $build_dir/6_1_shift.odb
set start_time [clock seconds]
proc progress {step} {
  puts [format "groute: %s at %d s" $step [expr {[clock seconds] - $::start_time}]]
}

set ::clock_tree_built 1
read_timing_views {ss ff}
file mkdir $report_dir
source flow/global_route_options.tcl

# Reserve part of each layer. M2 loses most, because the rail vias and most pin
# access sit on it. M5 to M7 keep the most, because over the bank row they are the
# only layers (the macros block M1 to M4). With 0.25 and 0.2 reserved there, the
# router sent clock nets that cross the row round it at up to five times their length.
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Take the tree builder's double-spacing rule off the root nets of the gated subtrees and
# keep it on the three trunks. On the placement of 860698c the router met congestion at
# the writer's staging-slot gates, dropped the rule from one of their nets at a time
# (GRT-0273) and ran its fifteen congestion iterations again after each, five rounds in
# 40 minutes. These nets run a few tens of microns from their gate to its leaf buffers.
source flow/clock_nets.tcl
set block [ord::get_db_block]
set cleared 0
set kept {}
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] eq "NULL"} {
    continue
  }
  if {[behind_clock_gate $net]} {
    $net setNonDefaultRule NULL
    incr cleared
  } else {
    lappend kept [$net getName]
  }
}
puts "groute: non-default rule taken off $cleared gated clock nets, kept on [llength $kept]: $kept"

# Repair slew and capacitance with a margin on placement parasitics, ahead of routing. On
# pass_l, 224 pins were over the slew limit at SS after routing and extraction (worst
# 0.387 ns against 0.32 ns, placement buffer inputs), all of them within the limit on the
# global routes. With the margin inside the incremental routing below, each new repeater
# ran the global router again, and pass_m's repair had not finished its first net pass in
# 30 minutes.
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 10
detailed_placement
global_connect
progress "design repair with margins done"

# Overflowing edges that a route's congestion report lists
proc congested_edges {report} {
  if {![file exists $report]} {
    return 0
  }
  set handle [open $report r]
  set count [regexp -all -line {^violation type} [read $handle]]
  close $handle
  return $count
}

# Route globally. A few dozen overflowing edges at the bank-pair channel mouths are left
# to the detailed router, which resolves them, where fifty more rerouting passes took
# fifty minutes and did not.
# Assign layers by wire resistance as well. The router holds only the nets that drive
# tree buffers to the clock layers, and without this 93% of the ungated leaf wire ran on
# M2 and M3. Clock nets and critical signal nets then move up to M5 to M7.
file delete $report_dir/route_congestion.rpt
global_route {*}$global_route_options \
  -congestion_report_file $report_dir/route_congestion.rpt -verbose
set first_congestion [congested_edges $report_dir/route_congestion.rpt]
progress "global route done, $first_congestion congested edges"
estimate_parasitics -global_routing
report_slack_summary groute $report_dir/global_route_timing_before_repair.txt

# Repair setup and the test nets on the global routes. The detailed routes added about
# 80 ps to the worst setup path of pass_i, so the slack is won here, where the cells can
# still move. Hold is left to the tree stage and to the ECO on extracted parasitics, and
# slew to the ECO as well: design repair inside the incremental route reran the global
# router for every repeater (an hour on pass_v) and its buffers crowded the column
# between bank pairs 1 and 2.
# The incremental calls carry the first call's options (global_route_options.tcl),
# since each global_route call sets every option from its own flags.
if {$::env(REPAIR_TIMING) && $::env(GLOBAL_ROUTE_REPAIR)} {
  global_route -start_incremental {*}$global_route_options
  repair_timing -setup -setup_margin $setup_margin_ps -repair_tns $repair_tns_percent \
    -max_iterations $repair_max_iterations
  progress "setup repair on global routes done"

  # Rebuffer the test nets. Design repair skips them in func, where dft_mode is constant,
  # and pass_o's dft_se leaves reached 395 ps at the staging-slot gates' SE pins.
  repair_test_nets $test_net_margin_percent
  detailed_placement
  global_connect
  file delete $report_dir/route_congestion_incremental.rpt
  global_route -end_incremental {*}$global_route_options \
    -congestion_report_file $report_dir/route_congestion_incremental.rpt
  set incremental_congestion [congested_edges $report_dir/route_congestion_incremental.rpt]
  progress "repair on global routes done, $incremental_congestion congested edges"
  estimate_parasitics -global_routing

  # Route every net again where the incremental route added congestion. Nets rerouted one
  # at a time after the repair ended in congestion between bank pairs 1 and 2 on pass_v
  # and pass_x (GRT-0115), where the full route of the same placement had no overflow.
  if {$incremental_congestion > $first_congestion} {
    report_slack_summary groute_incremental $report_dir/global_route_timing_incremental.txt
    file delete $report_dir/route_congestion_repaired.rpt
    global_route {*}$global_route_options \
      -congestion_report_file $report_dir/route_congestion_repaired.rpt
    progress "full route of the repaired design done,\
      [congested_edges $report_dir/route_congestion_repaired.rpt] congested edges"
    estimate_parasitics -global_routing
  }
}
report_slack_summary groute $report_dir/global_route_timing.txt
report_check_types -max_slew -max_capacitance -violators > $report_dir/global_route_electrical.txt
source flow/port_buffers.tcl
report_port_buffers groute $report_dir/global_route_port_buffers.txt

# Repair antennas with jumpers. The kit has no diode cell, and no antenna rules
# in its technology LEF, so this normally finds nothing.
set antenna_count [check_antennas -report_file $report_dir/global_route_antennas.txt]
puts "groute: $antenna_count antenna violations after global route"
if {$antenna_count > 0} {
  repair_antennas -jumper_only -iterations $antenna_iterations
  check_placement -verbose
}

# Save
write_db $build_dir/7_1_groute.odb
puts "groute: wrote $build_dir/7_1_groute.odb"
