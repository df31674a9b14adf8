# Helpers for the routed design

# Extract a database in a session of its own, which must never write a database after it
proc extract_in_session {db spef} {
  set openroad [expr {[info exists ::env(OPENROAD)] ? $::env(OPENROAD) : "openroad"}]
  exec env EXTRACT_DB=$db EXTRACT_SPEF=$spef $openroad -no_init -no_splash -exit \
    -threads $::thread_count flow/extract.tcl >@ stdout 2>@ stderr
}

# Outline and pin shapes of a master, to tell cells that can swap in place
proc master_shapes {master} {
  set shapes [list [$master getWidth] [$master getHeight]]
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend shapes [list [$mterm getName] [[$box getTechLayer] getName] \
          [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return [lsort $shapes]
}
