# Clock tree synthesis
source flow/settings.tcl
source flow/test_nets.tcl
source flow/clock_tree.tcl
set_thread_count $thread_count

read_db $build_dir/5_place.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set start_time [clock seconds]
proc progress {step} {
  puts [format "cts: %s at %d s" $step [expr {[clock seconds] - $::start_time}]]
}

read_timing_views {ss ff}
file mkdir $report_dir

# Estimate clock wires on M5, whose resistance is well below the platform's default
set_wire_rc -clock -layer $clock_wire_layer

# Move each test clock multiplexer next to its clock pin. Placement leaves it where its
# other inputs pull it, and a long wire from the pin adds about 130 ps at SS.
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set clock_muxes {}
set clock_mux_of {}
foreach port $functional_clocks {
  set bterm [$block findBTerm $port]
  set loads [lmap iterm [[$bterm getNet] getITerms] {$iterm getInst}]
  if {[llength $loads] != 1 || ![string match AO22* [[[lindex $loads 0] getMaster] getName]]} {
    error "cts: $port does not drive exactly one test clock multiplexer"
  }
  set mux [lindex $loads 0]
  set pin_box [$bterm getBBox]
  set x [expr {max([$core xMin], min([$core xMax] - [[$mux getMaster] getWidth], ([$pin_box xMin] + [$pin_box xMax]) / 2))}]
  set y [expr {max([$core yMin], min([$core yMax] - $row_height, ([$pin_box yMin] + [$pin_box yMax]) / 2))}]
  set y [expr {[$core yMin] + (($y - [$core yMin]) / $row_height) * $row_height}]
  $mux setLocation $x $y
  $mux setPlacementStatus PLACED
  lappend clock_muxes $mux
  dict set clock_mux_of $port $mux
  puts [format "cts: %s moved to its pin at %.1f %.1f um" [$mux getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
detailed_placement

# Fix the legalized multiplexers, because the tree builder otherwise
# moves a root gate to the centroid of its sinks
foreach mux $clock_muxes {
  $mux setPlacementStatus FIRM
}

# Swap the test clock multiplexers to the SLVT cell of the same size. The RVT AO22x2 took
# 38 ps at SS into its root buffer, the first stage of every sink's insertion.
if {$clock_mux_master ne ""} {
  set mux_master [[ord::get_db] findMaster $clock_mux_master]
  foreach mux $clock_muxes {
    $mux swapMaster $mux_master
  }
  puts "cts: [llength $clock_muxes] test clock multiplexers swapped to $clock_mux_master"
}

# Swap every clock gate to the SLVT ICGx5. The writer's staging slots are the slowest
# gated branches, and the balancing pads every other branch and the register tree up to them.
# An ICGx1 took 140 ps at SS into the 22 fF of a routed part clock, and ICGx5 has the same
# 2.2 fF clock pin, so the parent leaves see no extra load.
set gate_master [[ord::get_db] findMaster $clock_gate_master]
set swapped 0
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    $inst swapMaster $gate_master
    incr swapped
  }
}
puts "cts: $swapped clock gates swapped to $clock_gate_master"

source flow/clock_nets.tcl

# Clone a clock gate whose sinks spread wider than a leaf cluster. The staging-slot part
# words lie along the bank pins, up to 157 um wide, and one gate then needs a subtree
# of its own that is two stages deeper than an ungated leaf.
if {$clock_gate_clone_width > 0} {
  set cloned 0
  set gates {}
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      lappend gates $inst
    }
  }
  foreach inst $gates {
    set sinks {}
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
      if {[$iterm getInst] ne $inst && [$iterm isInputSignal]} {
        set box [[$iterm getInst] getBBox]
        lappend sinks [list [expr {([$box xMin] + [$box xMax]) / 2}] $iterm]
      }
    }
    set sinks [lsort -integer -index 0 $sinks]
    set width [expr {double([lindex $sinks end 0] - [lindex $sinks 0 0]) / $dbu}]
    set groups [expr {int(ceil($width / $clock_gate_clone_width))}]
    if {[llength $sinks] < 2 || $groups < 2} {
      continue
    }
    set per_group [expr {int(ceil([llength $sinks] / double($groups)))}]
    for {set group 1} {$group < $groups} {incr group} {
      set members [lrange $sinks [expr {$group * $per_group}] [expr {($group + 1) * $per_group - 1}]]
      if {![llength $members]} {
        continue
      }
      set clone [odb::dbInst_create $block [$inst getMaster] "[$inst getName]_clone_$group"]
      set clone_net [odb::dbNet_create $block "[[[$inst findITerm GCLK] getNet] getName]_clone_$group"]
      $clone_net setSigType CLOCK
      foreach pin {CLK ENA SE} {
        [$clone findITerm $pin] connect [[$inst findITerm $pin] getNet]
      }
      [$clone findITerm GCLK] connect $clone_net
      foreach member $members {
        [lindex $member 1] connect $clone_net
      }
      $clone setLocation {*}[$inst getLocation]
      $clone setPlacementStatus PLACED
      incr cloned
    }
  }
  puts "cts: $cloned clock gate clones for sinks wider than $clock_gate_clone_width um"
}

# Place each clock gate at the centre of the clock pins that it drives. Placement puts it
# where its enable logic pulls it, and the gated clock then runs across the bank row.
if {$clock_gate_at_sinks} {
  set placed_gates 0
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set sum_x 0
    set sum_y 0
    set sinks 0
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
      if {[$iterm getInst] eq $inst || ![$iterm isInputSignal]} {
        continue
      }
      set box [[$iterm getInst] getBBox]
      incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
      incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
      incr sinks
    }
    if {$sinks == 0} {
      continue
    }
    set width [[$inst getMaster] getWidth]
    set x [expr {max([$core xMin], min([$core xMax] - $width, $sum_x / $sinks - $width / 2))}]
    set y [expr {max([$core yMin], min([$core yMax] - $row_height, $sum_y / $sinks - $row_height / 2))}]
    set y [expr {[$core yMin] + (($y - [$core yMin]) / $row_height) * $row_height}]
    $inst setLocation $x $y
    incr placed_gates
  }
  detailed_placement
  puts "cts: $placed_gates clock gates placed at the centre of their sinks"
}

# Halve {x y item} entries across their longer side until every group holds at most
# limit entries within span (dbu) on either side
proc split_within {entries span limit} {
  set xs [lmap entry $entries {lindex $entry 0}]
  set ys [lmap entry $entries {lindex $entry 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $entries] < 2 || ([llength $entries] <= $limit && max($width, $height) <= $span)} {
    return [list $entries]
  }
  set entries [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $entries]
  set half [expr {[llength $entries] / 2}]
  return [concat [split_within [lrange $entries 0 [expr {$half - 1}]] $span $limit] \
    [split_within [lrange $entries $half end] $span $limit]]
}

# Index of the longer side of {x y ...} entries: 0 for x, 1 for y
proc longer_axis {entries} {
  set xs [lmap entry $entries {lindex $entry 0}]
  set ys [lmap entry $entries {lindex $entry 1}]
  expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}
}

# Give a gate that drives its flops directly a buffer for each stretch of its flops. The
# staging-slot part words spread up to 157 um, an ICGx5 alone passed on a 246 ps slew at SS,
# and one buffer at their centre still left 125 ps on the far flops.
if {$clock_gate_buffer_sinks > 0} {
  set gate_buffer_master [[ord::get_db] findMaster $clock_gate_buffer]
  set gate_buffers 0
  set buffered_gates 0
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set gated_net [[$inst findITerm GCLK] getNet]
    set sinks {}
    foreach iterm [$gated_net getITerms] {
      if {[$iterm getInst] ne $inst && [$iterm isInputSignal]} {
        set box [[$iterm getInst] getBBox]
        lappend sinks [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $iterm]
      }
    }
    if {[llength $sinks] < $clock_gate_buffer_sinks || [llength $sinks] > $clock_gated_tree_sinks} {
      continue
    }

    # Halve the flops across their longer side until each group fits the span and fanout.
    # Stretches of equal count along one side had left a few flops far from their buffer,
    # and the part words of slots 1, 7 and 17 reached 70 ps of clock slew at SS.
    set span_dbu [expr {$clock_gate_buffer_span * $dbu}]
    foreach members [split_within $sinks $span_dbu $clock_gate_buffer_fanout] {
      set buffer [odb::dbInst_create $block $gate_buffer_master clock_gate_buffer_$gate_buffers]
      set buffer_net [odb::dbNet_create $block clock_gate_leaf_$gate_buffers]
      $buffer_net setSigType CLOCK
      set sum_x 0
      set sum_y 0
      foreach member $members {
        lassign $member x y iterm
        incr sum_x $x
        incr sum_y $y
        $iterm connect $buffer_net
      }
      [$buffer findITerm A] connect $gated_net
      [$buffer findITerm Y] connect $buffer_net
      set x [expr {max([$core xMin], min([$core xMax] - [$gate_buffer_master getWidth], $sum_x / [llength $members]))}]
      set y [expr {max([$core yMin], min([$core yMax] - $row_height, $sum_y / [llength $members] - $row_height / 2))}]
      $buffer setLocation $x [expr {[$core yMin] + (($y - [$core yMin]) / $row_height) * $row_height}]
      $buffer setPlacementStatus PLACED
      incr gate_buffers
    }
    incr buffered_gates
  }
  detailed_placement
  puts "cts: $buffered_gates clock gates drive their flops through $gate_buffers buffers"
}

# Detach the ungated macro clock pins. The tree builder would put every macro on one macro
# tree clocked well before the flops, so the pins are hung on the register tree afterwards.
set detached {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![dict exists $macro_clock_pins $master]} {
    continue
  }
  foreach pin [dict get $macro_clock_pins $master] {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      error "cts: [$inst getName]/$pin is not connected"
    }
    if {[behind_clock_gate $net]} {
      puts "cts: keeping [$inst getName]/$pin behind its clock gate"
      continue
    }
    set domain [clock_domain $iterm]
    if {$domain eq ""} {
      error "cts: [$inst getName]/$pin has no functional clock"
    }
    lappend detached [list $iterm $domain]
    $iterm disconnect
  }
}
puts "cts: [llength $detached] macro clock pins detached"

# Build the core_clk trunk from placed buffers. Each level splits its sinks into four
# groups of equal count and drives each from a buffer at the group's centre, so every tap
# gets a subtree of the same depth and the tree builder only works below the taps. Its
# own binary H-tree took ten levels of 20 to 29 ps over the whole core.
set trunk_taps {}
set trunk_nets {}
if {$clock_trunk_depth > 0} {
  set trunk_master [[ord::get_db] findMaster $clock_trunk_buffer]
  set mux_output [[dict get $clock_mux_of core_clk] findITerm Y]
  set trunk_root [$mux_output getNet]
  set trunk_buffers {}
  set trunk_levels {}

  # Split {x y pin} entries into four groups of equal count, across x first as the core is wide
  proc quarter {entries} {
    set entries [lsort -integer -index 0 $entries]
    set half [expr {[llength $entries] / 2}]
    set groups {}
    foreach side [list [lrange $entries 0 [expr {$half - 1}]] [lrange $entries $half end]] {
      set side [lsort -integer -index 1 $side]
      set middle [expr {[llength $side] / 2}]
      foreach group [list [lrange $side 0 [expr {$middle - 1}]] [lrange $side $middle end]] {
        if {[llength $group]} {
          lappend groups $group
        }
      }
    }
    return $groups
  }

  # Place a trunk buffer at the centre of its sinks, driven from the given net
  proc trunk_buffer {name input entries level} {
    global block core row_height trunk_master trunk_buffers trunk_levels
    set sum_x 0
    set sum_y 0
    foreach entry $entries {
      incr sum_x [lindex $entry 0]
      incr sum_y [lindex $entry 1]
    }
    set x [expr {max([$core xMin], min([$core xMax] - [$trunk_master getWidth], $sum_x / [llength $entries]))}]
    set y [expr {max([$core yMin], min([$core yMax] - $row_height, $sum_y / [llength $entries]))}]
    set buffer [odb::dbInst_create $block $trunk_master $name]
    set net [odb::dbNet_create $block $name]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $input
    [$buffer findITerm Y] connect $net
    $buffer setLocation $x [expr {[$core yMin] + (($y - [$core yMin]) / $row_height) * $row_height}]
    $buffer setPlacementStatus PLACED
    lappend trunk_buffers $buffer
    dict lappend trunk_levels $level [list $net $x $y]
    return $net
  }

  # Build one branch of the trunk and the branches below it
  proc trunk_branch {name input entries level} {
    global clock_trunk_depth trunk_nets trunk_taps
    set net [trunk_buffer $name $input $entries $level]
    if {$level == $clock_trunk_depth} {
      foreach entry $entries {
        [lindex $entry 2] connect $net
      }
      lappend trunk_taps $net
      puts "cts: $name drives [llength $entries] clock pins"
      return
    }
    lappend trunk_nets $net
    set index 0
    foreach group [quarter $entries] {
      trunk_branch ${name}_$index $net $group [expr {$level + 1}]
      incr index
    }
  }

  # Collect the sinks, clock gates apart when they get taps of their own
  set registers {}
  set gates {}
  foreach iterm [$trunk_root getITerms] {
    if {$iterm eq $mux_output || ![$iterm isInputSignal]} {
      continue
    }
    set box [[$iterm getInst] getBBox]
    set entry [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $iterm]
    if {$clock_trunk_gate_taps && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      lappend gates $entry
    } else {
      lappend registers $entry
    }
  }

  # Build the register trunk
  set index 0
  foreach group [quarter $registers] {
    trunk_branch clock_trunk_$index $trunk_root $group 1
    incr index
  }

  # Feed the clock gates from taps of their own, one level above the register taps. The
  # gates then reach their clock a few tree levels ahead of the flops, which is about the
  # delay of the gate and its buffer.
  set gate_groups [list $gates]
  for {set level 1} {$level < $clock_trunk_depth} {incr level} {
    set gate_groups [concat {*}[lmap group $gate_groups {quarter $group}]]
  }
  set index 0
  foreach group $gate_groups {
    if {![llength $group]} {
      continue
    }
    set input $trunk_root
    if {$clock_trunk_depth > 1} {
      set sum_x 0
      set sum_y 0
      foreach entry $group {
        incr sum_x [lindex $entry 0]
        incr sum_y [lindex $entry 1]
      }
      set best_distance 1e18
      foreach branch [dict get $trunk_levels [expr {$clock_trunk_depth - 1}]] {
        lassign $branch net x y
        set distance [expr {abs($x - $sum_x / [llength $group]) + abs($y - $sum_y / [llength $group])}]
        if {$distance < $best_distance} {
          set input $net
          set best_distance $distance
        }
      }
    }
    set tap [trunk_buffer clock_trunk_gates_$index $input $group $clock_trunk_depth]
    foreach entry $group {
      [lindex $entry 2] connect $tap
    }
    lappend trunk_taps $tap
    puts "cts: clock_trunk_gates_$index drives [llength $group] clock gates from [$input getName]"
    incr index
  }

  # Fix the trunk, so that the tree builder keeps it where it was placed
  detailed_placement
  foreach buffer $trunk_buffers {
    $buffer setPlacementStatus FIRM
    lassign [$buffer getLocation] x y
    puts [format "cts: %s at %.1f %.1f um" [$buffer getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  }
  puts "cts: core_clk trunk of [llength $trunk_buffers] buffers and [llength $trunk_taps] taps"
}

# Build the trees. The tree builder takes the clock gates for macros and clusters them
# over 168 um by default, which cost 170 ps in one leaf, so they get the register
# diameter. Dummy loads are left out because the inverter that the tree builder picks
# for them has no layout in the kit's LEF (CTS-0118).
set tree_nets {}
foreach port $functional_clocks {
  if {$port eq "core_clk" && [llength $trunk_taps]} {
    lappend tree_nets {*}$trunk_taps
  } else {
    lappend tree_nets [[[dict get $clock_mux_of $port] findITerm Y] getNet]
  }
}
if {$clock_gated_tree_sinks > 0 || [llength $trunk_taps]} {
  # Build a subtree below a clock gate only where the gate drives more sinks than it can
  # take alone. A gate with a small group of flops drives them directly, so that its
  # branch is as deep as an ungated leaf and the register tree needs no padding.
  set gated_trees 0
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set net [[$inst findITerm GCLK] getNet]
    if {[llength [$net getITerms]] - 1 > $clock_gated_tree_sinks} {
      lappend tree_nets $net
      incr gated_trees
    }
  }
  puts "cts: [llength $tree_nets] nets get a tree, $gated_trees of them behind clock gates"
  set tree_net_option [list -clk_nets [join [lmap net $tree_nets {$net getName}] " "]]
} else {
  set tree_net_option {}
}
set cluster_options {}
if {$clock_cluster_size > 0} {
  set cluster_options [list -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter \
    -macro_clustering_size $clock_gate_cluster_size -macro_clustering_max_diameter $clock_cluster_diameter]
}
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers {*}$tree_net_option \
  -sink_clustering_enable {*}$cluster_options {*}$clock_tree_options -repair_clock_nets -dont_use_dummy_load
progress "trees built"

# Drive each trunk from a root buffer beside its test multiplexer. The AO22x2 alone took
# 114 ps at SS into the 29 fF of the trunk and passed on a 250 ps slew. The buffer goes in
# after the tree is built, because the tree builder pads the register tree when it sees one.
set root_buffer_master [[ord::get_db] findMaster $clock_root_buffer]
foreach port $rooted_clocks {
  set mux [dict get $clock_mux_of $port]
  set mux_output [$mux findITerm Y]
  set trunk [$mux_output getNet]
  set buffer [odb::dbInst_create $block $root_buffer_master clkbuf_root_$port]
  set buffer_net [odb::dbNet_create $block clock_root_$port]
  $buffer_net setSigType CLOCK
  foreach iterm [$trunk getITerms] {
    if {$iterm ne $mux_output && [$iterm isInputSignal]} {
      $iterm connect $buffer_net
    }
  }
  [$buffer findITerm A] connect $trunk
  [$buffer findITerm Y] connect $buffer_net
  lassign [$mux getLocation] x y
  $buffer setLocation [expr {$x + [[$mux getMaster] getWidth]}] $y
  $buffer setPlacementStatus PLACED
  puts "cts: [$buffer getName] drives the $port trunk"
}

# Remove the buffers that drive a single buffer near the top of the core_clk register tree.
# The builder puts one at the root of the register tree and one halfway along each
# level-one segment, and each took about 22 ps at SS where the wire alone takes 10.
if {$clock_trim_depth > 0} {
  set trimmed 0
  set candidates {}
  foreach inst [$block getInsts] {
    if {![string match clkbuf* [$inst getName]] || [string match clkbuf_root* [$inst getName]]} {
      continue
    }
    set input [$inst findITerm A]
    set output [$inst findITerm Y]
    if {$input eq "NULL" || $output eq "NULL" || [$input getNet] eq "NULL" || [$output getNet] eq "NULL"} {
      continue
    }
    set loads {}
    foreach iterm [[$output getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1 || [[[lindex $loads 0] getMTerm] getName] ne "A"
        || ![string match clkbuf* [[[lindex $loads 0] getInst] getName]]} {
      continue
    }

    # Count the buffers between the test multiplexer and this one
    set depth 0
    set net [$input getNet]
    while {[$net getFirstOutput] ne "NULL" && [regexp {^BUF} [[[[$net getFirstOutput] getInst] getMaster] getName]]
           && $depth < 40} {
      set net [[[[$net getFirstOutput] getInst] findITerm A] getNet]
      incr depth
    }
    set top [$net getFirstOutput]
    if {$top eq "NULL" || ![string match AO22* [[[$top getInst] getMaster] getName]]
        || $top ne [[dict get $clock_mux_of core_clk] findITerm Y] || $depth > $clock_trim_depth} {
      continue
    }
    lappend candidates $inst
  }
  foreach inst $candidates {
    set input_net [[$inst findITerm A] getNet]
    set output_net [[$inst findITerm Y] getNet]
    foreach iterm [$output_net getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect $input_net
      }
    }
    puts "cts: removed [$inst getName], which drove a single buffer from [$input_net getName]"
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output_net
    incr trimmed
  }
  set clock_root_cache {}
  puts "cts: $trimmed single-fanout buffers removed from the top of the core_clk tree"
}

# Split each region buffer of the core_clk register tree in two along its longer side. The
# builder hangs up to fifteen leaf buffers on one region buffer, and the wire to the far
# leaves took about 36 ps at SS, three times the delay of the leaf itself.
if {$clock_region_split_leaves > 0} {
  set split_regions 0
  set regions {}
  set unsplit_regions {}
  foreach inst [$block getInsts] {
    if {![string match clkbuf* [$inst getName]] || [$inst findITerm Y] eq "NULL" || [[$inst findITerm Y] getNet] eq "NULL"} {
      continue
    }
    set leaves {}
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      if {![string match clkbuf* [$load getName]]} {
        set leaves {}
        break
      }
      set drives_registers 0
      foreach sink [[[$load findITerm Y] getNet] getITerms] {
        if {[[$sink getMTerm] getName] eq "CLK" && ![string match ICG* [[[$sink getInst] getMaster] getName]]} {
          set drives_registers 1
          break
        }
      }
      if {!$drives_registers} {
        set leaves {}
        break
      }
      lassign [$load getLocation] x y
      lappend leaves [list $x $y $iterm]
    }
    if {![llength $leaves] || [behind_clock_gate [[$inst findITerm A] getNet]] || "core_clk" ni [clock_roots [[$inst findITerm A] getNet]]} {
      continue
    }
    if {[llength $leaves] >= $clock_region_split_leaves} {
      lappend regions [list $inst $leaves]
    } elseif {$clock_region_at_leaves} {
      lappend unsplit_regions [list $inst $leaves]
    }
  }

  # Move each region buffer that is not split to the centre of its leaves. The builder
  # places it at its node of the H-tree, and on pass_o's placement one sat 120 um south of
  # its seven leaves in a bank-pair channel, where the shared wire made the leaf stage 88.5 ps.
  foreach region $unsplit_regions {
    lassign $region inst leaves
    set sum_x 0
    set sum_y 0
    foreach leaf $leaves {
      incr sum_x [lindex $leaf 0]
      incr sum_y [lindex $leaf 1]
    }
    set x [expr {max([$core xMin], min([$core xMax] - [[$inst getMaster] getWidth], $sum_x / [llength $leaves]))}]
    set y [expr {max([$core yMin], min([$core yMax] - $row_height, $sum_y / [llength $leaves]))}]
    $inst setLocation $x [expr {[$core yMin] + (($y - [$core yMin]) / $row_height) * $row_height}]
    $inst setPlacementStatus PLACED
  }
  foreach region $regions {
    lassign $region inst leaves
    set leaves [lsort -integer -index [longer_axis $leaves] $leaves]
    set half [expr {[llength $leaves] / 2}]
    set twin [odb::dbInst_create $block [$inst getMaster] [$inst getName]_split]
    set twin_net [odb::dbNet_create $block [[[$inst findITerm Y] getNet] getName]_split]
    $twin_net setSigType CLOCK
    [$twin findITerm A] connect [[$inst findITerm A] getNet]
    [$twin findITerm Y] connect $twin_net
    foreach {buffer group} [list $inst [lrange $leaves 0 [expr {$half - 1}]] $twin [lrange $leaves $half end]] {
      set sum_x 0
      set sum_y 0
      foreach leaf $group {
        incr sum_x [lindex $leaf 0]
        incr sum_y [lindex $leaf 1]
        if {$buffer eq $twin} {
          [lindex $leaf 2] connect $twin_net
        }
      }
      set x [expr {max([$core xMin], min([$core xMax] - [[$buffer getMaster] getWidth], $sum_x / [llength $group]))}]
      set y [expr {max([$core yMin], min([$core yMax] - $row_height, $sum_y / [llength $group]))}]
      $buffer setLocation $x [expr {[$core yMin] + (($y - [$core yMin]) / $row_height) * $row_height}]
      $buffer setPlacementStatus PLACED
    }
    incr split_regions
  }
  set clock_root_cache {}
  detailed_placement
  puts "cts: $split_regions region buffers of the core_clk register tree split in two, [llength $unsplit_regions] moved to their leaves"
}

# Rebuild the core_clk gate tree between its root and its leaves. The builder's two levels
# hung up to six bottom buffers on one first-level net over 240 um, and the wire to the far
# ones took 40 to 53 ps at SS. Each new level halves the leaves across their longer side into
# groups of at most clock_gate_tree_fanout, with a buffer at the centre of each group.
if {$clock_gate_tree_fanout > 0} {

  # Split {x y iterm} entries into the given number of groups of near equal count
  proc split_groups {entries groups} {
    if {$groups <= 1 || [llength $entries] <= 1} {
      return [list $entries]
    }
    set entries [lsort -integer -index [longer_axis $entries] $entries]
    set first_groups [expr {$groups / 2}]
    set cut [expr {int(round([llength $entries] * double($first_groups) / $groups))}]
    return [concat [split_groups [lrange $entries 0 [expr {$cut - 1}]] $first_groups] \
      [split_groups [lrange $entries $cut end] [expr {$groups - $first_groups}]]]
  }

  # Drive the entries from the input net through the given number of buffer levels
  proc gate_tree_branch {entries input levels} {
    global block core row_height clock_gate_tree_fanout gate_tree_master gate_tree_buffers
    if {$levels == 0} {
      foreach entry $entries {
        [lindex $entry 2] connect $input
      }
      return
    }
    set reach [expr {$clock_gate_tree_fanout ** $levels}]
    set groups [expr {int(ceil([llength $entries] / double($reach)))}]
    foreach group [split_groups $entries $groups] {
      set sum_x 0
      set sum_y 0
      foreach entry $group {
        incr sum_x [lindex $entry 0]
        incr sum_y [lindex $entry 1]
      }
      set name clock_gate_tree_[llength $gate_tree_buffers]
      set buffer [odb::dbInst_create $block $gate_tree_master $name]
      set net [odb::dbNet_create $block $name]
      $net setSigType CLOCK
      [$buffer findITerm A] connect $input
      [$buffer findITerm Y] connect $net
      set x [expr {max([$core xMin], min([$core xMax] - [$gate_tree_master getWidth], $sum_x / [llength $group]))}]
      set y [expr {max([$core yMin], min([$core yMax] - $row_height, $sum_y / [llength $group]))}]
      $buffer setLocation $x [expr {[$core yMin] + (($y - [$core yMin]) / $row_height) * $row_height}]
      $buffer setPlacementStatus PLACED
      lappend gate_tree_buffers $buffer
      gate_tree_branch $group $net [expr {$levels - 1}]
    }
  }

  # Give a gate that hangs on a gate-tree buffer beside other buffers a leaf buffer of its
  # own. On pass_o's placement the builder hung two gates on a bottom buffer beside its
  # leaves, and the rebuild below then found that buffer mixed and kept the builder's tree.
  set gate_leaf_master [[ord::get_db] findMaster $clock_gate_buffer]
  set own_leaves 0
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set clock_net [[$inst findITerm CLK] getNet]
    set driver [$clock_net getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]
        || [behind_clock_gate $clock_net] || "core_clk" ni [clock_roots $clock_net]} {
      continue
    }
    set beside_buffers 0
    foreach load [$clock_net getITerms] {
      if {[$load isInputSignal] && [regexp {^BUF} [[[$load getInst] getMaster] getName]]} {
        set beside_buffers 1
      }
    }
    if {!$beside_buffers} {
      continue
    }
    set leaf [odb::dbInst_create $block $gate_leaf_master clkbuf_gate_leaf_$own_leaves]
    set leaf_net [odb::dbNet_create $block clkbuf_gate_leaf_$own_leaves]
    $leaf_net setSigType CLOCK
    [$leaf findITerm A] connect $clock_net
    [$leaf findITerm Y] connect $leaf_net
    [$inst findITerm CLK] connect $leaf_net
    $leaf setLocation {*}[$inst getLocation]
    $leaf setPlacementStatus PLACED
    incr own_leaves
  }
  set clock_root_cache {}
  puts "cts: $own_leaves clock gates beside gate-tree buffers given a leaf buffer of their own"

  # Find the gate-tree leaves and the buffers between them and the gate-tree root
  set root_net [$block findNet clock_root_core_clk]
  set gate_leaves {}
  set old_buffers {}
  set tops {}
  set mixed 0
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set clock_net [[$inst findITerm CLK] getNet]
    set driver [$clock_net getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]
        || [behind_clock_gate $clock_net] || "core_clk" ni [clock_roots $clock_net]} {
      continue
    }
    set leaf [$driver getInst]
    if {[dict exists $gate_leaves [$leaf getName]]} {
      continue
    }
    foreach load [$clock_net getITerms] {
      if {[$load isInputSignal] && ([[$load getMTerm] getName] ne "CLK" || ![string match ICG* [[[$load getInst] getMaster] getName]])} {
        incr mixed
      }
    }
    set net [[$leaf findITerm A] getNet]
    set top ""
    for {set depth 0} {$depth < 40 && $net ne "NULL" && $net ne $root_net} {incr depth} {
      set upper [$net getFirstOutput]
      if {$upper eq "NULL" || ![regexp {^BUF} [[[$upper getInst] getMaster] getName]]} {
        break
      }
      set top [$upper getInst]
      if {[[$top findITerm A] getNet] ne $root_net} {
        dict set old_buffers [$top getName] $top
      }
      set net [[$top findITerm A] getNet]
    }
    if {$net ne $root_net || $top eq ""} {
      incr mixed
      continue
    }
    dict set tops [$top getName] $top
    lassign [$leaf getLocation] x y
    dict set gate_leaves [$leaf getName] [list $x $y [$leaf findITerm A]]
  }

  if {$mixed || [dict size $tops] != 1} {
    puts "cts: gate tree kept as built ($mixed mixed leaves, [dict size $tops] gate-tree roots)"
  } else {
    set gate_tree_root [lindex [dict values $tops] 0]
    set gate_tree_master [[ord::get_db] findMaster $clock_gate_buffer]
    set gate_tree_buffers {}
    set root_output [[$gate_tree_root findITerm Y] getNet]
    foreach iterm [$root_output getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm disconnect
      }
    }
    set entries [dict values $gate_leaves]
    set levels [expr {max(0, int(ceil(log([llength $entries]) / log($clock_gate_tree_fanout) - 1e-9)) - 1)}]
    gate_tree_branch $entries $root_output $levels

    # Remove the old buffers, which now drive nothing
    set removed 0
    set changed 1
    while {$changed} {
      set changed 0
      dict for {name inst} $old_buffers {
        set output [[$inst findITerm Y] getNet]
        set loads 0
        if {$output ne "NULL"} {
          foreach iterm [$output getITerms] {
            if {[$iterm isInputSignal]} {
              incr loads
            }
          }
        }
        if {$loads == 0} {
          odb::dbInst_destroy $inst
          if {$output ne "NULL"} {
            odb::dbNet_destroy $output
          }
          dict unset old_buffers $name
          incr removed
          set changed 1
        }
      }
    }
    set clock_root_cache {}
    detailed_placement
    puts "cts: gate tree rebuilt below [$gate_tree_root getName]: [llength $entries] leaves, $levels levels,\
      [llength $gate_tree_buffers] buffers added, $removed removed, [dict size $old_buffers] kept"

    # Feed each gate with a subtree of its own from the input of its leaf. The subtree puts
    # two or three stages behind the gate where a directly driven gate has one buffer, so
    # these gates landed 28 to 54 ps after the register mean at SS.
    set raised_tree_gates 0
    foreach inst [$block getInsts] {
      if {![string match ICG* [[$inst getMaster] getName]]} {
        continue
      }
      set gated_loads 0
      foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
          incr gated_loads
        }
      }
      set leaf [[[$inst findITerm CLK] getNet] getFirstOutput]
      if {$gated_loads > 0 && $leaf ne "NULL" && [dict exists $gate_leaves [[$leaf getInst] getName]]} {
        foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
          if {[$iterm isInputSignal] && [string match clkbuf_* [[$iterm getInst] getName]]} {
            [$inst findITerm CLK] connect [[[$leaf getInst] findITerm A] getNet]
            incr raised_tree_gates
            break
          }
        }
      }
    }
    puts "cts: $raised_tree_gates clock gates with a subtree fed from the input of their leaf"
  }
}

# Split each bottom buffer of the core_clk gate tree into buffers of a few leaves each. The
# builder stops the gate tree after two levels, so each bottom buffer drove up to 16 leaves
# over a quarter of the core, and the shared wire to the far leaves took 104 to 125 ps at SS.
if {$clock_gate_region_leaves > 0} {

  # Halve {x y iterm} entries across their longer side until no group exceeds the limit
  proc split_by_side {entries limit} {
    if {[llength $entries] <= $limit} {
      return [list $entries]
    }
    set entries [lsort -integer -index [longer_axis $entries] $entries]
    set half [expr {[llength $entries] / 2}]
    return [concat [split_by_side [lrange $entries 0 [expr {$half - 1}]] $limit] \
      [split_by_side [lrange $entries $half end] $limit]]
  }

  set gate_regions {}
  foreach inst [$block getInsts] {
    if {![string match clkbuf* [$inst getName]] || [$inst findITerm Y] eq "NULL" || [[$inst findITerm Y] getNet] eq "NULL"} {
      continue
    }
    set leaves {}
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      if {![string match clkbuf* [$load getName]]} {
        set leaves {}
        break
      }
      set drives_gates 0
      foreach sink [[[$load findITerm Y] getNet] getITerms] {
        if {[[$sink getMTerm] getName] eq "CLK" && [string match ICG* [[[$sink getInst] getMaster] getName]]} {
          set drives_gates 1
          break
        }
      }
      if {!$drives_gates} {
        set leaves {}
        break
      }
      lassign [$load getLocation] x y
      lappend leaves [list $x $y $iterm]
    }
    if {[llength $leaves] > $clock_gate_region_leaves && ![behind_clock_gate [[$inst findITerm A] getNet]]
        && "core_clk" in [clock_roots [[$inst findITerm A] getNet]]} {
      lappend gate_regions [list $inst $leaves]
    }
  }
  set gate_region_buffers 0
  foreach region $gate_regions {
    lassign $region inst leaves
    set index 0
    foreach group [split_by_side $leaves $clock_gate_region_leaves] {
      if {$index == 0} {
        set buffer $inst
      } else {
        set buffer [odb::dbInst_create $block [$inst getMaster] [$inst getName]_part_$index]
        set part_net [odb::dbNet_create $block [[[$inst findITerm Y] getNet] getName]_part_$index]
        $part_net setSigType CLOCK
        [$buffer findITerm A] connect [[$inst findITerm A] getNet]
        [$buffer findITerm Y] connect $part_net
        incr gate_region_buffers
      }
      set sum_x 0
      set sum_y 0
      foreach leaf $group {
        incr sum_x [lindex $leaf 0]
        incr sum_y [lindex $leaf 1]
        if {$index > 0} {
          [lindex $leaf 2] connect [[$buffer findITerm Y] getNet]
        }
      }
      set x [expr {max([$core xMin], min([$core xMax] - [[$buffer getMaster] getWidth], $sum_x / [llength $group]))}]
      set y [expr {max([$core yMin], min([$core yMax] - $row_height, $sum_y / [llength $group]))}]
      $buffer setLocation $x [expr {[$core yMin] + (($y - [$core yMin]) / $row_height) * $row_height}]
      $buffer setPlacementStatus PLACED
      incr index
    }
  }
  set clock_root_cache {}
  detailed_placement
  puts "cts: [llength $gate_regions] gate-tree buffers split, $gate_region_buffers buffers added"
}

# Route the trunk on double width and spacing
if {[llength $trunk_nets]} {
  create_ndr -name clock_trunk -spacing $clock_trunk_ndr -width $clock_trunk_ndr
  foreach net [concat $trunk_nets $trunk_taps [$block findNet clock_root_core_clk]] {
    if {$net eq "NULL"} {
      continue
    }
    assign_ndr -ndr clock_trunk -net [$net getName]
  }
}

# List the tree buffers that drive register clock pins, with the net at their input
proc leaf_buffers {} {
  set leaves {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match clkbuf* [$inst getName]]} {
      continue
    }
    set input [$inst findITerm A]
    set output [$inst findITerm Y]
    if {$input eq "NULL" || $output eq "NULL" || [$input getNet] eq "NULL" || [$output getNet] eq "NULL"} {
      continue
    }
    set drives_registers 0
    foreach load [[$output getNet] getITerms] {
      if {[[$load getMTerm] getName] eq "CLK"} {
        set drives_registers 1
        break
      }
    }
    if {!$drives_registers || [behind_clock_gate [$input getNet]]} {
      continue
    }
    lassign [$inst getLocation] x y
    lappend leaves [list [$input getNet] $x $y]
  }
  return $leaves
}

# Give each macro clock pin a buffer of its own, fed from the input of the nearest ungated
# leaf buffer of its domain. The pin then arrives about with the flops and loads the leaf's
# input net with one buffer pin, where the macro pin and its wire slowed a whole branch.
set clock_root_cache {}
set leaves [leaf_buffers]
set macro_buffer_master [[ord::get_db] findMaster $macro_clock_buffer]
set macro_buffers {}
foreach entry $detached {
  lassign $entry iterm domain
  set box [[$iterm getInst] getBBox]
  set best ""
  set best_distance 1e18
  foreach leaf $leaves {
    lassign $leaf net x y
    if {$domain ni [clock_roots $net]} {
      continue
    }
    set distance [expr {abs($x - ([$box xMin] + [$box xMax]) / 2) + abs($y - ([$box yMin] + [$box yMax]) / 2)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "cts: no $domain leaf buffer for [[$iterm getInst] getName]"
  }
  set index [llength $macro_buffers]
  set buffer [odb::dbInst_create $block $macro_buffer_master macro_clock_buffer_$index]
  set buffer_net [odb::dbNet_create $block macro_clock_$index]
  $buffer_net setSigType CLOCK
  [$buffer findITerm A] connect $best
  [$buffer findITerm Y] connect $buffer_net
  $iterm connect $buffer_net
  set pin_box [$iterm getBBox]
  $buffer setLocation [expr {max([$core xMin], [$pin_box xMin] - [$macro_buffer_master getWidth])}] \
    [expr {[$core yMin] + (([$pin_box yMin] - [$core yMin]) / $row_height) * $row_height}]
  $buffer setPlacementStatus PLACED
  lappend macro_buffers $buffer
  puts [format "cts: %s/%s on %s through %s, %.1f um away" [[$iterm getInst] getName] [[$iterm getMTerm] getName] \
    [$best getName] [$buffer getName] [expr {$best_distance / $dbu}]]
}
detailed_placement
progress "macro clock pins joined"

# Swap the lightly loaded core_clk tree buffers to the smaller flavour of the same input pin.
# BUFx12f is faster than BUFx16f below about 20 fF at SS (19.9 against 21.4 ps into 11.5 fF
# at a 20 ps input slew), and the leaves, gate buffers and upper fanout-2 stages carry 10 to
# 17 fF. The load is estimated from the pins and the net's half perimeter.
if {$clock_light_buffer ne ""} {
  set light_master [[ord::get_db] findMaster $clock_light_buffer]
  set light_buffers 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $clock_gate_buffer || ![regexp {^(clkbuf_|clock_gate_)} [$inst getName]]
        || [string match clkbuf_root* [$inst getName]]} {
      continue
    }
    set output [[$inst findITerm Y] getNet]
    if {$output eq "NULL" || "core_clk" ni [clock_roots [[$inst findITerm A] getNet]]} {
      continue
    }
    set load 0.0
    lassign [$inst getLocation] x_min y_min
    set x_max $x_min
    set y_max $y_min
    foreach iterm [$output getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      lassign [[$iterm getInst] getLocation] x y
      set x_min [expr {min($x_min, $x)}]
      set y_min [expr {min($y_min, $y)}]
      set x_max [expr {max($x_max, $x)}]
      set y_max [expr {max($y_max, $y)}]
      set master [[$iterm getInst] getMaster]
      if {[$master isBlock]} {
        set load 1e9
      } elseif {[regexp {^(BUF|ICG)} [$master getName]]} {
        set load [expr {$load + 2.3}]
      } else {
        set load [expr {$load + 0.6}]
      }
    }
    set load [expr {$load + $clock_wire_cap_per_um * ($x_max - $x_min + $y_max - $y_min) / double($dbu)}]
    if {$load < $clock_light_load_ff} {
      $inst swapMaster $light_master
      incr light_buffers
    }
  }
  puts "cts: $light_buffers core_clk tree buffers below $clock_light_load_ff fF swapped to $clock_light_buffer"
}

# Turn core_clk tree buffers into inverters where every clock pin keeps an even count of
# inversions and the estimated gain is largest. INVx11 is faster than BUFx16f at its own pin,
# but its input pin takes 6.3 fF where BUFx16f takes 2.3 fF and its edge is slower, and on
# pass_o's placement the tree gained nothing (runs/clock_tree_inverter.rst), so it is off. A
# buffer driven by the test multiplexer stays, because the multiplexer takes about 9 ps more
# into an inverter's pin.
if {$clock_inverter ne ""} {

  # Return {even odd sinks} for a clock net: the largest summed gain of the inverters below
  # it, in ps times clock pins, with the net at even or odd sense, and its clock pins
  proc inverter_plan {net} {
    global inverter_choice dbu
    set none -1e15
    set odd_allowed 1
    set sinks 0
    set children {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match ICG* $master]} {
        set odd_allowed 0
        incr sinks
        set kind keep
        set output [[$inst findITerm GCLK] getNet]
      } elseif {[regexp {^(BUF|HB)} $master]} {
        set kind [expr {[string match BUF* $master] ? "choose" : "keep"}]
        set output [[$inst findITerm Y] getNet]
      } elseif {[regexp {^(INV|CKINV)} $master]} {
        set kind invert
        set output [[$inst findITerm Y] getNet]
      } else {
        set odd_allowed 0
        incr sinks
        continue
      }
      if {$output eq "NULL"} {
        continue
      }
      lassign [inverter_plan $output] below_even below_odd below
      incr sinks $below
      lappend children [list $kind $inst $below_even $below_odd $below]
    }

    # Score each buffer against its driver's place and the clock pins that share its input
    set driver [$net getFirstOutput]
    set choosable [expr {$driver ne "NULL" && [regexp {^(BUF|INV)} [[[$driver getInst] getMaster] getName]]}]
    if {$choosable} {
      lassign [[$driver getInst] getLocation] driver_x driver_y
    }
    set even 0.0
    set odd 0.0
    foreach child $children {
      lassign $child kind inst below_even below_odd below
      if {$kind eq "choose" && !$choosable} {
        set kind keep
      }
      switch $kind {
        keep {
          set even [expr {$even + $below_even}]
          set odd [expr {$odd + $below_odd}]
        }
        invert {
          set even [expr {$even + $below_odd}]
          set odd [expr {$odd + $below_even}]
        }
        choose {
          lassign [$inst getLocation] x y
          set distance [expr {double(abs($x - $driver_x) + abs($y - $driver_y)) / $dbu}]
          set gain [expr {$below * ($::clock_inverter_gain_ps - $::clock_inverter_wire_ps_per_um * $distance)
            - $sinks * $::clock_inverter_load_ps}]
          set flip_even [expr {$below_odd + $gain}]
          set flip_odd [expr {$below_even + $gain}]
          dict set inverter_choice [$inst getName] [list [expr {$flip_even > $below_even}] [expr {$flip_odd > $below_odd}]]
          set even [expr {$even + max($below_even, $flip_even)}]
          set odd [expr {$odd + max($below_odd, $flip_odd)}]
        }
      }
    }
    if {!$odd_allowed} {
      set odd $none
    }
    return [list [expr {max($even, $none)}] [expr {max($odd, $none)}] $sinks]
  }

  # Swap the chosen buffers below a net of the given sense
  proc apply_inverter_plan {net odd} {
    global inverter_choice inverter_master inverters
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match ICG* $master]} {
        apply_inverter_plan [[$inst findITerm GCLK] getNet] $odd
      } elseif {[dict exists $inverter_choice [$inst getName]]} {
        set flip [lindex [dict get $inverter_choice [$inst getName]] $odd]
        if {$flip} {
          $inst swapMaster $inverter_master
          incr inverters
        }
        apply_inverter_plan [[$inst findITerm Y] getNet] [expr {$odd ^ $flip}]
      } elseif {[regexp {^(BUF|HB)} $master]} {
        apply_inverter_plan [[$inst findITerm Y] getNet] $odd
      } elseif {[regexp {^(INV|CKINV)} $master]} {
        apply_inverter_plan [[$inst findITerm Y] getNet] [expr {1 - $odd}]
      }
    }
  }

  set inverter_master [[ord::get_db] findMaster $clock_inverter]
  set inverter_choice {}
  set inverters 0
  set core_root [[[dict get $clock_mux_of core_clk] findITerm Y] getNet]
  lassign [inverter_plan $core_root] best_even best_odd core_sinks
  apply_inverter_plan $core_root 0
  puts [format "cts: %d of %d core_clk tree buffers swapped to %s, estimated gain %.1f ps a clock pin over %d pins" \
    $inverters [dict size $inverter_choice] $clock_inverter [expr {$best_even / $core_sinks}] $core_sinks]

  # Stop on any clock pin left inverted
  lassign [clock_sense_faults] inverted untraced
  puts "cts: [llength $inverted] inverted and [llength $untraced] untraced clock pins after the inverters"
  if {[llength $inverted]} {
    error "cts: clock pins inverted by the tree inverters: [lrange $inverted 0 9]"
  }
}

source flow/shift_clock.tcl
progress "scan clock delayed"

# Time the built trees. Port budgets count from the mean arrival, which the
# constraints can only compute once clock_tree_built is set.
set ::clock_tree_built 1
read_flow_constraints
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement

# Insert a chain of delay buffers in front of a clock pin
proc delay_clock_pin {iterm count name} {
  global block core row_height clock_delay_buffer
  set master [[ord::get_db] findMaster $clock_delay_buffer]
  lassign [[$iterm getInst] getLocation] x y
  for {set index 0} {$index < $count} {incr index} {
    set net [$iterm getNet]
    set buffer [odb::dbInst_create $block $master ${name}_[incr ::clock_delay_count]]
    set buffer_net [odb::dbNet_create $block ${name}_net_$::clock_delay_count]
    $buffer_net setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $buffer_net
    $iterm connect $buffer_net
    $buffer setLocation [expr {min($x, [$core xMax] - [$master getWidth])}] $y
    $buffer setPlacementStatus PLACED
  }
}

# Return the net that a clock pin can move up to: the input of the buffer that drives it,
# or of the two inverters above it, when a buffer or inverter drives that net too
proc raise_target {iterm} {
  set net [$iterm getNet]
  set inversions 0
  for {set stage 0} {$stage < 2} {incr stage} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^(BUF|INV)} [[[$driver getInst] getMaster] getName]]} {
      return NULL
    }
    set inversions [expr {$inversions + [string match INV* [[[$driver getInst] getMaster] getName]]}]
    set net [[[$driver getInst] findITerm A] getNet]
    if {$inversions % 2 == 0} {
      break
    }
  }
  set upper_driver [$net getFirstOutput]
  if {$inversions % 2 || $upper_driver eq "NULL" || ![regexp {^(BUF|INV)} [[[$upper_driver getInst] getMaster] getName]]} {
    return NULL
  }
  return $net
}

# Feed a clock pin from the net that raise_target gives
proc raise_clock_pin {iterm} {
  set upper_net [raise_target $iterm]
  if {$upper_net eq "NULL"} {
    return 0
  }
  $iterm connect $upper_net
  return 1
}

# Trace the flops behind each clock gate, through its buffers
set ::clock_delay_count 0
set gates {}
set gates_by_name {}
set gated_flops {}
set excluded {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict set excluded [string map {\\ {}} [$inst getName]] 1
  }
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  dict set excluded [string map {\\ {}} [$inst getName]] 1
  set flops {}
  set nets [list [[$inst findITerm GCLK] getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      if {[regexp {^(BUF|INV)} [[$load getMaster] getName]]} {
        lappend nets [[$load findITerm Y] getNet]
      } elseif {![string match ICG* [[$load getMaster] getName]] && ![[$load getMaster] isBlock]} {
        lappend flops [string map {\\ {}} [$load getName]]
      }
    }
  }
  dict set gates $inst $flops
  dict set gates_by_name [string map {\\ {}} [$inst getName]] 1
  foreach flop $flops {
    dict set gated_flops $flop 1
  }
}
set macro_sinks [lmap entry $detached {string map {\\ {}} [[[lindex $entry 0] getInst] getName]}]
set delay_step_ps 25.0

# Balance the built trees in rounds at SS, each on one timing of the whole clock, with the
# netlist changed directly so that the estimate is taken again only once a round. A clock
# left out of the rounds gets the single step below: early port registers delayed and late
# macro clock buffers moved up once.
set balance_clocks [expr {$clock_balance_rounds > 0 ? $clock_balance_clocks : {}}]
set once_clocks [lmap clock {core_clk odu_clk} {expr {$clock in $balance_clocks ? [continue] : $clock}}]
if {[llength $balance_clocks]} {
  for {set round 0} {$round < $clock_balance_rounds} {incr round} {
    set raised_gates 0
    set late_gates 0
    set raised_on {}
    set delayed_gates 0
    set raised_leaves 0
    set delayed_ports 0
    set raised_macros 0
    set delayed_macros 0
    foreach clock $balance_clocks {
      estimate_parasitics -placement
      set latencies [sink_latencies $clock ss]
      set ports [port_registers $clock ss]
      set all [dict values $latencies]
      set mean [expr {[tcl::mathop::+ {*}$all] / double([llength $all])}]
      set ungated {}
      set balanced {}
      dict for {sink latency} $latencies {
        if {![dict exists $gated_flops $sink] && ![dict exists $excluded $sink]} {
          lappend ungated $latency
        }
        if {$sink ni $macro_sinks} {
          lappend balanced $latency
        }
      }
      set ungated_mean [expr {[tcl::mathop::+ {*}$ungated] / double([llength $ungated])}]
      set balanced_mean [expr {[tcl::mathop::+ {*}$balanced] / double([llength $balanced])}]
      puts [format "cts: %s round %d, mean arrival %.1f ps at SS, ungated registers %.1f ps" $clock $round $mean $ungated_mean]

      # Bring the flops of each clock gate to the ungated mean. The builder balances the
      # average of all gated branches, and the gates' own loads differ from gate to gate. Only
      # a few late gates move up onto each net, and none onto a root net, because 90 gates
      # moved up at once loaded the shared nets of the gate tree and made every gate later.
      # Gates move up only in a round that a later round follows, since a gate moved up
      # can land early, and two moved in the last round landed 40 to 50 ps early.
      set raise_round [expr {$round < $clock_balance_rounds - 1}]
      if {$clock_gate_balance_ps > 0} {
        dict for {gate flops} $gates {
          set arrivals {}
          foreach flop $flops {
            if {[dict exists $latencies $flop]} {
              lappend arrivals [dict get $latencies $flop]
            }
          }
          if {![llength $arrivals]} {
            continue
          }
          set offset [expr {[tcl::mathop::+ {*}$arrivals] / double([llength $arrivals]) - $ungated_mean}]
          if {$offset > $clock_gate_raise_ps} {
            incr late_gates
          }
          if {$offset > $clock_gate_raise_ps && $clock_gate_raise_limit > 0 && $raise_round} {
            set upper_net [raise_target [$gate findITerm CLK]]
            if {$upper_net eq "NULL"} {
              continue
            }

            # Count the gates moved onto each net. dict incr returns the whole dictionary, which
            # had made the per-net limit compare a string and never move a gate.
            dict incr raised_on [$upper_net getName]
            if {[dict get $raised_on [$upper_net getName]] <= $clock_gate_raise_limit
                && ![string match clkbuf_root* [[[$upper_net getFirstOutput] getInst] getName]]} {
              incr raised_gates [raise_clock_pin [$gate findITerm CLK]]
            }
          } elseif {$offset < -$clock_gate_balance_ps} {
            delay_clock_pin [$gate findITerm CLK] [expr {max(1, round(-$offset / $delay_step_ps))}] gate_clock_delay
            incr delayed_gates
          }
        }
      }

      # Move the leaf buffer of a late port register one stage up. The ingress registers stand in
      # one column along the west edge, where the wire from the region buffer to their leaves
      # took about 36 ps at SS. Delay an early one on its clock pin. A port register moved to
      # the input net of its leaf hung on a long upper-level wire with a 390 ps slew.
      set leaf_inputs {}
      dict for {register latency} $ports {
        set clock_pin [[sta::sta_to_db_inst [get_cells $register]] findITerm CLK]
        if {$latency > $mean + $port_register_window_ps / 2.0 && $port_register_leaf_raise} {
          set leaf [[$clock_pin getNet] getFirstOutput]
          if {$leaf ne "NULL" && [regexp {^(BUF|INV)} [[[$leaf getInst] getMaster] getName]]} {
            set leaf_input [[$leaf getInst] findITerm A]
            if {[lsearch -exact $leaf_inputs $leaf_input] < 0} {
              lappend leaf_inputs $leaf_input
              incr raised_leaves [raise_clock_pin $leaf_input]
            }
          }
        } elseif {$latency < $mean - $port_register_window_ps && ![dict exists $gates_by_name $register]} {
          delay_clock_pin $clock_pin 1 port_clock_delay
          incr delayed_ports
        }
      }

      # Feed a macro clock buffer one stage further up when its pin is later than the planned
      # offset, and delay it when the pin is earlier than the widest offset. An early macro
      # clock costs hold on every macro input at FF.
      foreach entry $detached {
        lassign $entry iterm domain
        set sink [string map {\\ {}} [[$iterm getInst] getName]]
        if {$domain ne $clock || ![dict exists $latencies $sink]} {
          continue
        }
        set offset [expr {[dict get $latencies $sink] - $balanced_mean}]
        set macro_buffer_input [[[[$iterm getNet] getFirstOutput] getInst] findITerm A]
        if {$offset > -$macro_clock_offset_ps} {
          incr raised_macros [raise_clock_pin $macro_buffer_input]
        } elseif {$macro_clock_offset_max_ps > 0 && $offset < -$macro_clock_offset_max_ps} {
          set target [expr {($macro_clock_offset_ps + $macro_clock_offset_max_ps) / 2.0}]
          delay_clock_pin $macro_buffer_input [expr {max(1, round((-$offset - $target) / $delay_step_ps))}] macro_clock_delay
          incr delayed_macros
        }
      }
    }
    detailed_placement
    puts "cts: round $round found $late_gates clock gates later than $clock_gate_raise_ps ps"
    puts "cts: round $round moved $raised_gates clock gates, $raised_leaves port register leaves and $raised_macros macro\
      buffers one stage up, and delayed $delayed_gates clock gates, $delayed_ports port registers and $delayed_macros macro buffers"
  }
  estimate_parasitics -placement
}
if {[llength $once_clocks]} {

  # Delay the ungated register tree of a clock whose gated flops arrive later, with a chain in
  # front of the tree's root buffer. On odu_clk 542 of the 601 registers sit behind the skid
  # and output gates, about 90 ps after the ungated ones, and the macro clock buffers hang on
  # the ungated tree, so they move with it.
  if {$clock_ungated_delay} {
    foreach clock $once_clocks {
      estimate_parasitics -placement
      set gated {}
      set ungated {}
      set ungated_sink ""
      dict for {sink latency} [sink_latencies $clock ss] {
        if {[dict exists $excluded $sink]} {
          continue
        }
        if {[dict exists $gated_flops $sink]} {
          lappend gated $latency
        } else {
          lappend ungated $latency
          set ungated_sink $sink
        }
      }
      if {![llength $gated] || ![llength $ungated]} {
        continue
      }
      set gap [expr {[tcl::mathop::+ {*}$gated] / double([llength $gated]) - [tcl::mathop::+ {*}$ungated] / double([llength $ungated])}]
      set count [expr {int(round($gap / $delay_step_ps))}]
      if {$gap < $clock_gate_balance_ps || $count < 1} {
        puts [format "cts: %s ungated registers %.1f ps from the gated ones, not delayed" $clock $gap]
        continue
      }

      # Walk up from an ungated register to the buffer that the root buffer drives
      set register [$block findInst $ungated_sink]
      if {$register eq "NULL"} {
        set register [$block findInst [string map {[ \\[ ] \\]} $ungated_sink]]
      }
      set net [[$register findITerm CLK] getNet]
      set tree_root ""
      for {set depth 0} {$depth < 40 && $net ne "NULL"} {incr depth} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
          break
        }
        set upper_net [[[$driver getInst] findITerm A] getNet]
        if {[$upper_net getName] eq "clock_root_$clock"} {
          set tree_root [$driver getInst]
          break
        }
        set net $upper_net
      }
      if {$tree_root eq ""} {
        error "cts: no register tree root found for $clock above $ungated_sink"
      }
      delay_clock_pin [$tree_root findITerm A] $count register_tree_delay
      puts [format "cts: %s ungated registers %.1f ps before the gated ones, %d delay buffers before %s" \
        $clock $gap $count [$tree_root getName]]
    }
    detailed_placement
  }

  # Pull early port registers towards their clock's mean arrival at SS with a delay buffer
  # on the clock pin. A late one is left on its leaf. Moved to the input net of its leaf
  # buffer, it hung on a long upper-level wire with a 390 ps slew and arrived later still.
  # A clock gate is left alone, because a delay on its clock pin moves all of its flops too.
  set moved 0
  foreach clock $once_clocks {
    estimate_parasitics -placement
    set latencies [dict values [sink_latencies $clock ss]]
    set mean [expr {[tcl::mathop::+ {*}$latencies] / double([llength $latencies])}]
    dict for {register latency} [port_registers $clock ss] {
      if {$latency < $mean - $port_register_window_ps && ![dict exists $gates_by_name $register]} {
        insert_buffer -buffer_cell $clock_delay_buffer -load_pins [get_pins $register/CLK] \
          -buffer_name port_clock_delay -net_name port_clock_delay_net
        incr moved
      }
    }
    puts [format "cts: %s mean arrival %.1f ps at SS" $clock $mean]
  }
  puts "cts: $moved port registers moved towards the mean arrival"
  estimate_parasitics -placement

  # Feed a macro clock buffer one stage further up the tree when its pin arrives later
  # than the planned offset
  set raised 0
  foreach clock $once_clocks {
    estimate_parasitics -placement
    set latencies [sink_latencies $clock ss]
    set balanced {}
    set macro_sinks [lmap entry $detached {string map {\\ {}} [[[lindex $entry 0] getInst] getName]}]
    dict for {sink latency} $latencies {
      if {$sink ni $macro_sinks} {
        lappend balanced $latency
      }
    }
    set mean [expr {[tcl::mathop::+ {*}$balanced] / double([llength $balanced])}]
    foreach entry $detached {
      lassign $entry iterm domain
      set sink [string map {\\ {}} [[$iterm getInst] getName]]
      if {$domain ne $clock || ![dict exists $latencies $sink]} {
        continue
      }
      set offset [expr {[dict get $latencies $sink] - $mean}]
      set buffer_input [[[[$iterm getNet] getFirstOutput] getInst] findITerm A]
      set upstream [[$buffer_input getNet] getFirstOutput]
      if {$offset > -$macro_clock_offset_ps && $upstream ne "NULL" && [regexp {^BUF} [[[$upstream getInst] getMaster] getName]]} {
        $buffer_input connect [[[$upstream getInst] findITerm A] getNet]
        incr raised
      }
    }
  }
  puts "cts: $raised macro clock buffers moved one stage up"
  estimate_parasitics -placement
}

# Stop on a clock pin that the balancing left behind an odd count of inverters
lassign [clock_sense_faults] inverted untraced
puts "cts: [llength $inverted] inverted and [llength $untraced] untraced clock pins after balancing"
if {[llength $inverted]} {
  error "cts: clock pins inverted after balancing: [lrange $inverted 0 9]"
}

report_slack_summary cts $report_dir/cts_timing_before_repair.txt

# Repair slew and capacitance after the tree, which swaps and moves the clock gates that
# the scan enable tree of placement was built for
repair_design
repair_test_nets $test_net_margin_percent
estimate_parasitics -placement
progress "design repair done"

# Repair setup at SS, then hold at FF with a margin for the flat extraction
# at sign-off. The hold buffers are capped to stay near their area budget.
if {$::env(REPAIR_TIMING)} {
  repair_timing -setup -setup_margin $setup_margin_ps -repair_tns $repair_tns_percent \
    -max_iterations $repair_max_iterations
  progress "setup repair done"
}
# Stopping at the cap (RSZ-0060) keeps the database, so that the hold report can show
# which share ran over.
if {[catch {repair_timing -hold -hold_margin $hold_margin_ps -max_buffer_percent $hold_buffer_percent} message]} {
  puts "cts: WARNING hold repair stopped: $message"
}
progress "hold repair done"

# Legalize the new buffers and tie them to the supplies
detailed_placement
global_connect
check_placement -verbose
estimate_parasitics -placement
report_slack_summary cts $report_dir/cts_timing.txt
report_clock_latency -clocks [get_clocks $functional_clocks] > $report_dir/cts_latency.txt

# Save
write_db $build_dir/6_cts.odb
puts "cts: wrote $build_dir/6_cts.odb"
