# Static drop estimate
source flow/settings.tcl

proc estimate {} {
  set database $::env(IR_DB)
  set out_dir $::env(IR_OUT)
  set total_power_mw $::env(IR_TOTAL_POWER_MW)
  if {![string is double -strict $total_power_mw]} {
    error "IR_TOTAL_POWER_MW is '$total_power_mw', not a power in mW"
  }
  set supply_volts 0.7
  set config signoff/safranbolu_ofs.toml
  set limits signoff/safranbolu_ofs.limits.toml
  puts "ir_drop: reading $database"
  if {![file exists $database]} {
    error "$database does not exist"
  }
  file mkdir $out_dir
  read_db $database
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set dbu [$block getDbUnitsPerMicron]

  # Use the sheet and cut resistances of sign-off's drop check, in ohm a square or a cut.
  # The kit gives none for M8, M9 and V8, and the flow's own set_layer_rc does not count there.
  set ohms {M1 1.268 M2 0.832 M3 0.654 M4 0.487 M5 0.463 M6 0.380 M7 0.401 M8 0.401 M9 0.401
    V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3}
  # A study can scale some layers (IR_SCALE, such as "M5 0.001") to see their share of the drop
  if {[info exists ::env(IR_SCALE)]} {
    dict for {name factor} $::env(IR_SCALE) {
      if {![dict exists $ohms $name]} {
        error "IR_SCALE names $name, which has no resistance"
      }
      dict set ohms $name [expr {[dict get $ohms $name] * $factor}]
      puts "ir_drop: $name scaled by $factor"
    }
  }
  dict for {name value} $ohms {
    set layer [$tech findLayer $name]
    if {$layer eq "NULL"} {
      error "no layer $name in the technology"
    }
    $layer setResistance $value
  }

  # Read the macro powers of the limits and the bump feed points of the configuration
  set handle [open $limits r]
  set text [read $handle]
  close $handle
  set macro_mw [dict create]
  foreach {- master value} [regexp -all -inline -line {^macro_mw\.(\w+)\s*=\s*([\d.]+)} $text] {
    dict set macro_mw $master $value
  }
  if {![regexp -line {^ir_drop_pct\s*=\s*([\d.]+)} $text - limit]} {
    error "$limits gives no ir_drop_pct"
  }
  if {[dict size $macro_mw] != [llength $::macro_masters]} {
    error "$limits gives macro powers for [dict keys $macro_mw], the flow has $::macro_masters"
  }
  set handle [open $config r]
  set text [read $handle]
  close $handle
  set sources [dict create]
  foreach net {VDD VSS} {
    if {![regexp "sources\\.$net = \\\[(.*?)\\n\\\]" $text - body]} {
      error "$config has no sources.$net"
    }
    set points [regexp -all -inline {\["(\w+)", ([\d.]+), ([\d.]+)\]} $body]
    if {[llength $points] == 0} {
      error "sources.$net of $config has no feed point"
    }
    dict set sources $net [lmap {- layer x y} $points {list $layer $x $y}]
  }

  # Read each macro's clock-pin energy and leakage from its Liberty
  set clock_energy [dict create]
  set leakage [dict create]
  foreach lib [macro_liberty] {
    set handle [open $lib r]
    set master ""
    set pin ""
    set clock 0
    set table ""
    while {[gets $handle line] >= 0} {
      if {[regexp {^\s*library\s*\(\s*(\w+)} $line - master]} continue
      if {[regexp {^\s*cell_leakage_power\s*:\s*([\d.eE+-]+)} $line - microwatts]} {
        dict set leakage $master [expr {$microwatts * 1e-6}]
      } elseif {[regexp {^\s*(pin|bus)\s*\((\w+)\)} $line - - pin]} {
        set clock 0
      } elseif {[regexp {^\s*clock\s*:\s*true} $line]} {
        set clock 1
      } elseif {[regexp {^\s*(rise_power|fall_power)} $line - table]} {
      } elseif {$table ne "" && [regexp {^\s*values\s*\(\s*"([^"]*)"} $line - values]} {
        if {$clock} {
          set numbers [split [string map {" " ""} $values] ,]
          set mean [expr {[tcl::mathop::+ {*}$numbers] / [llength $numbers]}]
          dict set clock_energy $master $pin $table $mean
        }
        set table ""
      }
    }
    close $handle
    if {![dict exists $leakage $master] || ![dict exists $clock_energy $master]} {
      error "$lib gives no leakage or no clock-pin power for $master"
    }
  }

  # Give each macro its clock pins at their clock's rate, its leakage and the stated power on
  # top. The workload runs every macro clock free, and sign-off adds macro_mw to the power
  # that Liberty gives the macro (86 mV at context_mapper_0 on pass_i, 87 mV here).
  foreach lib [concat [cell_liberty TT {LVT RVT SLVT}] [macro_liberty]] {
    read_liberty $lib
  }
  read_sdc $::functional_sdc
  set macro_count 0
  set macro_watts 0.0
  set powers [dict create]
  set cell_area 0.0
  set cells {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      set name [$master getName]
      if {![dict exists $macro_mw $name]} {
        error "no power for the macro [$inst getName] ($name)"
      }
      set watts [expr {[dict get $leakage $name] + [dict get $macro_mw $name] / 1e3}]
      set pins [get_pins -of_objects [sta::find_instance [$inst getName]]]
      dict for {pin energy} [dict get $clock_energy $name] {
        set clocks {}
        foreach object $pins {
          if {[get_property $object lib_pin_name] eq $pin} {
            set clocks [get_property $object clocks]
          }
        }
        if {[llength $clocks] == 0} {
          error "[$inst getName]/$pin has no clock"
        }
        # pJ a cycle over the period in ps
        set picojoules [expr {[dict get $energy rise_power] + [dict get $energy fall_power]}]
        set watts [expr {$watts + $picojoules / [get_property [lindex $clocks 0] period]}]
      }
      puts [format "ir_drop: %s %.2f mW" [$inst getName] [expr {$watts * 1e3}]]
      dict set powers $inst $watts
      set macro_watts [expr {$macro_watts + $watts}]
      incr macro_count
    } elseif {[$master getType] eq "CORE" && ![string match TAPCELL* [$master getName]]} {
      if {![$inst isPlaced]} {
        error "[$inst getName] is not placed"
      }
      set area [expr {double([$master getWidth]) * [$master getHeight]}]
      set cell_area [expr {$cell_area + $area}]
      lappend cells $inst $area
    }
  }

  # Spread what is left of the measured power over the standard cells by area
  set cell_power_mw [expr {$total_power_mw - 1e3 * $macro_watts}]
  if {$cell_area == 0 || $cell_power_mw <= 0} {
    error "no standard cells or no power left for them in $database"
  }
  foreach {inst area} $cells {
    dict set powers $inst [expr {$cell_power_mw / 1e3 * $area / $cell_area}]
  }
  dict for {inst watts} $powers {
    psm::set_inst_power $inst [sta::cmd_scene] $watts
  }
  puts [format "ir_drop: %d macros at %.1f mW, %d standard cells at %.1f mW" \
    $macro_count [expr {$macro_watts * 1e3}] [expr {[llength $cells] / 2}] $cell_power_mw]

  # List the die and the macro outlines for the drop map
  set handle [open $out_dir/outlines.csv w]
  set die [$block getDieArea]
  puts $handle "die,[expr {[$die xMin] / double($dbu)}],[expr {[$die yMin] / double($dbu)}],[expr {[$die xMax] / double($dbu)}],[expr {[$die yMax] / double($dbu)}]"
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    puts $handle "[$inst getName],[expr {[$box xMin] / double($dbu)}],[expr {[$box yMin] / double($dbu)}],[expr {[$box xMax] / double($dbu)}],[expr {[$box yMax] / double($dbu)}]"
  }
  close $handle

  # Hold each net at its supply
  set_pdnsim_net_voltage -net VDD -voltage $supply_volts
  set_pdnsim_net_voltage -net VSS -voltage 0

  set nets {VDD VSS}
  if {[info exists ::env(IR_NETS)]} {
    set nets $::env(IR_NETS)
  }
  set results {}
  foreach net $nets {
    set net_object [$block findNet $net]
    if {$net_object eq "NULL"} {
      error "no net $net"
    }

    # Collect the nodes of the top layer, where the M8 to M9 vias land
    set top_nodes {}
    foreach wire [$net_object getSWires] {
      foreach box [$wire getWires] {
        if {![$box isVia]} continue
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        if {[[$via getTopLayer] getName] eq "M9"} {
          lappend top_nodes [$box getViaXY]
        }
      }
    }

    # Turn each feed point into a square on the strap under it, stretched along the strap to
    # the nearest via where it covers none, because the solver drops a source without a node.
    set straps {}
    foreach wire [$net_object getSWires] {
      foreach box [$wire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
          lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
    set squares {}
    foreach point [dict get $sources $net] {
      lassign $point layer x y
      set x [expr {round($x * $dbu)}]
      set y [expr {round($y * $dbu)}]
      set under {}
      foreach strap $straps {
        lassign $strap x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
          set under $strap
          break
        }
      }
      if {$under eq {}} {
        error "feed point $point lies on no M9 strap of $net"
      }
      lassign $under x0 y0 x1 y1
      set width [expr {min($x1 - $x0, $y1 - $y0)}]
      set left [expr {min(max($x - $width / 2, $x0), $x1 - $width)}]
      set bottom [expr {min(max($y - $width / 2, $y0), $y1 - $width)}]
      set square [list $left $bottom [expr {$left + $width}] [expr {$bottom + $width}]]
      set nearest {}
      set distance inf
      foreach node $top_nodes {
        lassign $node node_x node_y
        if {$node_x < $x0 || $node_x > $x1 || $node_y < $y0 || $node_y > $y1} continue
        lassign $square left bottom right top
        set dx [expr {max($left - $node_x, $node_x - $right, 0)}]
        set dy [expr {max($bottom - $node_y, $node_y - $top, 0)}]
        if {hypot($dx, $dy) < $distance} {
          set distance [expr {hypot($dx, $dy)}]
          set nearest $node
        }
      }
      if {$nearest eq {}} {
        error "no M8 to M9 via on the strap under feed point $point of $net"
      }
      lassign $nearest node_x node_y
      lassign $square left bottom right top
      lappend squares [list [expr {max($x0, min($left, $node_x - 1))}] [expr {max($y0, min($bottom, $node_y - 1))}] \
        [expr {min($x1, max($right, $node_x + 1))}] [expr {min($y1, max($top, $node_y + 1))}]]
    }

    # Make the feed points the net's only pins, as sign-off does
    set feed_wire [odb::dbSWire_create $net_object ROUTED]
    foreach port [$net_object getBTerms] {
      foreach pin [$port getBPins] {
        foreach box [$pin getBoxes] {
          odb::dbSBox_create $feed_wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
        }
        odb::dbBPin_destroy $pin
      }
    }
    set port [lindex [$net_object getBTerms] 0]
    if {$port eq ""} {
      set port [odb::dbBTerm_create $net_object ${net}_feed]
    }
    set pin [odb::dbBPin_create $port]
    set m9 [$tech findLayer M9]
    foreach square $squares {
      odb::dbBox_create $pin $m9 {*}$square
    }
    $pin setPlacementStatus FIRM
    puts "ir_drop: $net fed at [llength $squares] points on M9"

    # Solve and find the worst instance
    analyze_power_grid -net $net -voltage_file $out_dir/$net.voltage.csv -enable_em -em_outfile $out_dir/$net.current.csv
    set handle [open $out_dir/$net.voltage.csv r]
    gets $handle header
    set columns [split $header ,]
    set instance_column [lsearch -glob $columns *Instance*]
    set voltage_column [lsearch -glob $columns *Voltage*]
    set x_column [lsearch -glob $columns *X*]
    set y_column [lsearch -glob $columns *Y*]
    if {$instance_column < 0 || $voltage_column < 0} {
      error "$out_dir/$net.voltage.csv has no Instance or Voltage column: $header"
    }
    set expected [expr {$net eq "VDD" ? $supply_volts : 0.0}]
    set worst -1.0
    set rows 0
    while {[gets $handle line] >= 0} {
      set fields [split $line ,]
      set name [string trim [lindex $fields $instance_column]]
      if {$name eq ""} continue
      set voltage [lindex $fields $voltage_column]
      if {![string is double -strict $voltage]} {
        error "unparsed line in $out_dir/$net.voltage.csv: $line"
      }
      incr rows
      set drop [expr {abs($voltage - $expected)}]
      if {$drop > $worst} {
        set worst $drop
        set worst_line [list $name [lindex $fields $x_column] [lindex $fields $y_column]]
      }
    }
    close $handle
    if {$rows == 0} {
      error "$out_dir/$net.voltage.csv gives no instance voltage"
    }
    lassign $worst_line name x y
    set share [expr {100 * $worst / $supply_volts}]
    puts [format "ir_drop: %s worst %.2f%% (%.1f mV) at %s (%s, %s) over %d instances" $net $share [expr {$worst * 1e3}] $name $x $y $rows]
    lappend results $share
  }
  return [list $limit $nets $results]
}

if {[catch {estimate} estimated]} {
  puts "ir_drop: FAIL could not run: $estimated"
  exit 1
}
lassign $estimated limit nets results

# The chip's own drop from the package to the bump landings adds to the block's, so the block
# keeps 2.0% of each rail and leaves 1.0% of the specification's 3% to the chip.
set ir_block_share_pct 2.0

# Judge each rail against the specification's limit and against the block's own share of it
set failed 0
foreach net $nets share $results {
  foreach bar [list $limit $ir_block_share_pct] name {limit share} {
    if {$share > $bar} {
      puts [format "ir_drop: %s FAIL %.2f%% over the %s of %.1f%%" $net $share $name $bar]
      set failed 1
    } else {
      puts [format "ir_drop: %s pass %.2f%% within the %s of %.1f%%" $net $share $name $bar]
    }
  }
}
exit $failed
