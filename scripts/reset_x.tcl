# Four-state reset run, models and RTL for Icarus
set work $::env(BUILD_DIR)/reset_x
file mkdir $work
set libraries [lsort [glob $::env(KIT_DIR)/asap7sc7p5t_*_TT_*.lib]]

# Write the kit cell models
foreach lib $libraries {
  yosys read_liberty -ignore_miss_func $lib
}
yosys opt -full
yosys opt_clean -purge
yosys write_verilog -noattr $work/cells.v
yosys design -reset

# Elaborate the RTL with kit cells and macros as black boxes. Icarus cannot read the RTL
# itself (a variable index into a packed two-dimensional array), so it simulates the
# processes as Yosys writes them back.
foreach lib $libraries {
  yosys read_liberty -lib -overwrite $lib
}
yosys read_verilog -lib {*}[glob memory/*.v]
yosys read_slang --top safranbolu_ofs {*}$::env(RTL_FILES)
yosys hierarchy -check -top safranbolu_ofs
yosys chformal -remove
yosys proc
yosys bwmuxmap
yosys opt_clean
yosys write_verilog -noattr $work/rtl.v
