# Shift clock delay

# Return {domain {corner seconds}}: the mean scan_clk arrival of each domain's registers
proc shift_domain_arrivals {} {
  estimate_parasitics -placement
  lassign [::clock_arrival::measure scan_clk] name pins means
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

# Return {corner ps}: the scan_clk arrival at a test clock multiplexer's output, midway
# between early and late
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
  return [dict map {corner time} [dict get $times scan_clk] {expr {$time * 1e12}}]
}

# Return the largest of the gaps left at each corner, once the added delay is taken off
proc earliest_gap {gaps start now} {
  set left {}
  dict for {corner gap} $gaps {
    lappend left [expr {$gap - ([dict get $now $corner] - [dict get $start $corner])}]
  }
  return [tcl::mathfunc::max {*}$left]
}

# Buffer the scan_clk port net, which placement leaves alone. It runs from the port on the
# south edge to the three test multiplexers, the reg one on the north edge, and on pass_o
# it carried 68.7 fF with 571 to 682 ps of slew at SS. This comes ahead of the delay
# chains, which are sized on the arrivals through these buffers.
estimate_parasitics -placement
set cells_before [llength [$block getInsts]]
rsz::repair_net_cmd [get_nets scan_clk] 0 $test_net_margin_percent $test_net_margin_percent
puts "shift_clock: [expr {[llength [$block getInsts]] - $cells_before}] buffers on the scan_clk port net"

# Swap the buffers that placement put on scan_clk ahead of the odu and reg multiplexers to
# SLVT, the flavour of the tree buffers. The RVT and LVT buffers slow down more at SS than
# the core tree does, which made the odu and reg gaps 18 to 30 ps larger at FF than at SS.
set scan_buffers {}
foreach port $shift_delayed_clocks {
  set net [[[dict get $clock_mux_of $port] findITerm B1] getNet]
  while {[set driver [$net getFirstOutput]] ne "NULL"} {
    set inst [$driver getInst]
    if {![regexp {^(BUF[^_]+_ASAP7_75t_)(L|R)$} [[$inst getMaster] getName] -> base flavour]} {
      break
    }
    $inst swapMaster [[ord::get_db] findMaster ${base}SL]
    lappend scan_buffers $inst
    set net [[$inst findITerm A] getNet]
  }
}
puts "shift_clock: [llength $scan_buffers] scan_clk buffers swapped to SLVT"

# Time scan_clk through the test multiplexers. The functional constraints are still those
# of placement here, with no reference pins, so the test mode can be switched in this
# session. A switch after the tree's constraints are read aborts the timer (ORD-2018).
# Every clock is propagated, because the parasitics estimate leaves out the nets of an
# ideal clock, and the core tree then looked about 130 ps faster to scan_clk at SS.
set_case_analysis 1 [get_ports $test_mode_port]
create_clock -name scan_clk -period 10000.0 [get_ports scan_clk]
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer $clock_wire_layer
set arrivals [shift_domain_arrivals]
if {![dict exists $arrivals core_clk]} {
  error "shift_clock: scan_clk reaches no core_clk register"
}
set reference [dict get $arrivals core_clk]
dict for {corner time} $reference {
  puts [format "shift_clock: core registers at %.1f ps at %s in shift" [expr {$time * 1e12}] $corner]
}

# Delay the scan input of each shallow domain's test clock multiplexer by its gap. The core
# registers set scan_clk's mean arrival, from which the shift port delays count, so odu and
# reg registers that arrive before it launch their outputs and chain ends early. Func never
# selects this input.
set delay_cells 0
set delay_chains {}
foreach port $shift_delayed_clocks {
  if {![dict exists $arrivals $port]} {
    error "shift_clock: scan_clk reaches no $port register"
  }
  set mux [dict get $clock_mux_of $port]
  set scan_input [$mux findITerm B1]
  if {"scan_clk" ni [clock_roots [$scan_input getNet]]} {
    error "shift_clock: [$mux getName]/B1 is not driven from scan_clk"
  }
  set gaps {}
  dict for {corner time} $reference {
    dict set gaps $corner [expr {($time - [dict get $arrivals $port $corner]) * 1e12}]
    puts [format "shift_clock: %s registers %.1f ps before the core registers at %s" $port [dict get $gaps $corner] $corner]
  }
  lassign [$mux getLocation] x y
  set location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  set start [multiplexer_arrival $mux]
  set gap [earliest_gap $gaps $start $start]
  set index 0
  set delay_chain {}

  # Add the largest cell while the domain is early at some corner, and step a cell down
  # where it overshoots. Delay cells scale less from SS to FF than the gap does, so the
  # corner at which the domain is earliest sets the chain, and the others end late. The
  # tree below the multiplexer does not change, so the delay added at its output is what
  # the registers gain.
  while {$gap > $shift_clock_tolerance_ps} {
    if {$index >= $shift_clock_max_cells} {
      error "shift_clock: $port still [format %.1f $gap] ps early after $index delay cells"
    }
    insert_buffer -buffer_cell [lindex $shift_clock_delay_cells 0] -load_pins [get_pins [$mux getName]/B1] \
      -location $location -buffer_name shift_delay_$port -net_name shift_delay_net_$port
    set cell [[[$scan_input getNet] getFirstOutput] getInst]
    if {![string match shift_delay_* [$cell getName]]} {
      error "shift_clock: insert_buffer left [$mux getName]/B1 on [$cell getName]"
    }
    set masters $shift_clock_delay_cells
    while 1 {
      set gap [earliest_gap $gaps $start [multiplexer_arrival $mux]]
      if {$gap >= -$shift_clock_tolerance_ps || [llength $masters] < 2} {
        break
      }
      set masters [lrange $masters 1 end]
      $cell swapMaster [[ord::get_db] findMaster [lindex $masters 0]]
    }
    lappend delay_chain $cell [$scan_input getNet]
    puts [format "shift_clock: %s %s, %s %.1f ps early at its earliest corner" [$cell getName] [[$cell getMaster] getName] $port $gap]
    incr index
  }

  lappend delay_chains {*}$delay_chain
  incr delay_cells $index
}

# Keep later repair off the chains and the buffers ahead of them, and off the nets that feed
# them: repair_design buffers a net in front of its loads and stops with RSZ-3006 when a
# load is dont-touch, which ended the tree stage on scan_clk (f6c62f6 and fc1b9d8). This
# comes after every domain's chain, since the odu and reg multiplexers share scan_clk and a
# dont-touch net stopped the reg chain's insertion (RSZ-3017, 545ce95).
# Tie the delay cells to the supplies first: global_connect skips a dont-touch cell
# (ODB-0383), which left the delay cells of pass_m (b52381b) unpowered.
global_connect
foreach object [concat $delay_chains $scan_buffers] {
  $object setDoNotTouch 1
}
foreach inst [concat [dict keys $delay_chains] $scan_buffers] {
  set input [[$inst findITerm A] getNet]
  if {$input ne "NULL"} {
    $input setDoNotTouch 1
  }
}

# Legalize the port net's buffers and the chains, and report the arrivals
detailed_placement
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
