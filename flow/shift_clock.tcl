# Shift clock delay

# Return {domain {corner seconds}}: the mean scan_clk arrival of each domain's registers
proc shift_domain_arrivals {} {
  estimate_parasitics -placement
  lassign [::clock_arrival::measure scan_clk] name pins means
  set block [ord::get_db_block]
  set times {}
  dict for {pin corners} $pins {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL"} {
      continue
    }
    set domain [clock_domain $iterm]
    dict for {corner time} $corners {
      dict lappend times $domain $corner $time
    }
  }
  set arrivals {}
  foreach domain [dict keys $times] {
    set by_corner {}
    foreach {corner time} [dict get $times $domain] {
      dict lappend by_corner $corner $time
    }
    dict for {corner values} $by_corner {
      dict set arrivals $domain $corner [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    }
  }
  return $arrivals
}

# Return the scan_clk arrival at a test clock multiplexer's output in ps, midway between
# early and late
proc multiplexer_arrival {mux} {
  # Estimate only the nets of the delay chain and the net that feeds it, since a whole
  # estimate retimes the design
  set net [[$mux findITerm B1] getNet]
  while 1 {
    est::estimate_parasitic_net [get_nets [$net getName]]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match shift_delay_* [[$driver getInst] getName]]} {
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  sta::worst_slack_cmd max
  set pin [get_pins [$mux getName]/Y]
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  return [expr {[dict get $times scan_clk $::shift_clock_corner] * 1e12}]
}

# Time scan_clk through the test multiplexers. The functional constraints are still those
# of placement here, with no reference pins, so the test mode can be switched in this
# session. A switch after the tree's constraints are read aborts the timer (ORD-2018).
# Every clock is propagated, because the parasitics estimate leaves out the nets of an
# ideal clock, and the core tree then looked about 130 ps faster to scan_clk at SS.
set_case_analysis 1 [get_ports $test_mode_port]
create_clock -name scan_clk -period 10000.0 [get_ports scan_clk]
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement

set arrivals [shift_domain_arrivals]
if {![dict exists $arrivals core_clk]} {
  error "shift_clock: scan_clk reaches no core_clk register"
}
set reference [dict get $arrivals core_clk $shift_clock_corner]
puts [format "shift_clock: core registers at %.1f ps at %s in shift" [expr {$reference * 1e12}] $shift_clock_corner]

# Delay the scan input of each shallow domain's test clock multiplexer by its gap. The core
# registers set scan_clk's mean arrival, from which the shift port delays count, so odu and
# reg registers that arrive before it launch their outputs and chain ends early. Func never
# selects this input.
set delay_cells 0
foreach port $shift_delayed_clocks {
  if {![dict exists $arrivals $port]} {
    error "shift_clock: scan_clk reaches no $port register"
  }
  set mux [dict get $clock_mux_of $port]
  set scan_input [$mux findITerm B1]
  if {"scan_clk" ni [clock_roots [$scan_input getNet]]} {
    error "shift_clock: [$mux getName]/B1 is not driven from scan_clk"
  }
  set gap [expr {($reference - [dict get $arrivals $port $shift_clock_corner]) * 1e12}]
  puts [format "shift_clock: %s registers %.1f ps before the core registers" $port $gap]
  lassign [$mux getLocation] x y
  set location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  set start [multiplexer_arrival $mux]
  set added 0.0
  set index 0
  set delay_chain {}

  # Add the largest cell while the gap stays open, and step a cell down where it
  # overshoots. The tree below the multiplexer does not change, so the delay added at its
  # output is what the registers gain.
  while {$gap - $added > $shift_clock_tolerance_ps} {
    if {$index >= $shift_clock_max_cells} {
      error "shift_clock: $port still [format %.1f [expr {$gap - $added}]] ps early after $index delay cells"
    }
    insert_buffer -buffer_cell [lindex $shift_clock_delay_cells 0] -load_pins [get_pins [$mux getName]/B1] \
      -location $location -buffer_name shift_delay_$port -net_name shift_delay_$port
    set cell [[[$scan_input getNet] getFirstOutput] getInst]
    if {![string match shift_delay_* [$cell getName]]} {
      error "shift_clock: insert_buffer left [$mux getName]/B1 on [$cell getName]"
    }
    set masters $shift_clock_delay_cells
    while 1 {
      set added [expr {[multiplexer_arrival $mux] - $start}]
      if {$added - $gap <= $shift_clock_tolerance_ps || [llength $masters] < 2} {
        break
      }
      set masters [lrange $masters 1 end]
      $cell swapMaster [[ord::get_db] findMaster [lindex $masters 0]]
    }
    lappend delay_chain $cell [$scan_input getNet]
    puts [format "shift_clock: %s %s, %.1f ps added" [$cell getName] [[$cell getMaster] getName] $added]
    incr index
  }

  # Keep later repair off the chain
  foreach object $delay_chain {
    $object setDoNotTouch 1
  }
  incr delay_cells $index
}

# Legalize the chains and report the arrivals
if {$delay_cells} {
  detailed_placement
}
set arrivals [shift_domain_arrivals]
dict for {domain corners} $arrivals {
  dict for {corner time} $corners {
    puts [format "shift_clock: %s registers at %.1f ps at %s in shift" $domain [expr {$time * 1e12}] $corner]
  }
}

# Return to func
delete_clock [get_clocks scan_clk]
set_case_analysis 0 [get_ports $test_mode_port]
puts "shift_clock: $delay_cells delay cells on scan_clk"
