# Placement
source flow/settings.tcl
set_thread_count $thread_count

read_db $build_dir/4_pdn.odb
set start_time [clock seconds]
proc progress {step} {
  puts [format "place: %s at %d s" $step [expr {[clock seconds] - $::start_time}]]
}

# Timing views at the slow and fast corners
define_corners ss ff
foreach lib [concat [cell_liberty SS {LVT RVT SLVT}] [macro_liberty]] {
  read_liberty -corner ss $lib
}
foreach lib [concat [cell_liberty FF {LVT RVT SLVT}] [macro_liberty]] {
  read_liberty -corner ff $lib
}
read_sdc constraints/func.sdc
source $platform_dir/setRC.tcl
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_dont_use $dont_use_cells

# Spread the cells without the pins
global_placement -skip_io -density $place_density
progress "global placement without pins done"

# Stitch the chains while the cells sit near their final places, then place pins
source flow/scan_stitch.tcl
constrain_pins
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -corner_avoidance 2.0 -min_distance 0.096

# Full placement. The timing-driven mode is a setting because its rebuffering pass
# handled only about 2,500 driver pins a minute at 165,000 cells.
if {$place_timing_driven} {
  global_placement -timing_driven -density $place_density
} else {
  global_placement -density $place_density
}
progress "global placement done"

# Repair slew, capacitance and fanout, then setup at the slow corner
estimate_parasitics -placement
repair_design
progress "design repair done"

# Timing repair can be left out (make place REPAIR_TIMING=0) while the RTL is far from
# the period, because it then spends tens of minutes without finishing a pass.
estimate_parasitics -placement
if {$::env(REPAIR_TIMING)} {
  repair_timing -setup -setup_margin $setup_margin_ps -repair_tns $repair_tns_percent \
    -max_iterations $repair_max_iterations
}
progress "timing repair done"

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# Report timing per clock at SS for setup and at FF for hold
file mkdir $report_dir
set handle [open $report_dir/place_timing.txt w]
foreach clock $functional_clocks {
  foreach {side corner} {max ss min ff} {
    set ends [find_timing_paths -path_delay $side -corner $corner \
      -to [get_clocks $clock] -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint]
    set worst 1e9
    set total 0.0
    foreach path_end $ends {
      set slack [sta::time_sta_ui [$path_end slack]]
      set worst [expr {min($worst, $slack)}]
      if {$slack < 0} {
        set total [expr {$total + $slack}]
      }
    }
    set line [format "%-8s %-5s %-3s WNS %8.1f ps  TNS %10.1f ps  endpoints %d" \
      $clock [expr {$side eq "max" ? "setup" : "hold"}] $corner $worst $total [llength $ends]]
    puts "place: $line"
    puts $handle $line
  }
}
close $handle
report_checks -path_delay max -corner ss -group_path_count 3 -fields {fanout} -format full_clock_expanded \
  > $report_dir/place_setup_paths.txt
report_checks -path_delay min -corner ff -group_path_count 3 > $report_dir/place_hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/place_electrical.txt

# Report area and cells by threshold voltage
report_design_area
set flavour_counts {L 0 R 0 SL 0}
set cell_count 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} {
    continue
  }
  incr cell_count
  if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavour]} {
    dict incr flavour_counts $flavour
  }
}
set handle [open $report_dir/place_cells.txt w]
foreach {flavour name} {L LVT R RVT SL SLVT} {
  set line [format "%-5s %7d cells  %5.1f%%" $name [dict get $flavour_counts $flavour] \
    [expr {100.0 * [dict get $flavour_counts $flavour] / $cell_count}]]
  puts "place: $line"
  puts $handle $line
}
close $handle

# Save
write_db $build_dir/5_place.odb
write_def $build_dir/5_place.def
puts "place: wrote $build_dir/5_place.odb"
