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

# Rails and the M8 mesh
define_pdn_grid -name core -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width $rail_width -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -pitch 0.54 -offset 0 -followpins

# Start M8 with a VSS strap on the south core edge. The south rows lie 47 um below the first
# VSS bump row, and the bottom row had 6 um of M5 to its first VSS strap.
add_pdn_stripe -grid core -layer M8 -width $mesh_width -pitch $m8_pitch -starts_with GROUND \
  -spacing [expr {$m8_pitch / 2 - $mesh_width}] -offset [expr {$mesh_width / 2}]

# Lay seven M9 straps of one net under every bump column, VDD and VSS columns alternating
# every 25 um. The deck allows M9 up to 2 um wide, so a bump's current is shared by several
# straps. Each column takes a call of its own, because pdngen drops a strap that lies within
# about 3 um of a strap from an earlier call.
set core_right [expr {double([$core xMax]) / $dbu}]
set half_span [expr {($m9_cluster_straps - 1) / 2.0 * $m9_cluster_pitch}]
for {set column 0} {$column * $bump_offset - $half_span < $core_right} {incr column} {
  set centre [expr {$column * $bump_offset}]
  set first [expr {max(0, int(ceil(($core_left + $m9_width / 2 - $centre + $half_span) / $m9_cluster_pitch)))}]
  set last [expr {min($m9_cluster_straps - 1, int(floor(($core_right - $m9_width / 2 - $centre + $half_span) / $m9_cluster_pitch)))}]
  if {$last < $first} {
    continue
  }
  add_pdn_stripe -grid core -layer M9 -nets [expr {$column % 2 ? "VDD" : "VSS"}] -width $m9_width \
    -pitch $m9_cluster_pitch -spacing [expr {$m9_cluster_pitch - $m9_width}] \
    -number_of_straps [expr {$last - $first + 1}] \
    -offset [expr {$centre - $half_span + $first * $m9_cluster_pitch - $core_left}]
}
add_pdn_connect -grid core -layers {M1 M2}

# The rails and M8 run in parallel, so M5 straps tie each row to the mesh.
# They take part of the M5 tracks, which the report gives.
add_pdn_stripe -grid core -layer M5 -width $core_strap_width -pitch $core_strap_pitch \
  -spacing [expr {$core_strap_pitch / 2 - $core_strap_width}] -offset 0.3
add_pdn_connect -grid core -layers {M2 M5}
# The via stacks from M5 to M8 take their cuts at pdngen's default pitch, which puts the V6
# cuts 34 nm apart where the rule deck wants 45 nm (17,035 V6 spacing markers on pass_g).
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch $stack_cut_pitch -max_rows $stack_max_rows
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# M5 straps over the bank and link macros reach their M4 supply pins
set strapped_masters [lsearch -all -inline -not -exact $macro_masters $regfile_master]
define_pdn_grid -name macros -macro -voltage_domains CORE -cells $strapped_masters \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_stripe -grid macros -layer M5 -width $macro_strap_width -pitch $macro_strap_pitch \
  -spacing [expr {$macro_strap_pitch / 2 - $macro_strap_width}] -offset 1.0
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M8} -cut_pitch $stack_cut_pitch -max_rows $stack_max_rows

# Strap the register files four times as densely. A register file draws up to as much as a bank
# (3.6 mW with its two clock pins) on a sixth of the area, and at 5.4 um it had one or two
# straps of each net and two stacks to M8.
define_pdn_grid -name register_files -macro -voltage_domains CORE -cells $regfile_master \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_stripe -grid register_files -layer M5 -width $regfile_strap_width -pitch $regfile_strap_pitch \
  -spacing [expr {$regfile_strap_pitch / 2 - $regfile_strap_width}] -offset $regfile_strap_offset
add_pdn_connect -grid register_files -layers {M4 M5}
add_pdn_connect -grid register_files -layers {M5 M8} -cut_pitch $stack_cut_pitch -max_rows $stack_max_rows

pdngen

# Fail on any floating strap or macro supply pin, since sign-off reads them as opens
file mkdir $report_dir
foreach net {VDD VSS} {
  check_power_grid -net $net -dont_require_terminals -error_file $report_dir/pdn_$net.rpt
}
set strap_share [expr {100.0 * 2 * ($core_strap_width + 0.072) / $core_strap_pitch}]
puts [format "pdn: M5 core straps take about %.1f%% of the M5 tracks" $strap_share]

# Give M8 and M9 the resistance of the extraction rules, which the kit's setup leaves out
set_layer_rc -layer M8 -resistance $m8_resistance
set_layer_rc -layer M9 -resistance $m9_resistance

# List the bump feed points: nine points along each M9 strap that lies wholly under a bump's
# pad, one strap a line. The pad lands on five of the seven straps of its column, and feeding
# the centre strap alone sent the whole current of a bump through one 2 um strap.
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]
set bump_count 0
set generated {}
foreach net {VDD VSS} start [list $bump_offset [expr {2 * $bump_offset}]] {
  set straps {}
  for {set x $start} {$x + $mesh_width < $die_width - $core_left} {set x [expr {$x + $bump_pitch}]} {
    for {set y $start} {$y + $bump_width / 2 < $die_height - $core_bottom} {set y [expr {$y + $bump_pitch}]} {
      incr bump_count
      for {set strap -3} {$strap <= 3} {incr strap} {
        set strap_x [expr {$x + $strap * $m9_cluster_pitch}]
        set under_pad [expr {abs($strap * $m9_cluster_pitch) + $m9_width / 2 <= $bump_width / 2}]
        set in_core [expr {$strap_x >= $core_left + $m9_width / 2 && $strap_x <= $core_right - $m9_width / 2}]
        if {!$under_pad || !$in_core} {
          continue
        }
        set points {}
        for {set step -4} {$step <= 4} {incr step} {
          lappend points [format {["M9", %.3f, %.3f]} $strap_x [expr {$y + $step * $bump_width / 8}]]
        }
        lappend straps [join $points ", "]
      }
    }
  }
  lappend generated "sources.$net = \[\n  [join $straps ",\n  "]\n\]"
}
puts "pdn: $bump_count bumps"

# Write the feed points into the sign-off configuration between its markers, only when they
# change, so that a new die outline reaches the IR-drop check without hand editing.
set config signoff/safranbolu_ofs.toml
set begin_marker "# Begin of the bump feed points, generated by flow/pdn.tcl from the die outline"
set end_marker "# End of the generated bump feed points"
set handle [open $config r]
set text [read $handle]
close $handle
set first [string first $begin_marker $text]
set last [string first $end_marker $text]
if {$first < 0 || $last < $first} {
  error "pdn: $config has no generated feed point block"
}
set block_text "$begin_marker\n[join $generated \n]\n"
set updated [string replace $text $first [expr {$last - 1}] $block_text]
if {$updated ne $text} {
  set handle [open $config w]
  puts -nonewline $handle $updated
  close $handle
  puts "pdn: wrote new feed points into $config"
} else {
  puts "pdn: feed points in $config are up to date"
}

# Save
write_db $build_dir/4_pdn.odb
puts "pdn: wrote $build_dir/4_pdn.odb"
