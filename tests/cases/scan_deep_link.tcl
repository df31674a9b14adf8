# Put twelve buffers in series between one scan flop's source and its SI, as a repair's
# buffer tree on a long or wide net can. The chain check must still trace the chain.
set case_block [ord::get_db_block]
set case_flop [lindex [lsort -dictionary [lmap inst [$case_block getInsts] {
  expr {[string match SDFH* [[$inst getMaster] getName]] ? [$inst getName] : [continue]}
}]] 1000]
puts "scan_deep_link: twelve buffers ahead of $case_flop/SI"
set case_si [[$case_block findInst $case_flop] findITerm SI]
set case_feed [$case_si getNet]
set case_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
for {set case_index 0} {$case_index < 12} {incr case_index} {
  set case_buffer [odb::dbInst_create $case_block $case_master case_buffer$case_index]
  $case_buffer setLocation {*}[[$case_si getInst] getLocation]
  $case_buffer setPlacementStatus PLACED
  [$case_buffer findITerm VDD] connect [$case_block findNet VDD]
  [$case_buffer findITerm VSS] connect [$case_block findNet VSS]
  set case_net [odb::dbNet_create $case_block case_buffer_net$case_index]
  [$case_buffer findITerm A] connect $case_feed
  [$case_buffer findITerm Y] connect $case_net
  set case_feed $case_net
}
$case_si disconnect
$case_si connect $case_feed
