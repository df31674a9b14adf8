# Power grid
source flow/settings.tcl
set_thread_count $thread_count

read_db $build_dir/3_floorplan.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]

# Connect supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails and the M8/M9 mesh. VDD and VSS straps alternate, so that VDD lies under
# every VDD bump column and VSS under every VSS bump column, 25 um apart.
define_pdn_grid -name core -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width $rail_width -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -pitch 0.54 -offset 0 -followpins
set m8_offset [expr {$bump_offset - $core_bottom}]
add_pdn_stripe -grid core -layer M8 -width $mesh_width -pitch $m8_pitch \
  -spacing [expr {$m8_pitch / 2 - $mesh_width}] -offset $m8_offset
set m9_offset [expr {$bump_offset - $core_left}]
add_pdn_stripe -grid core -layer M9 -width $mesh_width -pitch $m9_pitch \
  -spacing [expr {$m9_pitch / 2 - $mesh_width}] -offset $m9_offset
add_pdn_connect -grid core -layers {M1 M2}

# The rails and M8 run in parallel, so M5 straps tie each row to the mesh.
# They take part of the M5 tracks, which the report gives.
add_pdn_stripe -grid core -layer M5 -width $core_strap_width -pitch $core_strap_pitch \
  -spacing [expr {$core_strap_pitch / 2 - $core_strap_width}] -offset 0.3
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# M5 straps over the macros reach their M4 supply pins
define_pdn_grid -name macros -macro -voltage_domains CORE -cells $macro_masters \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_stripe -grid macros -layer M5 -width $macro_strap_width -pitch $macro_strap_pitch \
  -spacing [expr {$macro_strap_pitch / 2 - $macro_strap_width}] -offset 1.0
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M8}

pdngen
set strap_share [expr {100.0 * 2 * ($core_strap_width + 0.072) / $core_strap_pitch}]
puts [format "pdn: M5 core straps take about %.1f%% of the M5 tracks" $strap_share]

# Give M8 and M9 the resistance of the extraction rules, which the kit's setup leaves out
set_layer_rc -layer M8 -resistance $m8_resistance
set_layer_rc -layer M9 -resistance $m9_resistance

# List the bump feed points for sign-off, across each bump's width along its M9 strap
set handle [open $report_dir/bump_sources.toml w]
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]
set bump_count 0
foreach net {VDD VSS} start [list $bump_offset [expr {2 * $bump_offset}]] {
  set points {}
  for {set x $start} {$x + $mesh_width < $die_width - $core_left} {set x [expr {$x + $bump_pitch}]} {
    for {set y $start} {$y + $bump_width / 2 < $die_height - $core_bottom} {set y [expr {$y + $bump_pitch}]} {
      incr bump_count
      for {set step -4} {$step <= 4} {incr step} {
        lappend points [format {["M9", %.3f, %.3f]} $x [expr {$y + $step * $bump_width / 8}]]
      }
    }
  }
  puts $handle "sources.$net = \[\n  [join $points ",\n  "]\n\]"
}
close $handle
puts "pdn: $bump_count bumps, feed points in $report_dir/bump_sources.toml"

# Save
write_db $build_dir/4_pdn.odb
puts "pdn: wrote $build_dir/4_pdn.odb"
