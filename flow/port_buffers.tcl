# Port buffers. Sign-off wants a buffer between each digital port and the logic. Ports whose
# nets meet logic directly were those that no repair happened to buffer (62 on pass_l, among
# them cfg_ack and cfg_addr).

# Ports of signals whose net meets a combinational cell other than a buffer. A register
# at the port is its own buffer. Clock ports feed the tree and are left to it.
proc unbuffered_ports {} {
  set block [ord::get_db_block]
  set ports {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$bterm getName] in [concat $::functional_clocks scan_clk]} {
      continue
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master_name [[$inst getMaster] getName]
      if {![string match BUF* $master_name] && ![string match INV* $master_name] && [$inst findITerm CLK] eq "NULL"} {
        lappend ports [$bterm getName]
        break
      }
    }
  }
  return $ports
}

# Buffer every signal port. buffer_ports skips ports under case analysis (dft_mode in the
# functional constraints) and outputs that a tie cell drives, so insert_buffer takes what
# it leaves.
proc buffer_signal_ports {} {
  buffer_ports -inputs -outputs -buffer_cell [lindex $::buffer_cell 0]
  set left [unbuffered_ports]
  foreach port $left {
    set bterm [[ord::get_db_block] findBTerm $port]
    set net [$bterm getNet]

    # Name the buffer and its net without the bus brackets. The extracted parasitics kept the
    # brackets unescaped in the instance name, and reading them back left the seven buffers
    # of the ports under case analysis unannotated (STA-1648, STA-1650).
    set stem [string map {[ _ ] _} $port]
    insert_buffer -net [get_nets [$net getName]] -buffer_cell [lindex $::buffer_cell 0] \
      -buffer_name port_buffer_$stem -net_name port_net_$stem
  }
  set left [unbuffered_ports]
  puts "port_buffers: [llength $left] ports meet logic with no buffer: $left"
  return [llength $left]
}

# Write the ports that meet logic with no buffer to a report, since timing repair may
# remove a port buffer again
proc report_port_buffers {stage file} {
  set left [unbuffered_ports]
  set handle [open $file w]
  puts $handle "$stage: [llength $left] ports meet logic with no buffer"
  foreach port $left {
    puts $handle $port
  }
  close $handle
  puts "$stage: [llength $left] ports meet logic with no buffer (written to $file)"
}
