# Scan chain stitching by location

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Group the scan flops by clock domain and find the synchronizer stages among them
set flops {}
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
}
dict for {domain members} $flops {
  puts "stitch: $domain has [llength $members] scan flops"
}
set foreign [synchronizer_stages]
set second_stages {}
dict for {first second} $foreign {
  if {$second ne ""} {
    dict set second_stages $second $first
  }
}
set launchers {}
dict for {first second} $foreign {
  foreach launcher [crossing_launchers $first] {
    dict set launchers $launcher 1
  }
}
puts "stitch: [dict size $foreign] flops are fed from another domain by [dict size $launchers] flops,\
  [dict size $second_stages] of them synchronizer first stages"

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
    # Put every second stage right behind its first stage, so that the first stage still
    # feeds only its own second stage once the scan path is added
    set order {}
    foreach member [concat $up $down] {
      set inst [lindex $member 0]
      if {[dict exists $second_stages $inst]} {
        continue
      }
      lappend order $inst
      set second [expr {[dict exists $foreign $inst] ? [dict get $foreign $inst] : ""}]
      if {$second ne "" && [dict get $second_stages $second] eq $inst} {
        lappend order $second
      }
    }

    # End the chain on a flop that takes no part in a crossing, because the scan output
    # port would otherwise hang on a synchronizer or on a crossing's launching flop
    set last [lindex $order end]
    if {[dict exists $foreign $last] || [dict exists $launchers $last]} {
      for {set index [expr {[llength $order] - 1}]} {$index >= 0} {incr index -1} {
        set inst [lindex $order $index]
        if {![dict exists $foreign $inst] && ![dict exists $second_stages $inst] && ![dict exists $launchers $inst]} {
          break
        }
      }
      if {$index < 0} {
        error "stitch: no flop of a $domain chain can end it"
      }
      set order [concat [lreplace $order $index $index] [list $inst]]
    }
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
  if {$old_net ne "NULL"} {
    set loads [llength [$old_net getBTerms]]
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
    } elseif {[$old_net getName] eq [$out_port getName]} {
      # Synthesis shares this tie with constant outputs. Under the port's name a written
      # netlist would join it to the port, shorting the tie to the last flop of the chain.
      $old_net rename "[$out_port getName]_tie"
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
