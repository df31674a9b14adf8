# Clock tree builder settings. Only the tree stage reads them, so a change here reruns
# the flow from the tree and never from synthesis.
set clock_root_buffer BUFx16f_ASAP7_75t_SL
set clock_gate_master ICGx5_ASAP7_75t_SL
set clock_buffers {BUFx4f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
# Leaf clusters of thirty flops over 60 um carried up to 43 fF and took 54 ps at SS
set clock_cluster_size 20
set clock_cluster_diameter 40
# A gate-tree leaf with 28 gates took 94 ps at SS, so a leaf serves at most eight
set clock_gate_cluster_size 8
set macro_clock_offset_ps 25
# A macro clock pin earlier than this before the mean at SS is delayed (0: never)
set macro_clock_offset_max_ps 60
# Move the leaf buffer of a port register later than the mean one stage up (0: leave it)
set port_register_leaf_raise 0
# Single-fanout buffers up to this many stages below the core_clk root are removed (0: keep)
set clock_trim_depth 3
# A register-tree buffer that drives at least this many leaf buffers is split in two (0: none)
set clock_region_split_leaves 10
# A register-tree buffer with fewer leaf buffers is moved to their centre (0: left where built)
set clock_region_at_leaves 1
# Buffers of the rebuilt core_clk gate tree drive at most this many loads (0: keep the builder's)
set clock_gate_tree_fanout 4
# A bottom buffer of the core_clk gate tree drives at most this many leaves (0: as built)
set clock_gate_region_leaves 4
# Delay the ungated register tree of a clock outside the rounds to its gated flops (0: leave it)
set clock_ungated_delay 1
# Rounds of balancing at SS after the tree, each on one timing (0: early port registers
# and macro pins once each)
set clock_balance_rounds 2
# Clocks balanced in those rounds. On odu_clk the rounds raised skew from 104.4 to 124.2 ps
# at SS (runs/clock_tree_budget.rst), so it takes the single step.
set clock_balance_clocks {core_clk}
# A clock gate whose flops are further than this from the ungated mean is moved (0: none)
set clock_gate_balance_ps 12
# Late clock gates moved up onto one net in a round (0: none), when later than the threshold
set clock_gate_raise_limit 2
set clock_gate_raise_ps 20
# A BUFx4f took about 40 ps at SS into the 25 fF of a macro clock pin
set macro_clock_buffer BUFx16f_ASAP7_75t_SL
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
# A gate that drives at least this many flops directly gets a buffer for every stretch of
# its flops up to the span (um) and fanout below (0: none)
set clock_gate_buffer_sinks 12
set clock_gate_buffer_span 40
set clock_gate_buffer_fanout 12
set clock_gate_buffer BUFx16f_ASAP7_75t_SL
# Tree buffers with less estimated load (fF) take the light buffer (empty: keep BUFx16f)
set clock_light_buffer BUFx12f_ASAP7_75t_SL
set clock_light_load_ff 18
set clock_wire_cap_per_um 0.1716
# Scan clock delay at the odu and reg test multiplexers, largest cell first
set shift_delayed_clocks {odu_clk reg_clk}
set shift_clock_delay_cells {HB4xp67_ASAP7_75t_SL HB3xp67_ASAP7_75t_SL HB2xp67_ASAP7_75t_SL HB1xp67_ASAP7_75t_SL}
set shift_clock_tolerance_ps 10
set shift_clock_max_cells 8

# Master that the test clock multiplexers are swapped to before the tree (empty: keep)
set clock_mux_master AO22x2_ASAP7_75t_SL

# Inverter that core_clk tree buffers become where every clock pin keeps an even count of
# inversions (empty: buffers only)
set clock_inverter ""
# Its gain over BUFx16f or BUFx12f at 15 to 45 fF at SS, and the cost of its larger input pin
# (4 fF more): 0.69 times the M5 wire resistance for each um from the driver, and the
# driver's slope of about 0.35 ps/fF for each inverter on the driver's net
set clock_inverter_gain_ps 9.0
set clock_inverter_wire_ps_per_um 0.053
set clock_inverter_load_ps 1.4
