# Repair with new and resized cells on the routed design
source flow/test_nets.tcl
source flow/global_route_options.tcl
source flow/eco_route.tcl

# Margins of the design repair on extracted parasitics (%)
set eco_slew_margin_percent 10
set eco_cap_margin_percent 10
# Hold buffers that the repair may add, as a share of all cells (%)
set eco_hold_buffer_percent 1
# Hold endpoints still worse than this at FF get a delay cell (ps)
set eco_hold_buffer_target_ps 5
set eco_hold_buffer_cell HB1xp67_ASAP7_75t_R
set eco_hold_buffer_rounds 3
set eco_hold_buffer_limit 200
# A delay cell goes in only where the endpoint keeps this much setup slack at SS (ps)
set eco_hold_buffer_setup_guard_ps 40

# Master, place and orientation of every cell, and the pins of every net
proc cell_states {} {
  set states {}
  foreach inst [$::block getInsts] {
    dict set states [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $states
}
proc net_pins {} {
  set pins {}
  foreach net [$::block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set names {}
    foreach iterm [$net getITerms] {
      lappend names [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    foreach bterm [$net getBTerms] {
      lappend names [$bterm getName]
    }
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}

# Hold endpoints left after the repair, as pins of flops and macros
proc hold_endpoints {target} {
  set pins {}
  foreach path_end [find_timing_paths -path_delay min -corner ff -group_path_count 100000 \
      -endpoint_path_count 1 -unique_paths_to_endpoint -slack_max [sta::time_ui_sta [expr {$target * 1e-12}]]] {
    set pin [get_property $path_end endpoint]
    if {[get_property $pin is_port]} {
      continue
    }
    lappend pins $pin
  }
  return $pins
}

# Put one delay cell in front of each endpoint pin, beside its cell, where setup allows
proc insert_hold_cells {round} {
  set inserted {}
  set index 0
  foreach pin [lrange [hold_endpoints $::eco_hold_buffer_target_ps] 0 [expr {$::eco_hold_buffer_limit - 1}]] {
    if {[pin_slack $pin max] < $::eco_hold_buffer_setup_guard_ps} {
      puts "eco: [get_full_name $pin] keeps its hold miss, setup slack [format %.1f [pin_slack $pin max]] ps"
      continue
    }

    # Place the cell at the pin itself. A macro's origin lies up to tens of microns from its
    # pin, so a delay cell placed there would drive a long net to it.
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    if {!$found} {
      error "eco: [get_full_name $pin] has no shape to place a delay cell at"
    }
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set name eco_hold_${round}_$index
    insert_buffer -load_pins $pin -buffer_cell $::eco_hold_buffer_cell -buffer_name $name \
      -net_name ${name}_net -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    puts $::swap_log "[get_full_name $pin] $name $::eco_hold_buffer_cell"
    lappend inserted $name
    incr index
  }
  return $inserted
}

set cells_before [cell_states]
set pins_before [net_pins]

# Repair slew, capacitance, setup and hold with new and resized cells. The flavour swaps
# are done by then. Pin swaps, cloning and buffer removal are left out, because they
# change a net's pins without moving a cell. The global router follows the edits from
# here, so it must start before the first one.
global_route -start_incremental {*}$global_route_options
repair_design -slew_margin $eco_slew_margin_percent -cap_margin $eco_cap_margin_percent
repair_test_nets $test_net_margin_percent
progress "design repair done"
set repair_options {-skip_pin_swap -skip_gate_cloning -skip_buffer_removal -skip_vt_swap -skip_crit_vt_swap}
repair_timing -setup -setup_margin $setup_margin_ps -repair_tns $repair_tns_percent \
  -max_iterations $repair_max_iterations {*}$repair_options
progress "setup repair done"
repair_timing -hold -hold_margin $hold_margin_ps -max_buffer_percent $eco_hold_buffer_percent \
  {*}$repair_options
progress "hold repair done"

# Delay cells for the hold endpoints that the repair leaves (RSZ-0064), since the new
# nets count as pin loads alone until they are routed
if {$::env(ECO_DELAY_CELLS)} {
  for {set round 0} {$round < $eco_hold_buffer_rounds} {incr round} {
    set added [insert_hold_cells $round]
    progress "hold cell round $round: [llength $added] delay cells"
    if {![llength $added]} {
      break
    }
  }
}

# Legalize the new and resized cells with every other cell locked in place
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells_before $name]
      && [lindex [dict get $cells_before $name] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
global_connect
check_placement -verbose

# Nets whose pins changed, or whose cells are new, resized or moved
set changed_nets {}
set changed_cells 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set state [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq $state} {
    continue
  }
  incr changed_cells
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set changed_nets [$net getName] 1
    }
  }
}
dict for {name pins} [net_pins] {
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
    dict set changed_nets $name 1
  }
}
puts "eco: [dict size $cells_before] cells before the repair, [llength [$block getInsts]] after,\
  $changed_cells new, resized or moved, [dict size $changed_nets] nets changed"

# Route the scan-enable nets again as well. A router started on a routed database stopped
# on a scan flop's SE pin without an access point (DRT-1231) in every ECO from pass_m to
# pass_zc, each time on a net that the ECO had not touched, and never on another pin.
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm SE] getNet]
  if {$net ne "NULL"} {
    dict set changed_nets [$net getName] 1
  }
}
set dropped 0
foreach name [dict keys $changed_nets] {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr dropped
  }
}
puts "eco: [dict size $changed_nets] nets to route again with the scan-enable nets, $dropped with wires dropped"

# Route them
global_route -end_incremental {*}$global_route_options -congestion_report_file $report_dir/eco_congestion.rpt
progress "incremental global route done"
eco_detailed_route $report_dir/eco_drc.rpt
progress "detailed route done"
