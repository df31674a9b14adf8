# Synthesis
source flow/settings.tcl

set n_clients $::env(N_CLIENTS)
set rtl_files $::env(RTL_FILES)
set netlist $build_dir/1_synth.v
puts "synth: $design_top, N_CLIENTS=$n_clients, [llength $rtl_files] source files"

# Read kit cells and macros as black boxes
set slow_logic [cell_liberty SS $synth_flavours]
foreach lib [concat $slow_logic [cell_liberty SS SLVT] [macro_liberty]] {
  yosys read_liberty -lib -overwrite $lib
}

# Elaborate
set parameter_args {}
if {$n_clients ne ""} {
  set parameter_args [list -G N_CLIENTS=$n_clients]
}
# Elaborate on one thread. With four, two syntheses of the same sources on one machine
# gave 146,960 and 146,851 cells, and with one, two gave the same netlist (147,074).
yosys read_slang --threads 1 --top $design_top {*}$parameter_args {*}$rtl_files
yosys hierarchy -check -top $design_top

# Drop assertions, which the bench checks and the netlist must not carry
yosys chformal -remove

# Convert processes
yosys proc

# Map register arrays to flops
# The memory passes of synth widen arrays and take read registers into the read ports,
# and the flops that come back from them lose the names of the RTL's registers.
yosys memory_collect
yosys memory_map

# Split and mark every register's own output net, which opt_clean then prefers when it
# picks one name among aliases. Without the mark it takes a single-bit alias or the name
# that sorts first, often a net of the top that only passes the value on (client_fill for
# the reader's fill). Only a single-bit output port still wins (egr_sof). The split nets
# also keep the fsm pass from recoding fetch_last and window_limit, which stay binary.
set register_cells {}
foreach type {$dff $dffe $adff $adffe $sdff $sdffe $sdffce $aldff $aldffe $dffsr $dffsre $dlatch $adlatch} {
  lappend register_cells t:$type
  if {[llength $register_cells] > 1} {
    lappend register_cells %u
  }
}
yosys splitnets {*}$register_cells {%co:+[Q]} {w:*} %i
yosys setattr -set rtl_register 1 {*}$register_cells {%co:+[Q]} {w:*} %i
yosys select -assert-min 20000 a:rtl_register

# Keep every register that is read
# opt_merge folds registers of equal next state, such as the three context write
# addresses, whose bit 5 is the sweep row's alone at 24 clients. Registers without a
# reset start apart, so the rtl check can't prove such a fold, and it also undoes the
# RTL's timing copies and the core reset synchronizer's copies of its second stage.
# Unread registers are removed first, and constant ones still go.
yosys opt_clean
yosys setattr -set keep 1 {*}$register_cells
yosys select -assert-min 1000 {*}$register_cells a:keep %i

# Generic synthesis, flat
yosys synth -top $design_top -flatten -booth -noabc

# Drop registers that synthesis has left unread
# The keep above also holds registers whose readers were optimized away. It is released
# here, after the last pass that merges registers.
yosys setattr -unset keep {t:$_*DFF*} {t:$_DLATCH*} %u
yosys opt_clean -purge

# Name flops after their outputs so that sign-off can match registers by name
yosys splitnets
yosys rename -wire -suffix _reg t:*DFF*

# Map flops to LVT cells that have a scan twin
set flop_liberty [lindex [cell_liberty SS $flop_flavour] end]
set dont_use_args {}
foreach pattern $dont_use_cells {
  lappend dont_use_args -dont_use $pattern
}
yosys dfflibmap -liberty $flop_liberty {*}$dont_use_args
yosys opt -purge

# Write the ABC constraints
set constraint_file $build_dir/abc.constr
set handle [open $constraint_file w]
puts $handle "set_driving_cell $abc_driver"
puts $handle "set_load $abc_load_ff"
close $handle

# Map logic for delay at the clock period. The script is ABC's delay script without its
# buffering and sizing steps, which string buffers in series along high-fanout nets
# (seven in a row on one grant bit). Placement repair builds trees there instead.
set abc_script "+strash;ifraig;scorr;dc2;dretime;strash;&get,-n;&dch,-f;&nf,{D};&put;stime,-p"
set liberty_args {}
foreach lib $slow_logic {
  lappend liberty_args -liberty $lib
}
yosys abc -D $clock_period_ps -script $abc_script -constr $constraint_file {*}$liberty_args {*}$dont_use_args
yosys opt_clean -purge

# Tie constants and buffer port feedthroughs
yosys setundef -zero
yosys hilomap -singleton -hicell {*}[lrange $tie_cells 0 1] -locell {*}[lrange $tie_cells 2 3]
yosys splitnets
yosys opt_clean -purge
yosys insbuf -buf {*}$buffer_cell
yosys check -assert

# Report and write
file mkdir $report_dir
set stat_args {}
foreach lib [concat $slow_logic [cell_liberty SS SLVT] [macro_liberty]] {
  lappend stat_args -liberty $lib
}
yosys tee -o $report_dir/synth_stat.txt stat {*}$stat_args
yosys write_verilog -noattr -noexpr -nohex -nodec $netlist
puts "synth: wrote $netlist"
