# Put one inverter in front of the clock pin of one core_clk register
set inverted_pin [lindex [lsort [lmap pin [all_registers -clock_pins -clock core_clk] {get_full_name $pin}]] 0]
puts "clock_inverted_sink: one inverter in front of $inverted_pin"
set inverted_iterm [sta::sta_to_db_pin [get_pins $inverted_pin]]
set case_block [ord::get_db_block]
set case_inverter [odb::dbInst_create $case_block [[ord::get_db] findMaster INVx11_ASAP7_75t_SL] case_inverter]
set case_net [odb::dbNet_create $case_block case_inverter_net]
[$case_inverter findITerm A] connect [$inverted_iterm getNet]
[$case_inverter findITerm Y] connect $case_net
$inverted_iterm connect $case_net
$case_inverter setLocation {*}[[$inverted_iterm getInst] getLocation]
$case_inverter setPlacementStatus PLACED
