# Floorplan and scan check
set failures 0
set open_items 0

# Read the project's own open items, the rows of signoff/pending whose key has no colon
set pending_keys {}
if {[file exists signoff/pending]} {
  set handle [open signoff/pending]
  foreach line [split [read $handle] "\n"] {
    set key [lindex [split [string trim $line]] 0]
    if {$key ne "" && ![string match "#*" $key] && [string first ":" $key] < 0} {
      lappend pending_keys $key
    }
  }
  close $handle
}

# A failed item whose key is pending counts as open, every other one as a failure
proc result {ok what {key ""}} {
  if {$ok} {
    puts "check_floorplan: ok   $what"
  } elseif {$key ne "" && $key in $::pending_keys} {
    puts "check_floorplan: OPEN $what (pending as $key)"
    incr ::open_items
  } else {
    puts "check_floorplan: FAIL $what"
    incr ::failures
  }
}

# Trace a net back to what drives it, through buffers and inverters that synthesis or
# repair added: a scan flop's QN, an input port, or anything else, which is named. Each
# net has one driver, so the trace is exact at any depth of a repair's buffer tree. It
# replaced a forward search from each QN that gave up after eight buffer levels.
proc scan_source {net} {
  for {set depth 0} {$depth < 1000} {incr depth} {
    if {$net eq "NULL"} {
      return [list "" "" "an unconnected pin"]
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list "" [$bterm getName] ""]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return [list "" "" "net [$net getName] without a driver"]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master] && [[$driver getMTerm] getName] eq "QN"} {
      return [list $inst "" ""]
    }
    if {![regexp {^(BUF|INV)} $master]} {
      return [list "" "" "[$inst getName] ($master)"]
    }
    set net [[$inst findITerm A] getNet]
  }
  return [list "" "" "a loop of buffers at [$net getName]"]
}

# Run every check at the top level, where the settings and their procedures live
set status [catch {
  source flow/settings.tcl
  set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build_dir/5_place.odb"}]
  puts "check_floorplan: reading $database"
  if {![file exists $database]} {
    error "$database does not exist"
  }
  read_db $database
  # FLOORPLAN_CASE names a script from tests/cases that breaks the database in this
  # session, to see the check fail
  if {[info exists ::env(FLOORPLAN_CASE)] && $::env(FLOORPLAN_CASE) ne ""} {
    puts "check_floorplan: applying $::env(FLOORPLAN_CASE)"
    source $::env(FLOORPLAN_CASE)
  }
  set block [ord::get_db_block]
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  set die [$block getDieArea]
  set core [$block getCoreArea]
  set die_width [expr {[$die dx] / $dbu}]
  set die_height [expr {[$die dy] / $dbu}]

  # Outline and utilization
  set aspect [expr {$die_width / $die_height}]
  result [expr {$aspect >= 1.59 && $aspect <= 1.61}] [format "die %.3f x %.3f um, aspect %.4f" $die_width $die_height $aspect]
  set used 0.0
  set macros {}
  set cells {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight]}]
    if {[$master isBlock]} {
      lappend macros $inst
      set used [expr {$used + $area}]
    } elseif {![string match FILLER* [$master getName]] && ![string match DECAP* [$master getName]]} {
      lappend cells $inst
      set used [expr {$used + $area}]
    }
  }
  set utilization [expr {$used / ([$core dx] * double([$core dy]))}]
  lassign $placed_utilization_range low high
  result [expr {$utilization >= $low && $utilization <= $high}] \
    [format "utilization %.1f%% (cells, taps, buffers and macros over the core; %.0f to %.0f%% allowed)" \
      [expr {100 * $utilization}] [expr {100 * $low}] [expr {100 * $high}]]

  # Macros: count, fixed, inside the core, pins facing a channel
  result [expr {[llength $macros] == 17}] "[llength $macros] macros"
  set boxes {}
  foreach macro $macros {
    lappend boxes [$macro getBBox]
  }
  foreach macro $macros {
    set box [$macro getBBox]
    set name [$macro getName]
    set inside [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] - 0.05 * $dbu &&
                      [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax] + 0.05 * $dbu}]
    result [expr {[$macro getPlacementStatus] in {FIRM LOCKED} && $inside}] "$name fixed inside the core"

    # Find the pin edge from the signal pin shapes
    set pin_x 0.0
    set pin_count 0
    foreach iterm [$macro getITerms] {
      if {[$iterm getSigType] ni {SIGNAL CLOCK}} {
        continue
      }
      set pin_box [$iterm getBBox]
      set pin_x [expr {$pin_x + ([$pin_box xMin] + [$pin_box xMax]) / 2.0}]
      incr pin_count
    }
    set centre [expr {([$box xMin] + [$box xMax]) / 2.0}]
    if {$pin_x / $pin_count > $centre} {
      set edge [$box xMax]
      set face [list $edge [$box yMin] [expr {$edge + ($channel_width - 1.0) * $dbu}] [$box yMax]]
    } else {
      set edge [$box xMin]
      set face [list [expr {$edge - ($channel_width - 1.0) * $dbu}] [$box yMin] $edge [$box yMax]]
    }
    lassign $face x0 y0 x1 y1
    set clear [expr {$x0 >= [$core xMin] && $x1 <= [$core xMax]}]
    foreach other $boxes {
      if {[$other xMin] < $x1 && [$other xMax] > $x0 && [$other yMin] < $y1 && [$other yMax] > $y0} {
        set clear 0
      }
    }
    result $clear "$name ([$macro getOrient]) has its pins facing an open channel"
  }

  # Keep-outs: no row under a macro halo, and no cell there once legalized. Global
  # placement ignores halos and legalization moves cells onto rows, so cells are judged
  # only on a legalized database.
  set halo [expr {($macro_halo - 0.01) * $dbu}]
  set covered_rows 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    foreach other $boxes {
      if {[$box xMin] < [$other xMax] + $halo && [$box xMax] > [$other xMin] - $halo &&
          [$box yMin] < [$other yMax] + $halo && [$box yMax] > [$other yMin] - $halo} {
        incr covered_rows
      }
    }
  }
  result [expr {$covered_rows == 0}] "$covered_rows rows inside a macro halo of $macro_halo um"
  if {[file tail $database] eq "5_1_gpl.odb"} {
    puts "check_floorplan: cells in macro halos are not judged before legalization"
  } else {
    set intruders 0
    foreach inst $cells {
      set box [$inst getBBox]
      foreach other $boxes {
        if {[$box xMin] < [$other xMax] + $halo && [$box xMax] > [$other xMin] - $halo &&
            [$box yMin] < [$other yMax] + $halo && [$box yMax] > [$other yMin] - $halo} {
          incr intruders
        }
      }
    }
    result [expr {$intruders == 0}] "$intruders standard cells inside a macro halo of $macro_halo um"
  }
  set soft 0
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
      incr soft
    }
  }
  result [expr {$soft >= 7}] "$soft soft blockages at channel mouths"

  # Supplies: every power and ground pin of every cell and macro on its net
  set unconnected {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [$iterm getSigType]
      if {$type ni {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      set expected [expr {$type eq "POWER" ? "VDD" : "VSS"}]
      if {$net eq "NULL" || [$net getName] ne $expected} {
        lappend unconnected [$iterm getName]
      }
    }
  }
  result [expr {[llength $unconnected] == 0}] "[llength $unconnected] supply pins off VDD and VSS [lrange $unconnected 0 3]"

  # Pin sides
  set wrong {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set side ""
    dict for {edge patterns} $pin_sides {
      foreach pattern $patterns {
        if {[string match $pattern $name]} {
          set side $edge
        }
      }
    }
    set box [$bterm getBBox]
    switch $side {
      west  { set ok [expr {[$box xMin] == [$die xMin]}] }
      east  { set ok [expr {[$box xMax] == [$die xMax]}] }
      north { set ok [expr {[$box yMax] == [$die yMax]}] }
      south { set ok [expr {[$box yMin] == [$die yMin]}] }
      default { set ok 0 }
    }
    if {$name eq "core_clk"} {
      set offset [expr {abs(([$box xMin] + [$box xMax]) / 2.0 - ([$die xMin] + [$die xMax]) / 2.0) / $dbu}]
      set ok [expr {$ok && $offset <= $core_clock_window / 2}]
    }
    if {!$ok} {
      lappend wrong $name
    }
  }
  result [expr {[llength $wrong] == 0}] "[llength $wrong] ports off their side [lrange $wrong 0 5]"

  # Scan chains: count, length, one domain each, every scan flop in exactly one chain
  set scan_flops 0
  foreach inst $cells {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      incr scan_flops
    }
  }
  # Each scan input's source, and each output port's, traced back
  set successor {}
  set chain_first {}
  set chain_last {}
  set shared {}
  set foreign_sources {}
  foreach inst $cells {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    lassign [scan_source [[$inst findITerm SI] getNet]] source port other
    if {$source ne ""} {
      if {[dict exists $successor $source]} {
        lappend shared [$source getName]
      }
      dict set successor $source $inst
    } elseif {$port ne ""} {
      dict lappend chain_first $port $inst
    } else {
      lappend foreign_sources "[$inst getName]/SI from $other"
    }
  }
  result [expr {[llength $shared] == 0}] "[llength $shared] flops feed more than one scan input [lrange $shared 0 3]"
  result [expr {[llength $foreign_sources] == 0}] \
    "[llength $foreign_sources] scan inputs fed by neither a scan flop nor a port [lrange $foreign_sources 0 3]"
  set seen {}
  set chains 0
  set orders {}
  for {set index 0} {$index < $scan_chain_count} {incr index} {
    set in_name "$scan_in_port\[$index\]"
    set out_port [$block findBTerm "$scan_out_port\[$index\]"]
    set last ""
    set out_source "no port"
    if {$out_port ne "NULL"} {
      lassign [scan_source [$out_port getNet]] last port other
      set out_source [expr {$last ne "" ? [$last getName] : ($port ne "" ? "port $port" : $other)}]
    }
    set firsts [expr {[dict exists $chain_first $in_name] ? [dict get $chain_first $in_name] : {}}]
    set current [expr {[llength $firsts] == 1 ? [lindex $firsts 0] : ""}]
    set length 0
    set domains {}
    set ends_on_port 0
    set stop "$in_name feeds [llength $firsts] scan inputs"
    while {$current ne "" && $length <= $scan_flops} {
      if {[dict exists $seen $current]} {
        set stop "[$current getName] is in another chain"
        break
      }
      dict set seen $current 1
      dict lappend orders $index $current
      lappend domains [clock_domain [$current findITerm CLK]]
      incr length
      if {$current eq $last} {
        set ends_on_port 1
        break
      }
      if {![dict exists $successor $current]} {
        set stop "[$current getName] feeds no scan input, and $scan_out_port\[$index\] comes from $out_source"
        break
      }
      set current [dict get $successor $current]
    }
    set domains [lsort -unique $domains]
    set ok [expr {$ends_on_port && $length > 0 && [llength $domains] == 1}]
    if {$ok} {
      incr chains
    }
    set why [expr {$ends_on_port ? "" : " ($stop)"}]
    result $ok "chain $index: $length flops, domain $domains, ends on $scan_out_port\[$index\]: $ends_on_port$why"
    result [expr {$length <= $scan_chain_max_length}] \
      "chain $index: $length flops against at most $scan_chain_max_length" check_floorplan.chain_length
  }
  result [expr {$chains == $scan_chain_count}] "$chains of $scan_chain_count chains complete"
  result [expr {[dict size $seen] == $scan_flops}] "[dict size $seen] of $scan_flops scan flops stitched"

  # Synchronizers: each second stage right behind its first stage, and no chain ending on
  # a flop that another domain feeds or on one that launches into another domain
  set stages [synchronizer_stages]
  set next_in_chain {}
  set chain_ends {}
  dict for {index order} $orders {
    foreach current [lrange $order 0 end-1] following [lrange $order 1 end] {
      dict set next_in_chain $current $following
    }
    dict set chain_ends [lindex $order end] $index
  }
  set pairs 0
  set apart {}
  set bad_ends {}
  dict for {first second} $stages {
    if {$second ne ""} {
      incr pairs
      if {![dict exists $next_in_chain $first] || [dict get $next_in_chain $first] ne $second} {
        lappend apart [$first getName]
      }
    }
    foreach inst [concat [list $first] [crossing_launchers $first]] {
      if {[dict exists $chain_ends $inst]} {
        lappend bad_ends "chain [dict get $chain_ends $inst] ends on [$inst getName]"
      }
    }
  }
  result [expr {$pairs > 0 && [llength $apart] == 0}] \
    "[expr {$pairs - [llength $apart]}] of $pairs synchronizer first stages followed by their second stage [lrange $apart 0 3]"
  result [expr {[llength $bad_ends] == 0}] \
    "[llength $bad_ends] chains end on a flop of a crossing [lrange $bad_ends 0 3]"

  # Layers: signals and pins on M1 to M7, supply straps only on the grid layers with M8 and M9 on top
  set signal_top [lindex $signal_layers 1]
  set signal_level [[[$block getTech] findLayer $signal_top] getRoutingLevel]
  result [expr {$signal_top eq "M7" && [lindex $power_layers 0] eq "M8" && [lindex $power_layers 1] eq "M9"}] \
    "flow settings: signals up to $signal_top, power on $power_layers"
  set high_pins 0
  foreach bterm [$block getBTerms] {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        if {[[$box getTechLayer] getRoutingLevel] > $signal_level} {
          incr high_pins
        }
      }
    }
  }
  result [expr {$high_pins == 0}] "$high_pins pin shapes above $signal_top"
  set supply_layers {}
  foreach name {VDD VSS} {
    foreach swire [[$block findNet $name] getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && max([$box getDX], [$box getDY]) > 2.0 * $dbu} {
          dict set supply_layers [[$box getTechLayer] getName] 1
        }
      }
    }
  }
  set layers [lsort [dict keys $supply_layers]]
  result [expr {"M8" in $layers && "M9" in $layers && [llength [lsearch -all -inline -not -regexp $layers {^M[125]$|^M[89]$}]] == 0}] \
    "supply straps on $layers"
} message]

if {$status} {
  puts "check_floorplan: FAIL could not run: $message"
  exit 1
}
if {$failures > 0} {
  puts "check_floorplan: FAIL, $failures problems"
  exit 1
}
if {$open_items > 0} {
  puts "check_floorplan: OPEN, $open_items items pending"
  exit 0
}
puts "check_floorplan: PASS"
exit 0
