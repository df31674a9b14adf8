# Hold delay cells on the routed database

# Hold endpoints worse than this at FF get delay cells (ps)
set eco_hold_buffer_target_ps 5
set eco_hold_buffer_cell HB1xp67_ASAP7_75t_R
set eco_hold_buffer_rounds 3
# A delay cell goes in only where the endpoint keeps this much setup slack at SS (ps)
set eco_hold_buffer_setup_guard_ps 40

# Hold endpoints left after the swaps, as pins of flops and macros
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
  foreach pin [hold_endpoints $::eco_hold_buffer_target_ps] {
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

# The delay cells as placed, since insert_buffer may append a number to the name given
proc hold_cell_instances {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match eco_hold_* [$inst getName]]} {
      lappend cells $inst
    }
  }
  return $cells
}

source flow/global_route_options.tcl
source flow/eco_route.tcl

# Add delay cells round by round, timing again between rounds. The new nets have no
# parasitics until they are routed, which counts them as pin loads alone. The global
# router follows the edits from here, so it must start before the first cell goes in.
global_route -start_incremental {*}$global_route_options
set hold_cells {}
for {set round 0} {$round < $eco_hold_buffer_rounds} {incr round} {
  set added [insert_hold_cells $round]
  progress "hold cell round $round: [llength $added] delay cells"
  if {![llength $added]} {
    break
  }
  lappend hold_cells {*}$added
}

# Legalize the new cells alone, every other cell locked in place so that its routes stay
if {[llength $hold_cells]} {
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![string match eco_hold_* [$inst getName]]} {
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

  # Drop the wires of the nets on the new cells, which now end on other pins, and route
  # them again
  set rerouted {}
  foreach inst [hold_cell_instances] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} {
        continue
      }
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      lappend rerouted [$net getName]
    }
  }
  puts "eco: [llength $hold_cells] delay cells, [llength [lsort -unique $rerouted]] nets to route again"
  global_route -end_incremental {*}$global_route_options -congestion_report_file $report_dir/eco_congestion.rpt
  progress "incremental global route done"
  set drc_report $report_dir/eco_drc.rpt
  eco_detailed_route $drc_report
} else {
  global_route -end_incremental {*}$global_route_options
}
