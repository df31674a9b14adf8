# Credit check by metal ECO
#
# Carries the credit check mend of f7c4da8 into a routed database of an RTL without it.
# Each client's credit_empty register now loads (credits - opened) == 0, with the cycle's
# credit return left out, where the old logic shared the credit count's adder. The registers
# keep their place, the old D logic that nothing else reads is removed, and new gates are
# placed beside each register. ECO_DB_IN names the routed or globally routed database and
# ECO_DB_OUT the one written. ECO_DETAILED_ROUTE=0 stops a routed database's ECO after the
# global route, so that the netlist can be checked first.
source flow/settings.tcl
set_thread_count $thread_count
file mkdir $report_dir

read_db $::env(ECO_DB_IN)
set block [ord::get_db_block]
set start_time [clock seconds]
proc progress {step} {
  puts [format "eco_credit_return: %s at %d s" $step [expr {[clock seconds] - $::start_time}]]
}

proc master {name} {
  set found [[ord::get_db] findMaster $name]
  if {$found eq "NULL"} {
    error "eco_credit_return: no master $name"
  }
  return $found
}
set and_cell [master AND4x1_ASAP7_75t_L]
set xnor_cell [master XNOR2xp5_ASAP7_75t_L]
set or_cell [master AO21x1_ASAP7_75t_L]
set nand_cell [master NAND2xp5_ASAP7_75t_L]

# Index the cell writer's instances by name
set writer u_packet_buffer.u_cell_writer.
set registers [dict create]
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[string match ${writer}* $name]} {
    dict set registers [string range $name [string length $writer] end] $inst
  }
}
proc register {name} {
  if {![dict exists $::registers $name]} {
    error "eco_credit_return: no register $::writer$name"
  }
  return [dict get $::registers $name]
}
proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "eco_credit_return: [$inst getName] has no net on $pin"
  }
  return [$iterm getNet]
}
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}
set clients 0
while {[dict exists $registers "credit_empty\[$clients\]_reg"]} {
  incr clients
}
if {$clients < 24 || $clients > 40} {
  error "eco_credit_return: $clients credit_empty registers found"
}
progress "$clients clients"

# Map each reset copy's tree of buffers and inverters by net name, with the polarity of
# each net: 1 where it is high in reset, as the copy register's QN is
set trees [dict create]
dict for {name copy} $registers {
  if {![regexp {^g_reset\[(\d+)\]\.copy_n_reg$} $name -> index]} {
    continue
  }
  set tree [dict create]
  set front [list [[pin_net $copy QN] getName] 1]
  while {[llength $front]} {
    set next {}
    foreach {net_name polarity} $front {
      if {[dict exists $tree $net_name]} {
        continue
      }
      dict set tree $net_name $polarity
      foreach iterm [[$block findNet $net_name] getITerms] {
        set load [$iterm getInst]
        set cell [[$load getMaster] getName]
        if {[$iterm isOutputSignal] || ![regexp {^(BUF|INV|HB)} $cell]} {
          continue
        }
        set output [$load findITerm Y]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend next [[$output getNet] getName] [expr {[string match INV* $cell] ? !$polarity : $polarity}]
        }
      }
    }
    set front $next
  }
  dict set trees $index $tree
}
progress "[dict size $trees] reset copies mapped"

# Start incremental global routing before the first edit
source flow/global_route_options.tcl
source flow/eco_route.tcl
global_route -start_incremental {*}$global_route_options

# Remove each client's old D logic, every cell whose outputs only it reads
set touched {}
set removed 0
set cone_inputs [dict create]
set groups [dict create]
for {set client 0} {$client < $clients} {incr client} {
  set d_pin [[register "credit_empty\[$client\]_reg"] findITerm D]
  set front [list [[$d_pin getNet] getName]]
  $d_pin disconnect
  set inputs {}
  set cells 0
  while {[llength $front]} {
    set next {}
    foreach net_name [lsort -unique $front] {
      set net [$block findNet $net_name]
      if {$net eq "NULL"} {
        continue
      }
      set driver [driver_of $net]
      if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]]} {
        lappend touched $net_name
        continue
      }
      if {$driver eq "" || [regexp {DFF|SDF|DHL|DLL|ICG} [[$driver getMaster] getName]] || [[$driver getMaster] getType] ne "CORE"} {
        lappend touched $net_name
        continue
      }

      # Keep a cell with a second output that something still reads (adders)
      set read_elsewhere 0
      foreach iterm [$driver getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net
            && [llength [[$iterm getNet] getITerms]] > 1} {
          set read_elsewhere 1
        }
      }
      if {$read_elsewhere} {
        lappend touched $net_name
        continue
      }
      foreach iterm [$driver getITerms] {
        if {![$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
          lappend next [[$iterm getNet] getName]
          lappend inputs [[$iterm getNet] getName]
        }
      }
      set outputs {}
      foreach iterm [$driver getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          lappend outputs [[$iterm getNet] getName]
        }
      }
      odb::dbInst_destroy $driver
      incr cells
      foreach output $outputs {
        set net [$block findNet $output]
        if {$net ne "NULL" && ![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
          odb::dbNet_destroy $net
        }
      }
    }
    set front $next
  }
  incr removed $cells

  # Find the reset copy whose tree fed the old logic
  set group ""
  dict for {index tree} $trees {
    foreach net_name $inputs {
      if {[dict exists $tree $net_name]} {
        set group $index
      }
    }
  }
  if {$group eq ""} {
    error "eco_credit_return: no reset copy feeds credit_empty\[$client\]"
  }
  dict set groups $client $group
  dict set cone_inputs $client [lsort -unique $inputs]
  puts "eco_credit_return: credit_empty\[$client\] lost $cells cells of its old D logic, reset copy $group"
}
progress "$removed cells removed"

# Clients share a reset copy twelve at a time
for {set client 0} {$client < $clients} {incr client} {
  if {[dict get $groups $client] != [dict get $groups [expr {$client / 12 * 12}]]
      || ($client >= 12 && [dict get $groups $client] == [dict get $groups [expr {$client - 12}]])} {
    error "eco_credit_return: credit_empty\[$client\] has reset copy [dict get $groups $client]"
  }
}

proc add_cell {master name x y} {
  set inst [odb::dbInst_create $::block $master $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  lappend ::new_cells $inst
  return $inst
}
proc add_net {name} {
  set net [odb::dbNet_create $::block $name]
  lappend ::touched $name
  return $net
}
proc connect {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco_credit_return: [[$inst getMaster] getName] has no pin $pin"
  }
  $iterm connect $net
  lappend ::touched [$net getName]
}

# Build (credits == opened) with the registers' QN outputs, all bits but bit 0 zero and bit
# 0 equal to opened, then force it high in reset
set new_cells {}
for {set client 0} {$client < $clients} {incr client} {
  set flop [register "credit_empty\[$client\]_reg"]
  lassign [$flop getLocation] x y
  set prefix eco_credit_$client
  set bits {}
  for {set bit 0} {$bit < 8} {incr bit} {
    lappend bits [pin_net [register "credits\[$client\]\[$bit\]_reg"] QN]
  }
  set opened [pin_net [register "opened\[$client\]_reg"] QN]

  set high [add_cell $and_cell ${prefix}_high $x $y]
  set high_net [add_net ${prefix}_high_net]
  foreach pin {A B C D} bit {7 6 5 4} {
    connect $high $pin [lindex $bits $bit]
  }
  connect $high Y $high_net

  set same [add_cell $xnor_cell ${prefix}_same $x $y]
  set same_net [add_net ${prefix}_same_net]
  connect $same A [lindex $bits 0]
  connect $same B $opened
  connect $same Y $same_net

  set low [add_cell $and_cell ${prefix}_low $x $y]
  set low_net [add_net ${prefix}_low_net]
  foreach pin {A B C D} net [list [lindex $bits 3] [lindex $bits 2] [lindex $bits 1] $same_net] {
    connect $low $pin $net
  }
  connect $low Y $low_net

  # Take the reset tree's net that fed the old logic, or else the one driven nearest
  set tree [dict get $trees [dict get $groups $client]]
  set reset ""
  foreach net_name [dict get $cone_inputs $client] {
    if {[dict exists $tree $net_name] && [$block findNet $net_name] ne "NULL"} {
      set reset $net_name
    }
  }
  if {$reset eq ""} {
    set best 1e12
    dict for {net_name polarity} $tree {
      set net [$block findNet $net_name]
      if {$net eq "NULL" || [driver_of $net] eq ""} {
        continue
      }
      lassign [[driver_of $net] getLocation] dx dy
      set span [expr {abs($dx - $x) + abs($dy - $y)}]
      if {$span < $best} {
        set best $span
        set reset $net_name
      }
    }
  }
  set d_net [add_net ${prefix}_d_net]
  if {[dict get $tree $reset]} {
    set gate [add_cell $or_cell ${prefix}_d $x $y]
    connect $gate A1 $high_net
    connect $gate A2 $low_net
    connect $gate B [$block findNet $reset]
    connect $gate Y $d_net
  } else {
    set mask [add_cell $nand_cell ${prefix}_mask $x $y]
    set mask_net [add_net ${prefix}_mask_net]
    connect $mask A $high_net
    connect $mask B $low_net
    connect $mask Y $mask_net
    set gate [add_cell $nand_cell ${prefix}_d $x $y]
    connect $gate A $mask_net
    connect $gate B [$block findNet $reset]
    connect $gate Y $d_net
  }
  [$flop findITerm D] connect $d_net
  puts "eco_credit_return: credit_empty\[$client\] from [$gate getName], reset [string map {\\ {}} $reset] polarity [dict get $tree $reset]"
}
progress "[llength $new_cells] cells added"

# Legalize the new cells alone, every other cell locked so that its routes stay
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![string match eco_credit_* [$inst getName]]} {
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

# Route the touched nets again
set touched [lsort -unique $touched]
set rerouted 0
foreach net_name $touched {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    continue
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr rerouted
}
puts "eco_credit_return: $rerouted nets to route again"
global_route -end_incremental {*}$global_route_options -congestion_report_file $report_dir/eco_credit_return_congestion.rpt
progress "incremental global route done"

# Route the new nets in detail on a routed database alone. On zeco's route the router
# stopped on a scan-enable pin that the ECO did not touch (DRT-1231), so pass_zc takes the
# global-route database instead, and the route stage routes the whole design.
set detail_routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set detail_routed 1
    break
  }
}
if {!$detail_routed} {
  puts "eco_credit_return: the database has global routes alone, which the route stage takes"
} elseif {[info exists ::env(ECO_DETAILED_ROUTE)] && !$::env(ECO_DETAILED_ROUTE)} {
  puts "eco_credit_return: detailed route left out (ECO_DETAILED_ROUTE=0)"
} else {
  eco_detailed_route $report_dir/eco_credit_return_drc.rpt
  if {![design_is_routed -verbose]} {
    error "eco_credit_return: a net lost its route"
  }
}
write_db $::env(ECO_DB_OUT)
progress "wrote $::env(ECO_DB_OUT)"
