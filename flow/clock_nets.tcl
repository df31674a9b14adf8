# Clock net helpers shared by the tree and global-route stages

# Whether a clock net lies behind a clock gate: its drivers are followed up through
# buffers and inverters until a gate (1) or anything else (0) drives it.
proc behind_clock_gate {net} {
  for {set depth 0} {$depth < 40} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return 0
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      return 1
    }
    if {![regexp {^(BUF|INV|CKINV)} $master]} {
      return 0
    }
    set net [[$inst findITerm A] getNet]
  }
  error "clock net [$net getName] is deeper than 40 buffers"
}

# Return {port inversions} for each clock port above a net, with the inversions counted
# modulo 2 through buffers, inverters, clock gates and test clock multiplexers. A cell of
# any other kind gives {untraced 0}. A multiplexer's select inputs reach no clock port and
# are dropped. Answers are kept per net in clock_sense_cache.
set clock_sense_cache {}
set clock_sense_ports [concat $functional_clocks scan_clk]
proc clock_sense {net {depth 0}} {
  if {$net eq "NULL"} {
    return {}
  }
  if {$depth > 60} {
    return {{untraced 0}}
  }
  set key [$net getId]
  if {[dict exists $::clock_sense_cache $key]} {
    return [dict get $::clock_sense_cache $key]
  }
  set senses {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      lappend senses [list [$bterm getName] 0]
    }
  }
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      lappend senses {*}[clock_sense [[$inst findITerm CLK] getNet] [expr {$depth + 1}]]
    } elseif {[regexp {^(BUF|HB)} $master]} {
      lappend senses {*}[clock_sense [[$inst findITerm A] getNet] [expr {$depth + 1}]]
    } elseif {[regexp {^(INV|CKINV)} $master]} {
      foreach sense [clock_sense [[$inst findITerm A] getNet] [expr {$depth + 1}]] {
        lassign $sense port inversions
        lappend senses [list $port [expr {1 - $inversions}]]
      }
    } elseif {[string match AO22* $master]} {
      foreach input [$inst getITerms] {
        if {![$input isInputSignal]} {
          continue
        }
        foreach sense [clock_sense [$input getNet] [expr {$depth + 1}]] {
          if {[lindex $sense 0] in $::clock_sense_ports} {
            lappend senses $sense
          }
        }
      }
    } else {
      lappend senses {untraced 0}
    }
  }
  set senses [lsort -unique $senses]
  dict set ::clock_sense_cache $key $senses
  return $senses
}

# Return {inverted untraced}: the clock pins of registers, macros and clock gates that see an
# odd count of inversions from a clock port, and those whose path passes another kind of cell
proc clock_sense_faults {} {
  set ::clock_sense_cache {}
  set inverted {}
  set untraced {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set macro_pins [expr {[dict exists $::macro_clock_pins [$master getName]] ? [dict get $::macro_clock_pins [$master getName]] : {}}]
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {![$iterm isInputSignal] || ([[$iterm getMTerm] getSigType] ne "CLOCK" && $pin ni $macro_pins)} {
        continue
      }
      set senses [clock_sense [$iterm getNet]]
      set name "[string map {\\ {}} [$inst getName]]/$pin"
      foreach sense $senses {
        lassign $sense port inversions
        if {$port eq "untraced"} {
          lappend untraced $name
        } elseif {$port in $::clock_sense_ports && $inversions} {
          lappend inverted $name
        }
      }
    }
  }
  return [list [lsort -unique $inverted] [lsort -unique $untraced]]
}
