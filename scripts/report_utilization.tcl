# Utilization report
proc report {} {
  source flow/settings.tcl
  set database $::env(MEASURE_DB)
  puts "report_utilization: reading $database"
  if {![file exists $database]} {
    error "$database does not exist"
  }
  read_db $database
  set block [ord::get_db_block]
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  set core [$block getCoreArea]
  set core_area [expr {[$core dx] * double([$core dy]) / $dbu / $dbu}]

  # Sum area by kind
  set kinds {macro 0.0 tap 0.0 buffer 0.0 flop 0.0 logic 0.0}
  set counts {macro 0 tap 0 buffer 0 flop 0 logic 0}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[string match FILLER* $name] || [string match DECAP* $name]} {
      continue
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
      set kind macro
    } elseif {[string match TAPCELL* $name]} {
      set kind tap
    } elseif {[regexp {^(BUF|HB|CKINV)} $name]} {
      set kind buffer
    } elseif {[regexp {^(SDF|DFF|ICG)} $name]} {
      set kind flop
    } else {
      set kind logic
    }
    dict set kinds $kind [expr {[dict get $kinds $kind] + $area}]
    dict incr counts $kind
  }
  if {[dict get $counts logic] == 0} {
    error "no standard cells in $database"
  }

  # Print the table
  set used 0.0
  puts [format "report_utilization: %-8s %8s %12s %7s" kind cells "area um2" "core %"]
  dict for {kind area} $kinds {
    set used [expr {$used + $area}]
    puts [format "report_utilization: %-8s %8d %12.1f %7.2f" $kind [dict get $counts $kind] $area [expr {100 * $area / $core_area}]]
  }
  set utilization [expr {$used / $core_area}]
  lassign $placed_utilization_range low high
  puts [format "report_utilization: core %.1f um2, utilization %.2f%% (target %.0f%%, %.0f to %.0f%% allowed)" \
    $core_area [expr {100 * $utilization}] [expr {100 * $core_utilization}] [expr {100 * $low}] [expr {100 * $high}]]
  return [expr {$utilization >= $low && $utilization <= $high}]
}

if {[catch {report} passed]} {
  puts "report_utilization: FAIL could not run: $passed"
  exit 1
}
if {!$passed} {
  puts "report_utilization: FAIL, utilization outside the allowed range"
  exit 1
}
puts "report_utilization: PASS"
exit 0
