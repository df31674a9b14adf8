# Hand-off views
source flow/settings.tcl
set_thread_count $thread_count

read_db $build_dir/final.odb
set corner $::env(VIEW_CORNER)
file mkdir $build_dir/views

# Write the abstract once, with the slow corner's session
if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $build_dir/views/$design_top.lef
  puts "views: wrote $build_dir/views/$design_top.lef"
}

# Time one corner alone, because a view written with several corners loaded takes
# the slow clock-to-output at the fast corner too
set ::clock_tree_built 1
read_timing_views [list $corner] 0
read_spef -corner $corner $build_dir/final.spef

# The port driver of the constraints would be counted into every arc of the model,
# so ports get an ideal transition here instead
set_input_transition 0 [all_inputs]

write_timing_model -library_name ${design_top}_$corner -cell_name $design_top \
  $build_dir/views/${design_top}_$corner.lib
puts "views: wrote $build_dir/views/${design_top}_$corner.lib"
