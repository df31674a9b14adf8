# PI reset values by metal ECO
#
# Carries the PI loop's reset tuning of 96f6c3f (PI_INTERVAL 256 to 64, KP_SHIFT 4 to 3,
# KI_SHIFT 6 to 8) into a routed database of an RTL without it. The three registers take
# their reset value in their D logic, so each bit whose reset value changes gets one gate
# in front of its D pin: an AND with the reset to clear it, an OR with the inverted reset
# to set it. Every other cell stays where it is, and only the nets of the new gates are
# routed again. ECO_DB_IN names the routed or globally routed database and ECO_DB_OUT the
# one written.
source flow/settings.tcl
set_thread_count $thread_count
file mkdir $report_dir

read_db $::env(ECO_DB_IN)
set block [ord::get_db_block]
set start_time [clock seconds]
proc progress {step} {
  puts [format "eco_pi_reset: %s at %d s" $step [expr {[clock seconds] - $::start_time}]]
}

# Bits whose reset value changes: register, bit, new reset value
set changed_bits {
  pi_interval_value 8 0
  pi_interval_value 6 1
  pi_kp_shift 2 0
  pi_kp_shift 1 1
  pi_kp_shift 0 1
  pi_ki_shift 2 0
  pi_ki_shift 1 0
  pi_ki_shift 3 1
}
set and_cell AND2x2_ASAP7_75t_R
set or_cell OR2x2_ASAP7_75t_R
set inverter_cell INVx1_ASAP7_75t_R

# Find the register bits and their reset
proc find_inst {name} {
  foreach inst [$::block getInsts] {
    if {[string map {\\ {}} [$inst getName]] eq $name} {
      return $inst
    }
  }
  error "eco_pi_reset: no instance $name"
}
proc find_net {name} {
  foreach net [$::block getNets] {
    if {[string map {\\ {}} [$net getName]] eq $name} {
      return $net
    }
  }
  error "eco_pi_reset: no net $name"
}
proc master {name} {
  set found [[ord::get_db] findMaster $name]
  if {$found eq "NULL"} {
    error "eco_pi_reset: no master $name"
  }
  return $found
}

# The configuration registers take the thirteenth copy of the core reset (safranbolu_ofs.sv)
set reset_net [find_net {rst_n[13]}]
set flops {}
foreach {register bit value} $changed_bits {
  set flop [find_inst "u_cfg_regs.${register}\[$bit\]_reg"]
  set d_pin [$flop findITerm D]
  if {$d_pin eq "NULL" || [$d_pin getNet] eq "NULL"} {
    error "eco_pi_reset: [$flop getName] has no connected D pin"
  }
  lappend flops [list $flop $d_pin $value]
}
puts "eco_pi_reset: [llength $flops] register bits, reset net [$reset_net getName] with [llength [$reset_net getITerms]] pins"

# Start incremental global routing before the first edit
source flow/global_route_options.tcl
source flow/eco_route.tcl
global_route -start_incremental {*}$global_route_options

# Place each gate on its register, and the inverter on the first register that needs it
set new_cells {}
set touched_nets [list $reset_net]
set inverted_net ""
set index 0
foreach entry $flops {
  lassign $entry flop d_pin value
  lassign [$flop getLocation] x y
  set old_net [$d_pin getNet]

  if {$value == 1 && $inverted_net eq ""} {
    set inverter [odb::dbInst_create $block [master $inverter_cell] eco_pi_reset_inverter]
    $inverter setLocation $x $y
    $inverter setPlacementStatus PLACED
    set inverted_net [odb::dbNet_create $block eco_pi_reset_inverted]
    [$inverter findITerm A] connect $reset_net
    [$inverter findITerm Y] connect $inverted_net
    lappend new_cells $inverter
    lappend touched_nets $inverted_net
  }

  # Move D onto the gate's output
  set cell_name [expr {$value ? $or_cell : $and_cell}]
  set gate [odb::dbInst_create $block [master $cell_name] eco_pi_reset_$index]
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
  set new_net [odb::dbNet_create $block eco_pi_reset_${index}_net]
  $d_pin disconnect
  $d_pin connect $new_net
  [$gate findITerm A] connect $old_net
  [$gate findITerm B] connect [expr {$value ? $inverted_net : $reset_net}]
  [$gate findITerm Y] connect $new_net
  puts "eco_pi_reset: [$flop getName] resets to $value through $cell_name [$gate getName]"
  lappend new_cells $gate
  lappend touched_nets $old_net $new_net
  incr index
}
progress "[llength $new_cells] cells added"

# Legalize the new cells alone, every other cell locked so that its routes stay
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $new_cells $inst] < 0} {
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
foreach net [lsort -unique $touched_nets] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco_pi_reset: [llength [lsort -unique $touched_nets]] nets to route again"
global_route -end_incremental {*}$global_route_options -congestion_report_file $report_dir/eco_pi_reset_congestion.rpt
progress "incremental global route done"

# Route a routed database's new nets in detail. On pass_s's route the router stopped in
# each of three attempts on the pin of a scan-enable net that the ECO did not touch
# (DRT-1231), so the ECO is run on the global-route database, and the route stage then
# routes the whole design.
set detail_routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set detail_routed 1
    break
  }
}
if {$detail_routed} {
  eco_detailed_route $report_dir/eco_pi_reset_drc.rpt
  if {![design_is_routed -verbose]} {
    error "eco_pi_reset: a net lost its route"
  }
} else {
  puts "eco_pi_reset: the database has global routes alone, which the route stage takes"
}
write_db $::env(ECO_DB_OUT)
progress "wrote $::env(ECO_DB_OUT)"
