# Finishing
source flow/settings.tcl
set_thread_count $thread_count

read_db $build_dir/7_2_eco.odb
set block [ord::get_db_block]

set renamed [rename_nets_apart_from_cells]
puts "finish: $renamed nets renamed apart from cells of the same name"

# Fill every row and tie the new cells to the supplies
filler_placement $fill_cells
check_placement -verbose
global_connect

# Write the database, DEF and netlist before extraction, which drops the router's patches
write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog $build_dir/final.v
write_verilog -include_pwr_gnd $build_dir/final_pg.v
puts "finish: wrote final.odb, final.def, final.v"

# Extract parasitics and time the routed design
set ::clock_tree_built 1
read_timing_views {ss ff}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/final.spef
read_spef -corner ss $build_dir/final.spef
read_spef -corner ff $build_dir/final.spef
file mkdir $report_dir
report_slack_summary finish $report_dir/final_timing.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/final_electrical.txt

# Stream the GDS. KLayout reads the DEF over absolute LEF paths, because the
# platform's technology file gives them relative to the DEF and vias would be lost.
set merge_args [list --def $build_dir/final.def --gds $build_dir/final.gds --top $design_top \
  --tech $platform_dir/KLayout/asap7.lyt --allow-empty $empty_gds_cells]
foreach lef [concat [list $tech_lef] $cell_lefs $macro_lefs] {
  lappend merge_args --lef $lef
}
foreach gds $cell_gds_files {
  lappend merge_args --cells $gds
}
set python [expr {[info exists ::env(PYTHON_EXE)] ? $::env(PYTHON_EXE) : "python3"}]
puts "finish: streaming $build_dir/final.gds"
exec $python scripts/merge_gds.py {*}$merge_args >@ stdout 2>@ stderr
puts "finish: wrote $build_dir/final.gds"
