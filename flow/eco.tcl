# Timing ECO on the routed database
#
# The kit's LVT, RVT and SLVT cells of one function and size share the outline and every
# pin shape, so a cell swapped to another flavour keeps its place, its routes and its
# extracted parasitics. Setup is repaired first by swapping cells of failing setup paths
# at SS to SLVT, and hold by swapping cells of failing hold paths at FF one flavour slower
# (SLVT to LVT to RVT). Paths share most of their cells, so one flavour a round moved few
# paths (pass_l: 755 failing endpoints gave 55 cells in the first round and 40 in the
# second). A swap that makes the other check fail through the same cell is undone. What
# the swaps leave, and the slew misses, are then repaired with new and resized cells,
# whose nets alone are routed again (flow/eco_repair.tcl).
source flow/settings.tcl
source flow/routed_design.tcl
set_thread_count $thread_count

# ECO settings. Only this stage reads them.
# Setup paths worse than this at SS are repaired (ps)
set eco_setup_target_ps 0
# Paths taken per path group and round
set eco_path_count 5000
set eco_setup_rounds 12
set eco_hold_rounds 6
# SLVT share of standard cells that the swaps may reach (the statement of work allows 25%)
set eco_slvt_percent 20

read_db $build_dir/7_route.odb
set block [ord::get_db_block]
set start_time [clock seconds]
proc progress {step} {
  puts [format "eco: %s at %d s" $step [expr {[clock seconds] - $::start_time}]]
}

# Time the routed design on its extracted parasitics. The swaps change no wire, so the
# same parasitics hold after them.
# Nets named after cells are renamed first, and the extraction reads the renamed database.
set ::clock_tree_built 1
read_timing_views {ss ff}
file mkdir $report_dir
puts "eco: [rename_nets_apart_from_cells] nets renamed apart from cells of the same name"
write_db $build_dir/7_2_eco_input.odb
extract_in_session $build_dir/7_2_eco_input.odb $build_dir/7_route.spef
read_spef -corner ss $build_dir/7_route.spef
read_spef -corner ff $build_dir/7_route.spef
report_slack_summary eco $report_dir/eco_timing_before.txt
report_check_types -max_slew -max_capacitance -violators > $report_dir/eco_electrical_before.txt
progress "extracted"

# Flavour of a master from its name, and the master of the same cell in another flavour
# when it has the same outline and pin shapes
set flavour_order {R L SL}
proc flavour_of {master_name} {
  if {[regexp {^(.*)_ASAP7_75t_(R|L|SL)$} $master_name -> base flavour]} {
    return [list $base $flavour]
  }
  return {}
}
set swap_cache {}
proc swap_master {master_name step} {
  global flavour_order swap_cache
  set key "$master_name $step"
  if {[dict exists $swap_cache $key]} {
    return [dict get $swap_cache $key]
  }
  set result ""
  set parsed [flavour_of $master_name]
  if {[llength $parsed]} {
    lassign $parsed base flavour
    set index [expr {[lsearch -exact $flavour_order $flavour] + $step}]
    if {$step > 0} {
      set index [expr {[llength $flavour_order] - 1}]
    }
    if {$index >= 0 && $index < [llength $flavour_order] && [lindex $flavour_order $index] ne $flavour} {
      set name ${base}_ASAP7_75t_[lindex $flavour_order $index]
      set db [ord::get_db]
      set other [$db findMaster $name]
      if {$other ne "NULL" && [get_lib_cells -quiet */$name] ne ""
          && [master_shapes [$db findMaster $master_name]] eq [master_shapes $other]} {
        set result $name
      } elseif {$other ne "NULL"} {
        puts "eco: $name differs from $master_name in outline or pins and is not used"
      }
    }
  }
  dict set swap_cache $key $result
  return $result
}

# Count the standard cells and the SLVT ones, for the share cap
proc slvt_count {} {
  set total 0
  set slvt 0
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller] || [$master getType] eq "CORE_WELLTAP"} {
      continue
    }
    incr total
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt
    }
  }
  return [list $total $slvt]
}

# Every cell of the clock networks, from each clock port through buffers, clock gates,
# multiplexers and any logic up to the clock pins of flops, latches and macros. The
# first try of this stage (e9a18d9), which read the path backwards, swapped 139 clock
# buffers, 53 clock gates and the core clock multiplexer on pass_l; these are never
# swapped, since a swap in a tree would move every sink below it.
proc clock_network_cells {} {
  set cells {}
  set nets {}
  foreach port [concat $::functional_clocks scan_clk] {
    set bterm [$::block findBTerm $port]
    if {$bterm eq "NULL"} {
      error "eco: no clock port $port"
    }
    lappend nets [$bterm getNet]
  }
  set seen {}
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock] || [regexp {^(S?DFF|SDF|ASYNC_DFF|DHL|DLL)} [$master getName]]} {
        continue
      }
      if {![dict exists $cells [$inst getName]]} {
        dict set cells [$inst getName] 1
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal]} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return $cells
}
set clock_cells [clock_network_cells]
puts "eco: [dict size $clock_cells] cells in the clock networks are left alone"

# Instances that drive a pin of the data part of the failing paths, worst path first.
# A path's pins run backwards, from the endpoint to the startpoint (the launch clock pin
# or an input port) and on through the clock tree to the clock port, so only those up to
# the startpoint are taken. The first try of this stage (e9a18d9) took the pins after it.
proc path_cells {path_ends} {
  set seen {}
  set cells {}
  foreach path_end $path_ends {
    set pins [[$path_end path] pins]
    set start [lsearch -exact $pins [get_property $path_end startpoint]]
    if {$start < 0} {
      error "eco: startpoint of a path not among its pins"
    }
    foreach pin [lrange $pins 0 $start] {
      if {[get_property $pin direction] ne "output" || [get_property $pin is_port]} {
        continue
      }
      set sta_inst [$pin instance]
      set inst [sta::sta_to_db_inst $sta_inst]
      if {$inst eq "NULL" || [dict exists $seen [$inst getName]] || [dict exists $::clock_cells [$inst getName]]} {
        continue
      }
      dict set seen [$inst getName] 1
      lappend cells [list $inst $sta_inst $pin]
    }
  }
  return $cells
}

proc pin_slack {pin side} {
  set slack [get_property $pin [expr {$side eq "max" ? "slack_max" : "slack_min"}]]
  if {$slack eq "" || $slack eq "INF"} {
    return 1e9
  }
  return [sta::time_sta_ui $slack]
}

# A swap once undone is not tried again, since it would only be undone again
set eco_refused {}

# One phase: swap the cells of paths worse than the target one flavour in the given
# direction, time again, and undo swaps that left the other side through the cell below
# its guard when it was not already there.
proc swap_round {side corner target step guard_side guard} {
  set ends [find_timing_paths -path_delay $side -corner $corner -group_path_count $::eco_path_count \
    -endpoint_path_count 1 -unique_paths_to_endpoint -slack_max [sta::time_ui_sta [expr {$target * 1e-12}]]]
  if {![llength $ends]} {
    return [list 0 0 0]
  }
  lassign [slvt_count] total slvt
  set cap [expr {int($::eco_slvt_percent / 100.0 * $total)}]
  set planned {}
  foreach entry [path_cells $ends] {
    lassign $entry inst sta_inst pin
    set name [swap_master [[$inst getMaster] getName] $step]
    if {$name eq "" || [$inst isDoNotTouch] || [dict exists $::eco_refused [$inst getName]]} {
      continue
    }
    if {[string match *_SL $name]} {
      if {$slvt >= $cap} {
        continue
      }
      incr slvt
    }
    lappend planned [list $sta_inst $pin [[$inst getMaster] getName] $name]
  }
  # Read every guard slack before any swap and after all of them, so that the timer
  # updates once for each and not once a cell (pass_l's first hold round: 174 cells,
  # 13 minutes)
  set before [lmap entry $planned {pin_slack [lindex $entry 1] $guard_side}]
  foreach entry $planned {
    replace_cell [lindex $entry 0] [lindex $entry 3]
  }
  set after [lmap entry $planned {pin_slack [lindex $entry 1] $guard_side}]
  # Undo what broke the other side
  set undone 0
  foreach entry $planned slack_before $before slack_after $after {
    lassign $entry sta_inst pin old new
    if {$slack_after < $guard && $slack_after < $slack_before} {
      replace_cell $sta_inst $old
      dict set ::eco_refused [[sta::sta_to_db_inst $sta_inst] getName] 1
      incr undone
      puts $::swap_log "[get_full_name $sta_inst] $old $new undone"
    } else {
      puts $::swap_log "[get_full_name $sta_inst] $old $new"
    }
  }
  return [list [llength $ends] [llength $planned] $undone]
}

# Setup first at SS, guarded by hold at FF, then hold at FF, guarded by setup at SS.
# Every swap goes to eco_swaps.txt: instance, old master, new master.
set swap_log [open $report_dir/eco_swaps.txt w]
lassign [slvt_count] total slvt
puts [format "eco: %d standard cells, %d SLVT (%.2f%%), cap %.1f%%" $total $slvt \
  [expr {100.0 * $slvt / $total}] $eco_slvt_percent]
foreach {phase side corner target step guard_side guard rounds} [list \
  setup max ss $eco_setup_target_ps 1 min $hold_margin_ps $eco_setup_rounds \
  hold min ff $hold_margin_ps -1 max $eco_setup_target_ps $eco_hold_rounds] {
  set ::eco_refused {}
  for {set round 0} {$round < $rounds} {incr round} {
    lassign [swap_round $side $corner $target $step $guard_side $guard] paths swapped undone
    progress "$phase round $round: $paths paths under [format %.1f $target] ps, $swapped cells swapped, $undone undone"
    if {$swapped == $undone} {
      break
    }
  }
}

# Pins over the slew limit before the swaps, from the report written at the start. A second
# round that asked the timer again after swapping drivers crashed the stage on pass_s's
# route (signal 11, with jemalloc at 8 threads; it ran through without jemalloc).
proc slew_violators {report_file} {
  set handle [open $report_file r]
  set report [read $handle]
  close $handle
  set cut [string first "max capacitance" $report]
  if {$cut >= 0} {
    set report [string range $report 0 $cut]
  }
  set pins {}
  foreach {match name} [regexp -all -inline -line {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $report] {
    lappend pins $name
  }
  return $pins
}

# Swap the drivers of pins over their slew limit to SLVT, guarded by hold at FF on the
# driver's output. The worst of pass_s's slew misses at SS were on nets of 17 to 23 loads
# driven by LVT and RVT buffers and inverters.
proc swap_slew_drivers {violators} {
  lassign [slvt_count] total slvt
  set cap [expr {int($::eco_slvt_percent / 100.0 * $total)}]
  set planned {}
  set seen {}
  foreach name $violators {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      continue
    }
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
      set sta_inst [$driver instance]
      set inst [sta::sta_to_db_inst $sta_inst]
      if {$inst eq "NULL" || [dict exists $seen [$inst getName]] || [dict exists $::clock_cells [$inst getName]]
          || [$inst isDoNotTouch]} {
        continue
      }
      dict set seen [$inst getName] 1
      set new [swap_master [[$inst getMaster] getName] 1]
      if {$new eq "" || $slvt >= $cap} {
        continue
      }
      incr slvt
      lappend planned [list $sta_inst $driver [[$inst getMaster] getName] $new]
    }
  }
  set before [lmap entry $planned {pin_slack [lindex $entry 1] min}]
  foreach entry $planned {
    replace_cell [lindex $entry 0] [lindex $entry 3]
  }
  set after [lmap entry $planned {pin_slack [lindex $entry 1] min}]
  set undone 0
  foreach entry $planned slack_before $before slack_after $after {
    lassign $entry sta_inst pin old new
    if {$slack_after < $::hold_margin_ps && $slack_after < $slack_before} {
      replace_cell $sta_inst $old
      incr undone
      puts $::swap_log "[get_full_name $sta_inst] $old $new undone"
    } else {
      puts $::swap_log "[get_full_name $sta_inst] $old $new"
    }
  }
  return [list [llength $violators] [llength $planned] $undone]
}

# Slew last, so that the hold swaps cannot undo it
lassign [swap_slew_drivers [slew_violators $report_dir/eco_electrical_before.txt]] pins swapped undone
progress "slew: $pins pins over the limit before the swaps, $swapped drivers swapped, $undone undone"

lassign [slvt_count] total slvt
puts [format "eco: %d standard cells, %d SLVT (%.2f%%)" $total $slvt [expr {100.0 * $slvt / $total}]]

# Every swapped cell keeps its outline and pins, so nothing moves and no net is routed
# again; the check below stops the stage if that ever fails.
set moved [check_placement -verbose]

# Repair what no swap mends with new and resized cells, and route their nets again
set repaired 0
if {$::env(ECO_REPAIR)} {
  source flow/eco_repair.tcl
  set repaired 1
}
close $swap_log
if {![design_is_routed -verbose]} {
  error "eco: a net lost its route"
}
write_db $build_dir/7_2_eco.odb
puts "eco: wrote $build_dir/7_2_eco.odb"

# Time the result, on new parasitics where the repair routed new nets
if {$repaired} {
  extract_in_session $build_dir/7_2_eco.odb $build_dir/7_2_eco.spef
  read_spef -corner ss $build_dir/7_2_eco.spef
  read_spef -corner ff $build_dir/7_2_eco.spef
  progress "extracted again"
}
report_slack_summary eco $report_dir/eco_timing_after.txt
report_check_types -max_slew -max_capacitance -violators > $report_dir/eco_electrical_after.txt
