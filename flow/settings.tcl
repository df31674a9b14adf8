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

# Read the functional constraints. The flow frees the scan enable, so that repair buffers
# its net to every scan flop, which a constant net never gets, and so that the chains get
# hold repair. Sign-off holds it at 0 in func and 1 in shift, so no mode times a path from
# it. The hand-off views keep it constant.
proc read_flow_constraints {{free_scan_enable 1}} {
  read_sdc $::functional_sdc
  if {$free_scan_enable} {
    unset_case_analysis [get_ports $::scan_enable_port]
    set_false_path -from [get_ports $::scan_enable_port]
  }
}

# Read the timing views of the given corners (ss, tt, ff) and the functional constraints
proc read_timing_views {corners {free_scan_enable 1}} {
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib [concat [cell_liberty [string toupper $corner] {LVT RVT SLVT}] [macro_liberty]] {
      read_liberty -corner $corner $lib
    }
  }
  read_flow_constraints $free_scan_enable
  source flow/layer_rc.tcl
  set_routing_layers -signal [join $::signal_layers -] -clock [join $::clock_layers -]
  set_dont_use $::dont_use_cells
}
set functional_sdc constraints/func.sdc
set shift_sdc constraints/shift.sdc

# Synthesis
set clock_period_ps 1000
set synth_flavours {LVT RVT}
set flop_flavour LVT
set tie_cells {TIEHIx1_ASAP7_75t_L H TIELOx1_ASAP7_75t_L L}
# Synthesis maps every constant to one tie cell of each kind; the floorplan gives each
# load its own tie cell at most this far away (um), since one TIEHI drove 521 pins and
# a 17 ns transition on pass_g.
set tie_separation 1.0
set buffer_cell {BUFx2_ASAP7_75t_L A Y}
set abc_driver BUFx2_ASAP7_75t_R
set abc_load_ff 3.898
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DHL* DLL*}

# Scan
set scan_flop_map {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set scan_exempt_masters {DFFASRHQNx1}
set scan_chain_count 16
# At most 2,000 flops a chain: about 27,000 scan flops at 24 clients on 16 chains
# (Implementation, Corrected size)
set scan_chain_max_length 2000
set scan_enable_port dft_se
set scan_in_port dft_si
set scan_out_port dft_so
set functional_clocks {core_clk odu_clk reg_clk}

# Floorplan
set site_name asap7sc7p5t
set core_utilization 0.52
set cell_area_allowance 1.15
set core_margin 3.24
# Die of the RTL freeze (pass_i): the frozen cells and macros at 52% utilization and 1.6:1, with
# the core on the 0.270 um row and 0.054 um site grid
set frozen_die_size {357.264 223.290}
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
# VDD and VSS alternate every 3.125 um on M8, so that four straps of each net cross every
# 28 um register file
set m8_pitch 6.25
# Seven M9 straps of 2 um, the deck's widest, under each bump column, because the south
# rows' VSS current runs up to 47 um on M9 to the first VSS bump row
set m9_width 2.0
set m9_cluster_straps 7
set m9_cluster_pitch 3.2
set bump_pitch 50.0
set bump_offset 25.0
set bump_width 16.0
set core_strap_width 0.12
set core_strap_pitch 5.4
set macro_strap_width 0.12
set macro_strap_pitch 5.4
set regfile_master fakeregfile_64x64
# Register-file straps as wide as the M5 width grid allows under the deck's 0.48 um limit.
# Widening them from 0.12 um took 4.7 mV off the VSS drop at the bottom register files.
set regfile_strap_width 0.408
set regfile_strap_pitch 2.16
set regfile_strap_offset 0.48
# Cut pitch of the grid's M5 to M8 via stacks: 32 nm cuts with the deck's 45 nm V6 spacing
set stack_cut_pitch {0.078 0.078}
# Cut rows of each stack: pdngen's full stack under a 1.6 um strap draws M6 pads 1.5 um wide,
# past the deck's widest M6 (287 M6.W.2 markers on pass_g); seven rows give 0.52 um pads.
set stack_max_rows 7
set m8_resistance 8.4e-3
set m9_resistance 8.9e-3

# Placement
set signal_layers {M2 M7}
set clock_layers {M4 M7}
set power_layers {M8 M9}
set place_density 0.55
set place_timing_driven 1
set repair_tns_percent 20
set repair_max_iterations 300
set placed_utilization_range {0.45 0.53}
set setup_margin_ps 0
set slow_corner SS
set fast_corner FF

# Clock tree
set clock_wire_layer M5
set rooted_clocks {core_clk odu_clk}
set macro_clock_pins {fakeram_256x128 {clk} fakeram7_256x32 {clk} fakeregfile_64x64 {wclk rclk}}
set hold_margin_ps 10
set hold_buffer_percent 20
set port_register_window_ps 25
# Hold buffers of the shift repair, as a share of all cells
set shift_hold_buffer_percent 1
set port_groups {
  core_clk {inputs {ing_valid ing_sop ing_eop ing_empty* ing_client* ing_data*} outputs {ing_crd_*}}
  odu_clk {inputs {egr_ready egr_ramp_tick} outputs {egr_valid egr_sof egr_data* egr_tag* egr_cm*}}
  reg_clk {inputs {cfg_req cfg_write cfg_addr* cfg_wdata*} outputs {cfg_ack cfg_rdata*}}
}

# Routing
set layer_adjustments {M2 0.5 M3 0.35 M4 0.25 M5 0.15 M6 0.1 M7 0.1}
set congestion_iterations 15
set antenna_iterations 5
set route_end_iteration 64

# Finishing
# Fill each threshold voltage with its own masters, because the placer fills a gap
# only with cells of the implant of its neighbours (DPL-0050)
set fill_cells {}
foreach vt {L R SL} {
  foreach base {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fill_cells ${base}_ASAP7_75t_$vt
  }
}
set cell_gds_files [list \
  $platform_dir/gds/asap7sc7p5t_28_L_220121a.gds \
  $platform_dir/gds/asap7sc7p5t_28_R_220121a.gds \
  $platform_dir/gds/asap7sc7p5t_28_SL_220121a.gds]
set empty_gds_cells {fakeram.*|fakeregfile.*}

# Write the worst and total slack of every functional clock, setup at SS and hold at FF
proc report_slack_summary {stage file} {
  set handle [open $file w]
  foreach clock $::functional_clocks {
    foreach {side corner} {max ss min ff} {
      set ends [find_timing_paths -path_delay $side -corner $corner \
        -to [get_clocks $clock] -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint]
      set worst 1e9
      set total 0.0
      foreach path_end $ends {
        set slack [sta::time_sta_ui [$path_end slack]]
        set worst [expr {min($worst, $slack)}]
        if {$slack < 0} {
          set total [expr {$total + $slack}]
        }
      }
      set worst [expr {[llength $ends] ? [format %.1f $worst] : "none"}]
      set line [format "%-8s %-5s %-3s WNS %8s ps  TNS %10.1f ps  endpoints %d" \
        $clock [expr {$side eq "max" ? "setup" : "hold"}] $corner $worst $total [llength $ends]]
      puts "$stage: $line"
      puts $handle $line
    }
  }
  close $handle
}

# Clock queries, with the timing views and constraints loaded

# Return {name latency} of every clock sink at the end of a path, capture or launch side.
# Capture latencies come from hold paths and launch latencies from setup paths, so that
# both sides carry the late derate.
proc sink_latencies {clock corner} {
  set latencies {}
  foreach path_end [find_timing_paths -path_delay min -corner $corner -to [get_clocks $clock] \
                      -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set pin [get_full_name [$path_end pin]]
    if {[string first / $pin] < 0} {
      continue
    }
    dict set latencies [file dirname $pin] [sta::time_sta_ui [$path_end target_clk_delay]]
  }
  return $latencies
}

# Return the registers that capture from or launch to the given ports, with their latency
proc port_registers {clock corner} {
  set inputs [get_ports -quiet [ports_matching [dict get $::port_groups $clock inputs]]]
  set outputs [get_ports -quiet [ports_matching [dict get $::port_groups $clock outputs]]]
  set registers {}
  if {[llength $inputs]} {
    foreach path_end [find_timing_paths -path_delay min -corner $corner -from $inputs -to [get_clocks $clock] \
                        -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
      set pin [get_full_name [$path_end pin]]
      dict set registers [file dirname $pin] [sta::time_sta_ui [$path_end target_clk_delay]]
    }
  }
  if {[llength $outputs]} {
    foreach path_end [find_timing_paths -path_delay max -corner $corner -from [get_clocks $clock] -to $outputs \
                        -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
      set pin [get_full_name [lindex [[$path_end path] pins] end]]
      if {[string first / $pin] < 0} {
        continue
      }
      dict set registers [file dirname $pin] [sta::time_sta_ui [$path_end source_clk_latency]]
    }
  }
  return $registers
}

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

# Return the functional clocks of the flops that launch into a net within a few gates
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

# Return the scan flops whose D input a net reaches within a few gates, or "other" for
# any other load. Scan inputs do not count, so the answer holds after stitching too.
proc downstream_flops {net depth} {
  set found {}
  if {[llength [$net getBTerms]]} {
    lappend found other
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[string match SDFH* [$master getName]]} {
      if {[[$iterm getMTerm] getName] eq "D"} {
        lappend found $inst
      } elseif {[[$iterm getMTerm] getName] ne "SI"} {
        lappend found other
      }
      continue
    }
    if {[$master isBlock] || $depth >= 4} {
      lappend found other
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend found {*}[downstream_flops [$output getNet] [expr {$depth + 1}]]
      }
    }
  }
  return [lsort -unique $found]
}

# Find the synchronizers among the scan flops. A first stage is fed from a flop of another
# domain, and its second stage is the only flop that the first stage feeds. Returns a dict
# of every scan flop fed from another domain, with its second stage or an empty string.
proc synchronizer_stages {} {
  set stages {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    set domain [clock_domain [$inst findITerm CLK]]
    set foreign 0
    foreach source [launching_domains [[$inst findITerm D] getNet] 0] {
      if {$source ne "" && $source ne $domain} {
        set foreign 1
      }
    }
    if {!$foreign} {
      continue
    }
    set second ""
    set reached [lsearch -all -inline -not -exact [downstream_flops [[$inst findITerm QN] getNet] 0] $inst]
    if {[llength $reached] == 1 && $reached ne "other" && [clock_domain [$reached findITerm CLK]] eq $domain} {
      set second $reached
    }
    dict set stages $inst $second
  }
  return $stages
}

# Return the flops of other domains that launch into the D input of a flop within a few gates
proc crossing_launchers {inst} {
  set domain [clock_domain [$inst findITerm CLK]]
  set launchers {}
  set nets [list [[$inst findITerm D] getNet]]
  for {set depth 0} {$depth <= 4 && [llength $nets]} {incr depth} {
    set next_nets {}
    foreach net $nets {
      set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
      if {$driver eq "NULL"} {
        continue
      }
      set source [$driver getInst]
      set master [$source getMaster]
      set clock_pin [$source findITerm CLK]
      if {$clock_pin ne "NULL" && ![string match ICG* [$master getName]]} {
        if {[clock_domain $clock_pin] ne $domain} {
          lappend launchers $source
        }
      } elseif {![$master isBlock]} {
        foreach input [$source getITerms] {
          if {[$input isInputSignal]} {
            lappend next_nets [$input getNet]
          }
        }
      }
    }
    set nets $next_nets
  }
  return [lsort -unique $launchers]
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

  # Constraints are kept in the database, so clear those of an earlier stage first
  clear_io_pin_constraints
  set_io_pin_constraint -pin_names [ports_matching [dict get $::pin_sides west]] -region left:*
  set_io_pin_constraint -pin_names [ports_matching [dict get $::pin_sides east]] -region right:*
  set_io_pin_constraint -pin_names [ports_matching [dict get $::pin_sides north]] \
    -region top:[format %.3f [expr {$bank_row_end + 2.0}]]-[format %.3f [expr {$die_width - 1.0}]]
  set_io_pin_constraint -pin_names [ports_matching $south] -region bottom:*
  set_io_pin_constraint -pin_names core_clk \
    -region bottom:[format %.3f [expr {$centre - $window / 2}]]-[format %.3f [expr {$centre + $window / 2}]]
}

# Give each net that bears the name of a cell a name of its own. The timer takes the SPEF
# node "name:N" of such a net for pin N of the cell and drops it (STA-1652, eleven port
# register clock nets of pass_l, 1,001 nodes of the gated-clock trees in pass_s's route).
proc rename_nets_apart_from_cells {} {
  set block [ord::get_db_block]
  set renamed 0
  foreach net [$block getNets] {
    set name [$net getName]
    if {[$block findInst $name] ne "NULL"} {
      set new ${name}_net
      for {set index 1} {[$block findNet $new] ne "NULL"} {incr index} {
        set new ${name}_net$index
      }
      $net rename $new
      incr renamed
    }
  }
  return $renamed
}
