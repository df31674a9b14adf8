# Hold buffer report
proc is_hold_buffer {inst} {
  return [regexp {^hold[0-9]+$} [$inst getName]]
}

# Follow a hold buffer chain downstream and return the pins that it ends on
proc chain_loads {inst} {
  set loads {}
  set pending [list $inst]
  while {[llength $pending]} {
    set pending [lassign $pending current]
    set net [[$current findITerm Y] getNet]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[is_hold_buffer [$iterm getInst]]} {
        lappend pending [$iterm getInst]
      } else {
        lappend loads $iterm
      }
    }
  }
  return $loads
}

# Follow a hold buffer chain upstream and return the driving pin or port
proc chain_source {inst} {
  for {set depth 0} {$depth < 1000} {incr depth} {
    set net [[$inst findITerm A] getNet]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName]]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return {none ""}
    }
    if {![is_hold_buffer [$driver getInst]]} {
      return [list pin $driver]
    }
    set inst [$driver getInst]
  }
  error "hold buffer chain at [$inst getName] does not end"
}

proc report {} {
  source flow/settings.tcl
  set database $::env(MEASURE_DB)
  puts "report_hold_buffers: reading $database"
  if {![file exists $database]} {
    error "$database does not exist"
  }
  read_db $database
  set block [ord::get_db_block]
  set dbu [expr {double([$block getDbUnitsPerMicron])}]

  # Sum standard-cell area (taps and buffers included, fill and decap excluded)
  set cell_area 0.0
  set hold_buffers {}
  set cts_done 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(FILLER|DECAP)} [$master getName]]} {
      continue
    }
    set cell_area [expr {$cell_area + [$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
    if {[is_hold_buffer $inst]} {
      lappend hold_buffers $inst
    }
    if {[string match clkbuf* [$inst getName]]} {
      set cts_done 1
    }
  }
  if {!$cts_done} {
    error "$database has no clock tree, so hold has not been repaired yet"
  }

  # Give each buffer to a share by where its chain ends and starts. A chain that feeds a
  # macro input counts there, one into a scan input is scan, one launched by a macro output
  # (the early macro clocks) is an offset, and one from an input port is a port.
  set shares {macro 0.0 scan 0.0 offset 0.0 port 0.0 other 0.0}
  set counts {macro 0 scan 0 offset 0 port 0 other 0}
  foreach inst $hold_buffers {
    set loads [chain_loads $inst]
    lassign [chain_source $inst] kind source
    set share other
    if {$kind eq "port"} {
      set share port
    } elseif {$kind eq "pin" && [[[$source getInst] getMaster] isBlock]} {
      set share offset
    }
    foreach load $loads {
      if {[[[$load getInst] getMaster] isBlock]} {
        set share macro
        break
      }
      if {[[$load getMTerm] getName] eq "SI"} {
        set share scan
      }
    }
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
    dict set shares $share [expr {[dict get $shares $share] + $area}]
    dict incr counts $share
  }

  # Print the shares against the budget
  set limit [expr {0.10 * $cell_area}]
  set total 0.0
  file mkdir $report_dir
  set handle [open $report_dir/hold_buffers.txt w]
  set header [format "%-8s %8s %12s %10s" share buffers "area um2" "of cells"]
  puts "report_hold_buffers: $header"
  puts $handle $header
  foreach share {macro scan offset port other} {
    set area [dict get $shares $share]
    set total [expr {$total + $area}]
    set line [format "%-8s %8d %12.2f %9.2f%%" $share [dict get $counts $share] $area [expr {100 * $area / $cell_area}]]
    puts "report_hold_buffers: $line"
    puts $handle $line
  }
  set line [format "total    %8d %12.2f %9.2f%% of %.1f um2 of standard cells (limit 10%%, %.1f um2)" \
    [llength $hold_buffers] $total [expr {100 * $total / $cell_area}] $cell_area $limit]
  puts "report_hold_buffers: $line"
  puts $handle $line
  close $handle
  return [expr {$total <= $limit}]
}

if {[catch {report} passed]} {
  puts "report_hold_buffers: FAIL could not run: $passed"
  exit 1
}
if {!$passed} {
  puts "report_hold_buffers: FAIL, hold buffers exceed 10% of standard-cell area"
  exit 1
}
puts "report_hold_buffers: PASS"
exit 0
