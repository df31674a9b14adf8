# Clock tree builder settings. Only the tree stage reads them, so a change here reruns
# the flow from the tree and never from synthesis.
set clock_root_buffer BUFx16f_ASAP7_75t_SL
set clock_gate_master ICGx5_ASAP7_75t_SL
set clock_buffers {BUFx4f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
# Leaf clusters of thirty flops over 60 um carried up to 43 fF and took 54 ps at SS
set clock_cluster_size 20
set clock_cluster_diameter 40
# Clock gates stand in a few tight groups, so one leaf may serve thirty of them
set clock_gate_cluster_size 30
set macro_clock_offset_ps 40
set macro_clock_buffer BUFx4f_ASAP7_75t_SL
set clock_delay_buffer BUFx2_ASAP7_75t_L
set clock_gate_at_sinks 1
set clock_gate_clone_width 0
# A clock gate with more sinks than this gets a subtree of its own (0: every gate)
set clock_gated_tree_sinks 40
set clock_tree_options {}
# Levels of placed buffers below the core_clk root, each splitting its sinks in four (0: no trunk)
set clock_trunk_depth 0
set clock_trunk_buffer BUFx16f_ASAP7_75t_SL
set clock_trunk_gate_taps 1
set clock_trunk_ndr {M4:2* M5:2* M6:2* M7:2*}
# A gate that drives at least this many flops directly gets a buffer at their centre (0: none)
set clock_gate_buffer_sinks 0
set clock_gate_buffer BUFx16f_ASAP7_75t_SL
# Scan clock delay at the odu and reg test multiplexers, largest cell first
set shift_delayed_clocks {odu_clk reg_clk}
set shift_clock_delay_cells {HB4xp67_ASAP7_75t_SL HB3xp67_ASAP7_75t_SL HB2xp67_ASAP7_75t_SL HB1xp67_ASAP7_75t_SL}
set shift_clock_tolerance_ps 10
set shift_clock_max_cells 8
