# Threshold voltage share
proc report {} {
  source flow/settings.tcl
  set database $::env(MEASURE_DB)
  puts "report_vt_share: reading $database"
  if {![file exists $database]} {
    error "$database does not exist"
  }
  read_db $database

  # Count logic cells by flavour, leaving out macros, taps, fill and decap
  set counts {L 0 R 0 SL 0}
  set total 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
      continue
    }
    if {![regexp {_ASAP7_75t_(L|R|SL)$} $name -> flavour]} {
      error "cell [$inst getName] is a $name, which has no flavour"
    }
    dict incr counts $flavour
    incr total
  }
  if {$total == 0} {
    error "no standard cells in $database"
  }

  # Print the shares
  file mkdir $report_dir
  set handle [open $report_dir/vt_share.txt w]
  foreach {flavour label} {L LVT R RVT SL SLVT} {
    set line [format "%-5s %8d cells %6.2f%%" $label [dict get $counts $flavour] \
      [expr {100.0 * [dict get $counts $flavour] / $total}]]
    puts "report_vt_share: $line"
    puts $handle $line
  }
  close $handle
  set share [expr {100.0 * [dict get $counts SL] / $total}]
  puts [format "report_vt_share: SLVT %.2f%% of %d cells (limit 25%%)" $share $total]
  return [expr {$share <= 25.0}]
}

if {[catch {report} passed]} {
  puts "report_vt_share: FAIL could not run: $passed"
  exit 1
}
if {!$passed} {
  puts "report_vt_share: FAIL, SLVT exceeds 25% of cells"
  exit 1
}
puts "report_vt_share: PASS"
exit 0
