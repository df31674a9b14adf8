# Floorplan
source flow/settings.tcl
set_thread_count $thread_count

read_db $build_dir/2_scan.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Sum cell and macro areas
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {($cell_area * $cell_area_allowance + $macro_area) / $core_utilization}]
puts [format "floorplan: cells %.0f um2, macros %.0f um2, core target %.0f um2" $cell_area $macro_area $core_area]

# Keep the outline of the RTL freeze. RTL changes after the freeze with their failing tests as
# reason change the cell area but not the die, so they show as utilization instead.
set site_width 0.054
set margin $core_margin
lassign $frozen_die_size die_width die_height
set core_width [expr {$die_width - 2.0 * $margin}]
set core_height [expr {$die_height - 2.0 * $margin}]
puts [format "floorplan: die %.3f x %.3f um (%.4f:1), core %.3f x %.3f um" \
  $die_width $die_height [expr {$die_width / $die_height}] $core_width $core_height]

initialize_floorplan -site $site_name \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
source $platform_dir/openRoad/make_tracks.tcl

# Find the macros by master and by the clock of their read port
set banks {}
set links {}
set contexts {}
set egress {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  switch $master {
    fakeram_256x128 { lappend banks $inst }
    fakeram7_256x32 { lappend links $inst }
    fakeregfile_64x64 {
      if {[clock_domain [$inst findITerm rclk]] eq "odu_clk"} {
        lappend egress $inst
      } else {
        lappend contexts $inst
      }
    }
  }
}
proc by_name {insts} {
  return [lsort -command {apply {{x y} {string compare [$x getName] [$y getName]}}} $insts]
}
set banks [by_name $banks]
set contexts [by_name $contexts]
set egress [by_name $egress]
puts "floorplan: [llength $banks] bank, [llength $links] link, [llength $contexts] context, [llength $egress] egress macros"
if {[llength $banks] != 8 || [llength $links] != 1 || [llength $egress] != 4} {
  error "floorplan: expected 8 bank, 1 link and 4 egress macros"
}
if {[llength $contexts] < 1 || [llength $contexts] > 4} {
  error "floorplan: expected 4 context macros, found [llength $contexts]"
}
if {[llength $contexts] != 4} {
  puts "floorplan: WARNING [llength $contexts] context macros, the specification has 4"
}

# Place a macro on the track grid, which can move it up by one M4 pitch, and return its top edge
proc place_at {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {double([[$inst getBBox] yMax]) / $dbu}]
}

set core_left $margin
set core_bottom $margin
set core_right [expr {$margin + $core_width}]
set core_top [expr {$margin + $core_height}]
set bank_width 16.72
set bank_height 84.0
set link_width 8.36
set link_height 42.0
set regfile_width 8.36
set regfile_height 28.0

# Check that the bank row and the macro blocks below it leave full-height rows
set row_length [expr {$link_width + $channel_width + 4 * (2 * $bank_width + $channel_width)}]
if {$row_length > $core_width - 14.0} {
  error [format "floorplan: the bank row needs %.1f um, the core is %.1f um wide" $row_length $core_width]
}
set block_gap [expr {$core_height - $bank_height - 2 * $regfile_height}]
puts [format "floorplan: %.1f um between the bank row and the 2 x 2 blocks" $block_gap]
if {$block_gap < 10.0} {
  error "floorplan: the bank row and the 2 x 2 blocks leave too little room between them"
}

# Link memory at the west end, pins facing east
set track_pitch 0.048
set link_x $core_left
place_at [lindex $links 0] $link_x [expr {floor(($core_top - $link_height) / $track_pitch - 1) * $track_pitch}] MY
set channels [list [list [expr {$link_x + $link_width}] [expr {$core_top - $link_height}] $core_top]]

# Bank pairs along the north edge. The macros of a pair face each other across
# their channel, because every macro pin is on the left edge. Pairs stand back to back.
set x [expr {$link_x + $link_width + $channel_width}]
set bank_y [expr {floor(($core_top - $bank_height) / $track_pitch - 1) * $track_pitch}]
foreach {low high} $banks {
  place_at $low $x $bank_y MY
  lappend channels [list [expr {$x + $bank_width}] $bank_y $core_top]
  set x [expr {$x + $bank_width + $channel_width}]
  place_at $high $x $bank_y R0
  set x [expr {$x + $bank_width}]
}
set bank_row_end $x

# Place register files in two facing columns with one shared pin channel, flush with the south edge
proc place_block {insts left} {
  global core_bottom regfile_width regfile_height channel_width channels
  set right [expr {$left + $regfile_width + $channel_width}]
  set rows [expr {([llength $insts] + 1) / 2}]
  set tops {}
  foreach column [list $left $right] orientation {MY R0} members [list [lrange $insts 0 [expr {$rows - 1}]] [lrange $insts $rows end]] {
    set y $core_bottom
    foreach inst $members {
      set y [place_at $inst $column $y $orientation]
    }
    lappend tops $y
  }
  lappend channels [list [expr {$left + $regfile_width}] $core_bottom [tcl::mathfunc::max {*}$tops]]
}
set block_width [expr {2 * $regfile_width + $channel_width}]

# Context block next to the shaper, egress block at the east edge with room for the odu logic
set context_left [expr {$core_left + $context_center * $core_width - $block_width / 2}]
set context_left [expr {round($context_left / $site_width) * $site_width}]
place_block $contexts $context_left
set egress_left [expr {$core_right - $egress_east_gap - $block_width}]
set egress_left [expr {round($egress_left / $site_width) * $site_width}]
place_block $egress $egress_left

# Soft blockages at the channel mouths keep logic from crowding the routes out of each channel
foreach channel $channels {
  lassign $channel left bottom top
  set right [expr {$left + $channel_width}]
  if {$top >= $core_top - 0.001} {
    set mouth [list $left $bottom $right [expr {$bottom + $mouth_depth}]]
  } else {
    set mouth [list $left [expr {$top - $mouth_depth}] $right $top]
  }
  lassign $mouth x0 y0 x1 y1
  set blockage [odb::dbBlockage_create $block [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]]
  $blockage setSoft
}
puts "floorplan: [llength $channels] channel mouths blocked"

# Cut rows under the halos and insert taps
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width 14.0
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width 14.0

# Place pins by side
constrain_pins
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -corner_avoidance 2.0 -min_distance 0.096

# Give each constant load a tie cell of its own, within tie_separation of it
foreach lib [cell_liberty SS {LVT}] {
  read_liberty $lib
}
foreach {master port} $tie_cells {
  set tie_pin [lindex [get_lib_pins */$master/$port] 0]
  if {$tie_pin eq ""} {
    error "floorplan: no tie pin $master/$port in the Liberty"
  }
  repair_tie_fanout -separation $tie_separation $tie_pin
}

# Leave the new tie cells to global placement, since their loads have no place yet
set ties {}
foreach {master port} $tie_cells {
  set count 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      $inst setPlacementStatus NONE
      incr count
    }
  }
  lappend ties "$count $master"
}
puts "floorplan: tie cells [join $ties {, }]"

# Report and save
puts [format "floorplan: utilization at synthesis %.1f%%" \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
write_db $build_dir/3_floorplan.odb
puts "floorplan: wrote $build_dir/3_floorplan.odb"
