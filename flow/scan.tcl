# Scan flop replacement
source flow/settings.tcl
set_thread_count $thread_count

# Read the synthesized netlist
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib [concat [cell_liberty SS {LVT RVT SLVT}] [macro_liberty]] {
  read_liberty $lib
}
read_verilog $build_dir/1_synth.v
link_design $design_top

# Remove the buffers of synthesis. ABC strings them in series along high-fanout nets
# (seven in a row on one grant bit), and placement repair builds trees in their place.
set cells_before [llength [[ord::get_db_block] getInsts]]
remove_buffers
puts "scan: [expr {$cells_before - [llength [[ord::get_db_block] getInsts]]}] synthesis buffers removed"

set db [ord::get_db]
set block [ord::get_db_block]
set enable_net [[$block findBTerm $scan_enable_port] getNet]
if {$enable_net eq "NULL"} {
  error "scan: port $scan_enable_port has no net"
}

# Swap every plain flop for the scan flop of the same drive and flavour.
# SDFH has the same QN output as DFFHQN, so no inverter is needed.
set swapped 0
set exempt 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^([A-Z]+x[0-9a-z]+)_ASAP7_75t_(L|R|SL)$} $master_name -> base flavour]} {
    continue
  }
  if {$base in $scan_exempt_masters} {
    incr exempt
    puts "scan: keeping [$inst getName] ($master_name)"
    continue
  }
  if {![dict exists $scan_flop_map $base]} {
    if {[regexp {^(DFF|DHL|DLL|SDF)} $base]} {
      error "scan: [$inst getName] is a $master_name, which has no scan replacement"
    }
    continue
  }
  set scan_master [$db findMaster [dict get $scan_flop_map $base]_ASAP7_75t_$flavour]
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $connections {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SE] connect $enable_net
  incr swapped
}
puts "scan: $swapped flops replaced, $exempt reset synchronizer flops kept"
if {$swapped == 0} {
  error "scan: no flop was replaced"
}

# Save
write_db $build_dir/2_scan.odb
puts "scan: wrote $build_dir/2_scan.odb"
