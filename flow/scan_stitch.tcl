# Scan chain stitching by location

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Return the functional clocks of the flops that launch into a pin within a few gates
set launch_cache {}
proc launching_domains {net depth} {
  if {$net eq "NULL" || $depth > 4} {
    return {}
  }
  set key "[$net getId],$depth"
  if {[dict exists $::launch_cache $key]} {
    return [dict get $::launch_cache $key]
  }
  set found {}
  set iterm [$net getFirstOutput]
  if {$iterm ne "NULL"} {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin ne "NULL" && ![string match ICG* [$master getName]]} {
      lappend found [clock_domain $clock_pin]
    } elseif {![$master isBlock]} {
      foreach input [$inst getITerms] {
        if {[$input isInputSignal]} {
          lappend found {*}[launching_domains [$input getNet] [expr {$depth + 1}]]
        }
      }
    }
  }
  set found [lsort -unique $found]
  dict set ::launch_cache $key $found
  return $found
}

# Group the scan flops by clock domain and mark those fed from another domain,
# which include every synchronizer first stage
set flops {}
set foreign {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set domain [clock_domain [$inst findITerm CLK]]
  if {$domain eq ""} {
    error "stitch: [$inst getName] has no functional clock"
  }
  lassign [$inst getLocation] x y
  dict lappend flops $domain [list $inst $x $y]
  foreach source [launching_domains [[$inst findITerm D] getNet] 0] {
    if {$source ne "" && $source ne $domain} {
      dict set foreign $inst 1
    }
  }
}
dict for {domain members} $flops {
  puts "stitch: $domain has [llength $members] scan flops"
}
puts "stitch: [dict size $foreign] flops are fed from another domain"

# Start every domain with one chain and give each further chain to the domain with the
# longest chains, which keeps the longest chain as short as the ports allow
set chain_counts {}
dict for {domain members} $flops {
  dict set chain_counts $domain 1
}
set total [dict size $chain_counts]
if {$total > $scan_chain_count} {
  error "stitch: $total clock domains, $scan_chain_count chains"
}
while {$total < $scan_chain_count} {
  set longest ""
  set longest_length 0
  dict for {domain count} $chain_counts {
    set length [expr {double([llength [dict get $flops $domain]]) / $count}]
    if {$length > $longest_length} {
      set longest $domain
      set longest_length $length
    }
  }
  dict incr chain_counts $longest
  incr total
}
set longest_length 0
dict for {domain count} $chain_counts {
  set longest_length [expr {max($longest_length, int(ceil(double([llength [dict get $flops $domain]]) / $count)))}]
}
if {$longest_length > $scan_chain_max_length} {
  puts "stitch: WARNING chains of up to $longest_length flops exceed the limit of $scan_chain_max_length"
}

# Order each domain in vertical strips. A chain climbs one strip and comes down the
# next, so both of its ends lie near the scan pins on the south edge.
set chains {}
dict for {domain count} $chain_counts {
  set members [lsort -integer -index 1 [dict get $flops $domain]]
  set strip_count [expr {2 * $count}]
  set strip_size [expr {double([llength $members]) / $strip_count}]
  for {set chain 0} {$chain < $count} {incr chain} {
    set up_first [expr {int(round(2 * $chain * $strip_size))}]
    set down_first [expr {int(round((2 * $chain + 1) * $strip_size))}]
    set down_last [expr {int(round((2 * $chain + 2) * $strip_size)) - 1}]
    set up [lsort -integer -index 2 [lrange $members $up_first [expr {$down_first - 1}]]]
    set down [lsort -integer -decreasing -index 2 [lrange $members $down_first $down_last]]
    set order {}
    foreach member [concat $up $down] {
      lappend order [lindex $member 0]
    }

    # Move a flop that no other domain feeds to the end, so no chain ends on a synchronizer
    for {set index [expr {[llength $order] - 1}]} {$index >= 0} {incr index -1} {
      if {![dict exists $foreign [lindex $order $index]]} {
        break
      }
    }
    if {$index < 0} {
      error "stitch: every flop of a $domain chain is fed from another domain"
    }
    set last [lindex $order $index]
    set order [concat [lreplace $order $index $index] [list $last]]
    lappend chains [list [lindex [lindex $up 0] 1] $domain $order]
  }
}

# Number the chains from west to east and connect them to their ports
set chains [lsort -integer -index 0 $chains]
set index 0
foreach chain $chains {
  lassign $chain x domain order
  set in_port [$block findBTerm "$scan_in_port\[$index\]"]
  set out_port [$block findBTerm "$scan_out_port\[$index\]"]
  if {$in_port eq "NULL" || $out_port eq "NULL"} {
    error "stitch: port $scan_in_port\[$index\] or $scan_out_port\[$index\] is missing"
  }

  # Feed the first flop from the input port
  set net [$in_port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "$scan_in_port\[$index\]"]
    $in_port connect $net
  }
  [[lindex $order 0] findITerm SI] connect $net

  # Link each flop output to the next scan input
  set previous ""
  foreach inst $order {
    if {$previous ne ""} {
      set output [$previous findITerm QN]
      set net [$output getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$previous getName]_scan"]
        $output connect $net
      }
      [$inst findITerm SI] connect $net
    }
    set previous $inst
  }

  # Drive the output port from the last flop. The netlist ties unused scan outputs
  # low, and that tie or buffer is removed once it drives nothing.
  set old_net [$out_port getNet]
  $out_port disconnect
  if {$old_net ne "NULL" && [llength [$old_net getBTerms]] == 0} {
    set loads 0
    set driver ""
    foreach iterm [$old_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads == 0} {
      if {$driver ne ""} {
        odb::dbInst_destroy $driver
      }
      odb::dbNet_destroy $old_net
    }
  }
  set output [$previous findITerm QN]
  set net [$output getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$previous getName]_scan"]
    $output connect $net
  }
  $out_port connect $net
  puts "stitch: chain $index, $domain, [llength $order] flops"
  incr index
}
