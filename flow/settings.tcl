# Flow settings

# Design and run
set design_top safranbolu_ofs
set build_dir $::env(BUILD_DIR)
set thread_count $::env(THREADS)
set report_dir $build_dir/reports

# Kit views
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set kit_dir $::env(KIT_DIR)
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
  $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set macro_masters {fakeram_256x128 fakeram7_256x32 fakeregfile_64x64}
set macro_lefs {}
foreach macro $macro_masters {
  lappend macro_lefs $platform_dir/lef/$macro.lef
}

# List the standard-cell Liberty of one corner (SS, TT or FF) and flavours (LVT, RVT, SLVT)
proc cell_liberty {corner flavours} {
  set files {}
  foreach vt $flavours {
    foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123} {
      lappend files $::kit_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${date}.lib
    }
  }
  return $files
}

# The macros have a typical view only, so every corner reads the same file.
proc macro_liberty {} {
  set files {}
  foreach macro $::macro_masters {
    lappend files $::platform_dir/lib/NLDM/$macro.lib
  }
  return $files
}

# Synthesis
set clock_period_ps 1000
set synth_flavours {LVT RVT}
set flop_flavour LVT
set tie_cells {TIEHIx1_ASAP7_75t_L H TIELOx1_ASAP7_75t_L L}
set buffer_cell {BUFx2_ASAP7_75t_L A Y}
set abc_driver BUFx2_ASAP7_75t_R
set abc_load_ff 3.898
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DHL* DLL*}

# Scan
set scan_flop_map {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set scan_exempt_masters {DFFASRHQNx1}
set scan_chain_count 16
set scan_chain_max_length 1000
set scan_enable_port dft_se
set scan_in_port dft_si
set scan_out_port dft_so
set functional_clocks {core_clk odu_clk reg_clk}

# Floorplan
set site_name asap7sc7p5t
set core_utilization 0.52
set cell_area_allowance 1.15
set die_aspect 1.6
set core_margin 3.24
set channel_width 18.0
set macro_halo 1.0
set mouth_depth 8.0
set egress_east_gap 24.0
set context_center 0.58
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25
set core_clock_window 10.0
set pin_sides {
  west  {ing_* core_rst_n}
  east  {egr_* odu_clk odu_rst_n}
  north {cfg_* reg_clk reg_rst_n}
  south {dft_* scan_clk core_clk}
}
set pin_layer_horizontal M4
set pin_layer_vertical M5

# Power grid
set rail_width 0.018
set mesh_width 1.6
set m8_pitch 25.0
set m9_pitch 50.0
set bump_pitch 50.0
set bump_offset 25.0
set bump_width 16.0
set core_strap_width 0.12
set core_strap_pitch 10.8
set macro_strap_width 0.12
set macro_strap_pitch 5.4
set m8_resistance 8.4e-3
set m9_resistance 8.9e-3

# Placement
set signal_layers {M2 M7}
set clock_layers {M4 M7}
set power_layers {M8 M9}
set place_density 0.62
set place_timing_driven 0
set repair_tns_percent 20
set repair_max_iterations 300
set placed_utilization_range {0.45 0.53}
set setup_margin_ps 0
set slow_corner SS
set fast_corner FF

# Netlist queries

# Return the top ports that drive a net through buffers, clock gates and test
# multiplexers. Answers are kept per net, because every sink of a tree asks again.
set clock_root_cache {}
proc clock_roots {net {depth 0}} {
  if {$net eq "NULL" || $depth > 40} {
    return {}
  }
  set key [$net getId]
  if {[dict exists $::clock_root_cache $key]} {
    return [dict get $::clock_root_cache $key]
  }
  set roots {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      lappend roots [$bterm getName]
    }
  }
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      lappend roots {*}[clock_roots [[$inst findITerm CLK] getNet] [expr {$depth + 1}]]
    } elseif {![string match *DFF* $master] && ![string match SDF* $master] && ![[$inst getMaster] isBlock]} {
      foreach input [$inst getITerms] {
        if {[$input isInputSignal]} {
          lappend roots {*}[clock_roots [$input getNet] [expr {$depth + 1}]]
        }
      }
    }
  }
  set roots [lsort -unique $roots]
  dict set ::clock_root_cache $key $roots
  return $roots
}

# Return the functional clock (core_clk, odu_clk or reg_clk) of a clock pin, or an empty string
proc clock_domain {iterm} {
  set domains {}
  foreach root [clock_roots [$iterm getNet]] {
    if {$root in $::functional_clocks} {
      lappend domains $root
    }
  }
  if {[llength $domains] > 1} {
    error "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] is clocked by $domains"
  }
  return [lindex $domains 0]
}

# Return the ports whose names match any of the patterns
proc ports_matching {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
      }
    }
  }
  return [lsort -unique $names]
}

# Constrain every port to its side. North pins sit east of the bank row, and core_clk
# enters below the die centre so that its trunk reaches both ends within the insertion cap.
proc constrain_pins {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die_width [expr {double([[$block getDieArea] xMax]) / $dbu}]
  set bank_row_end 0.0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
      set bank_row_end [expr {max($bank_row_end, double([[$inst getBBox] xMax]) / $dbu)}]
    }
  }
  set centre [expr {$die_width / 2}]
  set window $::core_clock_window
  set south [lsearch -all -inline -not [dict get $::pin_sides south] core_clk]
  set_io_pin_constraint -pin_names [ports_matching [dict get $::pin_sides west]] -region left:*
  set_io_pin_constraint -pin_names [ports_matching [dict get $::pin_sides east]] -region right:*
  set_io_pin_constraint -pin_names [ports_matching [dict get $::pin_sides north]] \
    -region top:[format %.3f [expr {$bank_row_end + 2.0}]]-[format %.3f [expr {$die_width - 1.0}]]
  set_io_pin_constraint -pin_names [ports_matching $south] -region bottom:*
  set_io_pin_constraint -pin_names core_clk \
    -region bottom:[format %.3f [expr {$centre - $window / 2}]]-[format %.3f [expr {$centre + $window / 2}]]
}
