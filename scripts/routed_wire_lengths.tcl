# Routed wire length by layer
#
# Writes one line a routed net: name, via count, then layer and length in database units.
# DB names the routed database and OUT the file to write.
read_db $::env(DB)
set block [ord::get_db_block]
set out [open $::env(OUT) w]
set decoder [odb::dbWireDecoder]
set count 0

# Walk each wire, adding the segments between consecutive points on one layer
foreach net [$block getNets] {
  if {[$net isSpecial] || [set wire [$net getWire]] eq "NULL"} {
    continue
  }
  set lengths {}
  set vias 0
  set previous {}
  $decoder begin $wire
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT]} {
      set previous {}
    } elseif {$opcode in [list $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA]} {
      incr vias
    } elseif {$opcode in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
      set layer [[$decoder getLayer] getName]
      lassign [$decoder getPoint] x y
      if {[llength $previous] && [lindex $previous 2] eq $layer} {
        dict incr lengths $layer [expr {abs($x - [lindex $previous 0]) + abs($y - [lindex $previous 1])}]
      }
      set previous [list $x $y $layer]
    }
  }
  puts $out "[$net getName] $vias $lengths"
  incr count
}
close $out
if {$count == 0} {
  error "routed_wire_lengths: no routed net in $::env(DB)"
}
puts "routed_wire_lengths: $count nets written to $::env(OUT)"
