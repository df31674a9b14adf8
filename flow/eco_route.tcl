# Detailed routing of ECO nets

# Pins that the detailed router's log names as having no access point (DRT-1231)
proc pins_without_access {log} {
  set pins {}
  foreach {match pin} [regexp -all -inline -line {DRT-1231\]\s+Pin (\S+) does not have access point} $log] {
    lappend pins $pin
  }
  return [lsort -unique $pins]
}

# Route the changed nets in detail. The router can find no access point on a pin of an
# untouched net beside a new cell (DRT-1231; pass_m's ECO met it on two scan-enable pins
# next to its delay cells) and then stop or leave the net open. The wires of such nets
# are dropped as well and the router runs again, at most twice more.
proc eco_detailed_route {drc_report} {
  set block [ord::get_db_block]
  for {set attempt 0} {$attempt < 3} {incr attempt} {
    set log ""
    # tee runs one command given as a list and sets the variable here
    set failed [catch {
      tee -variable log [list detailed_route -output_drc $drc_report \
        -droute_end_iter $::route_end_iteration -verbose 1]
    } message]
    if {$failed} {
      append log "\n$message"
    }
    set pins [pins_without_access $log]
    progress "detailed route attempt $attempt done, [llength $pins] pins without access"
    if {![llength $pins]} {
      if {$failed} {
        error "eco: detailed route failed: $message"
      }
      break
    }
    if {$attempt == 2} {
      error "eco: pins still without access after three detailed routes: $pins"
    }
    foreach pin $pins {
      set iterm [$block findITerm $pin]
      if {$iterm eq "NULL"} {
        set iterm [$block findITerm [string map {\\ {}} $pin]]
      }
      if {$iterm eq "NULL"} {
        error "eco: the router names pin $pin, which the database does not have"
      }
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        puts "eco: wires of [$net getName] dropped for $pin"
      }
    }
  }
  set handle [open $drc_report r]
  set markers [regexp -all -line {^\s*violation type} [read $handle]]
  close $handle
  if {$markers > 0} {
    error "eco: $markers DRC markers after routing the delay cells"
  }
}
