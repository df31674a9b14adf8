# Clock report
set failures 0
proc result {ok what} {
  puts [format "report_clocks: %s %s" [expr {$ok ? "ok  " : "FAIL"}] $what]
  if {!$ok} {
    incr ::failures
  }
}

# Return {clock pin, latency} of the capture clock pin of every endpoint of a clock at a
# corner. Capture latencies come from hold paths, so that they carry the late derate. An
# output port is left out, because its check counts from the reference pin of the port
# delays at the early derate. That value had taken the place of the reference register's
# own arrival (281.4 ps at SS for u_aligner.read_high[0][0]_reg on pass_m's tree, about
# 30 ps early) and set the skew.
proc capture_pins {clock corner} {
  set latencies {}
  foreach path_end [find_timing_paths -path_delay min -corner $corner -to [get_clocks $clock] \
                      -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set clock_path [$path_end target_clk_path]
    if {$clock_path eq "NULL" || [string first / [get_full_name [$path_end pin]]] < 0} {
      continue
    }
    dict set latencies [get_full_name [$clock_path pin]] [sta::time_sta_ui [$path_end target_clk_delay]]
    if {[[$path_end target_clk_edge] transition] ne "^"} {
      dict set ::falling_captures $clock,$corner [get_full_name [$clock_path pin]] 1
    }
  }
  return $latencies
}

# Return the worst slack of the paths that a scheduled sink launches (from) or captures
# (to), or "none"
proc sink_slack {pin side delay corner} {
  if {$side eq "from"} {
    set path_ends [find_timing_paths -from $pin -path_delay $delay -corner $corner -group_path_count 1]
  } else {
    set inputs [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == input && is_clock == 0"]
    set path_ends [find_timing_paths -to $inputs -path_delay $delay -corner $corner \
      -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint]
  }
  set worst none
  foreach path_end $path_ends {
    set clock_path [$path_end target_clk_path]
    if {$side eq "to" && ($clock_path eq "NULL" || [get_full_name [$clock_path pin]] ne [get_full_name $pin])} {
      continue
    }
    set slack [sta::time_sta_ui [$path_end slack]]
    if {$worst eq "none" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Return the smallest of the values that are not "none"
proc smallest {args} {
  set values [lsearch -all -inline -not -exact $args none]
  return [expr {[llength $values] ? [tcl::mathfunc::min {*}$values] : "none"}]
}

proc shifted {value change} {
  return [expr {$value eq "none" ? "none" : $value + $change}]
}

proc shown {value} {
  if {$value eq "none"} {
    return none
  }
  return [format %.1f $value]
}

set status [catch {
  source flow/settings.tcl
  set_thread_count $thread_count
  set database $::env(MEASURE_DB)
  puts "report_clocks: reading $database"
  if {![file exists $database]} {
    error "$database does not exist"
  }
  read_db $database
  set block [ord::get_db_block]

  # Load every corner
  set ::clock_tree_built 1
  set corners {ss tt ff}
  read_timing_views $corners

  # Apply a fault case from tests/cases to the design in memory. It goes in before the
  # parasitics, so that the nets it adds get theirs.
  if {[info exists ::env(CLOCK_CASE)] && $::env(CLOCK_CASE) ne ""} {
    puts "report_clocks: applying $::env(CLOCK_CASE)"
    source $::env(CLOCK_CASE)
  }

  # Load the parasitics: extracted for the final database, estimated before
  set spef [file rootname $database].spef
  if {[file exists $spef]} {
    puts "report_clocks: reading $spef"
    foreach corner $corners {
      read_spef -corner $corner $spef
    }
  } elseif {[grt::have_routes]} {
    puts "report_clocks: no $spef, estimating parasitics from the global routes"
    estimate_parasitics -global_routing
  } else {
    puts "report_clocks: no $spef, estimating parasitics from placement"
    set_wire_rc -clock -layer $clock_wire_layer
    estimate_parasitics -placement
  }

  # Count the inversions from the clock port to every clock pin of a register, macro or
  # clock gate, which must be even. The timer's edge at each pin is checked below.
  source flow/clock_nets.tcl
  lassign [clock_sense_faults] inverted untraced
  result [expr {[llength $inverted] == 0}] \
    "[llength $inverted] clock pins behind an odd count of inverters [lrange $inverted 0 4]"
  result [expr {[llength $untraced] == 0}] \
    "[llength $untraced] clock pins behind a cell other than a buffer, inverter, clock gate or test multiplexer [lrange $untraced 0 4]"

  # A tree must be there, or every latency reads as wire alone
  set tree_buffers 0
  foreach inst [$block getInsts] {
    if {[string match clkbuf* [$inst getName]]} {
      incr tree_buffers
    }
  }
  result [expr {$tree_buffers > 0}] "$tree_buffers clock tree buffers"

  # Sinks are the clock pins of registers and macros. A clock gate's clock pin is a node of
  # the tree, and its enable is held by the gate's own setup and hold checks. The timer
  # lists one clock pin for a two-port macro, so the macro pins come from the settings.
  set macro_pins {}
  foreach master $macro_masters {
    foreach inst [get_cells -quiet -filter "ref_name == $master"] {
      foreach pin [get_pins -of_objects $inst] {
        if {[get_property $pin lib_pin_name] in [dict get $macro_clock_pins $master]} {
          dict set macro_pins [get_full_name $pin] $pin
        }
      }
    }
  }
  set register_pins {}
  foreach pin [all_registers -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] ref_name] ni $macro_masters} {
      dict set register_pins [get_full_name $pin] $pin
    }
  }
  puts "report_clocks: [dict size $register_pins] register and [dict size $macro_pins] macro clock pins"

  # Measure every sink at every corner
  set clocks {core_clk odu_clk reg_clk}
  set latencies {}
  set gate_latencies {}
  set falling_captures {}
  foreach clock $clocks {
    foreach corner $corners {
      puts "report_clocks: measuring $clock at $corner"
      dict for {name latency} [capture_pins $clock $corner] {
        if {[dict exists $register_pins $name] || [dict exists $macro_pins $name]} {
          dict set latencies $clock $corner $name $latency
        } else {
          dict lappend gate_latencies $clock,$corner $latency
        }
      }

      # Every register, macro and clock gate captures on the rising edge of its clock port
      set falling [expr {[dict exists $falling_captures $clock,$corner] ? [dict keys [dict get $falling_captures $clock,$corner]] : {}}]
      result [expr {[llength $falling] == 0}] \
        "$clock $corner [llength $falling] clock pins capture on the falling edge of the port [lrange $falling 0 4]"
    }
  }

  # A reset synchronizer's first stage has a constant input and captures no timed path, so
  # its arrival is not measured. Its launch toward the second stage is timed by the timing
  # run. Any other register or macro clock pin must be measured.
  set left_out {}
  set unmeasured {}
  dict for {name pin} [dict merge $register_pins $macro_pins] {
    set found 0
    foreach clock $clocks {
      if {[dict exists $latencies $clock ss $name]} {
        set found 1
      }
    }
    if {$found} {
      continue
    }
    regsub {_ASAP7_75t_[A-Z]+$} [get_property [get_cells -of_objects $pin] ref_name] {} base
    if {$base in $scan_exempt_masters} {
      lappend left_out $name
    } else {
      lappend unmeasured $name
    }
  }
  puts "report_clocks: [llength $left_out] reset synchronizer clock pins capture no timed path and are left out: $left_out"
  result [expr {[llength $unmeasured] == 0}] \
    "[llength $unmeasured] other register and macro clock pins capture no timed path [lrange $unmeasured 0 4]"

  set insertion_limit_ps 350.0
  set skew_limit_ps 80.0
  set offset_limit_ps 100.0
  file mkdir $report_dir
  set report [open $report_dir/clock_report.txt w]
  puts $report [format "%-8s %-3s %10s %10s %10s %10s %8s %12s %8s %8s" clock corner insertion mean skew \
    registers gates "first gate" sched ports]
  set scheduled_offsets {}

  foreach clock $clocks {
    foreach corner $corners {
      if {![dict exists $latencies $clock $corner]} {
        error "no register clock pins found on $clock at $corner"
      }
      set balanced {}
      set scheduled {}
      dict for {name latency} [dict get $latencies $clock $corner] {
        if {[dict exists $macro_pins $name]} {
          dict set scheduled $name $latency
        } else {
          lappend balanced $latency
        }
      }
      if {[llength $balanced] == 0} {
        error "no register clock pins found on $clock at $corner"
      }
      set all [concat $balanced [dict values $scheduled]]
      set insertion [tcl::mathfunc::max {*}$all]
      set mean [expr {[tcl::mathop::+ {*}$all] / double([llength $all])}]
      set skew [expr {[tcl::mathfunc::max {*}$balanced] - [tcl::mathfunc::min {*}$balanced]}]
      set gates [expr {[dict exists $gate_latencies $clock,$corner] ? [dict get $gate_latencies $clock,$corner] : {}}]
      set first_gate [expr {[llength $gates] ? [format %.1f [tcl::mathfunc::min {*}$gates]] : "none"}]

      # Port registers stay near the mean arrival, counting the scheduled sinks in it
      set registers [port_registers $clock $corner]
      set worst_port 0.0
      set worst_register ""
      dict for {register latency} $registers {
        if {abs($latency - $mean) > abs($worst_port)} {
          set worst_port [expr {$latency - $mean}]
          set worst_register $register
        }
      }

      puts $report [format "%-8s %-3s %10.1f %10.1f %10.1f %10d %8d %12s %8d %8d" $clock $corner $insertion $mean \
        $skew [llength $balanced] [llength $gates] $first_gate [dict size $scheduled] [dict size $registers]]
      if {$clock ne "reg_clk"} {
        result [expr {$insertion <= $insertion_limit_ps}] \
          [format "%s %s insertion %.1f ps (limit %.0f)" $clock $corner $insertion $insertion_limit_ps]
        result [expr {$skew <= $skew_limit_ps}] \
          [format "%s %s skew among %d register clock pins %.1f ps (limit %.0f)" $clock $corner [llength $balanced] \
            $skew $skew_limit_ps]
      }
      result [expr {abs($worst_port) <= $port_register_window_ps}] \
        [format "%s %s %d port registers, worst %+.1f ps from the mean %.1f ps (%s, window %.0f)" \
          $clock $corner [dict size $registers] $worst_port $mean $worst_register $port_register_window_ps]

      # Scheduled sinks are early of the register mean by at most the offset limit
      set balanced_mean [expr {[tcl::mathop::+ {*}$balanced] / double([llength $balanced])}]
      dict for {name latency} $scheduled {
        set offset [expr {$latency - $balanced_mean}]
        dict set scheduled_offsets $name clock $clock
        dict set scheduled_offsets $name $corner $offset
        result [expr {$offset <= 0.0 && $offset >= -$offset_limit_ps}] \
          [format "%s %s scheduled sink %s offset %+.1f ps (early only, at most %.0f)" $clock $corner $name $offset \
            $offset_limit_ps]
      }
    }
  }

  # Slack that each scheduled sink recovers. Put back at the register mean, the pin arrives
  # later by the negative of its offset: the paths that it launches lose that on setup and
  # gain it on hold, and the paths into it do the opposite. The slacks are shifted rather
  # than the pin's latency set, because a latency set on the pin drops its common path
  # credit.
  puts $report ""
  puts $report [format "%-60s %-8s %-3s %8s %10s %10s %10s %10s %10s %10s" "scheduled sink" clock corner offset \
    setup "at mean" recovered hold "at mean" recovered]
  dict for {name by_corner} $scheduled_offsets {
    set pin [dict get $macro_pins $name]
    puts "report_clocks: slack of $name"
    foreach corner $corners {
      set offset [dict get $by_corner $corner]
      set later [expr {-$offset}]
      set launch_setup [sink_slack $pin from max $corner]
      set launch_hold [sink_slack $pin from min $corner]
      set capture_setup [sink_slack $pin to max $corner]
      set capture_hold [sink_slack $pin to min $corner]
      set setup [smallest $launch_setup $capture_setup]
      set hold [smallest $launch_hold $capture_hold]
      if {$setup eq "none" || $hold eq "none"} {
        result 0 "[dict get $by_corner clock] $corner scheduled sink $name has no timed path"
        continue
      }
      set setup_mean [smallest [shifted $launch_setup $offset] [shifted $capture_setup $later]]
      set hold_mean [smallest [shifted $launch_hold $later] [shifted $capture_hold $offset]]
      puts $report [format "%-60s %-8s %-3s %+8.1f %10s %10s %10s %10s %10s %10s" $name [dict get $by_corner clock] \
        $corner $offset \
        [shown $setup] [shown $setup_mean] [shown [expr {$setup - $setup_mean}]] \
        [shown $hold] [shown $hold_mean] [shown [expr {$hold - $hold_mean}]]]
    }
  }
  close $report
  puts "report_clocks: wrote $report_dir/clock_report.txt"
} message]

if {$status} {
  puts "report_clocks: FAIL could not run: $message"
  exit 1
}
if {$failures > 0} {
  puts "report_clocks: FAIL, $failures problems"
  exit 1
}
puts "report_clocks: PASS"
exit 0
