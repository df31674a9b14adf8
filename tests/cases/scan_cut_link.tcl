# Feed one scan flop's SI from a new net that nothing drives. The chain check must fail.
set case_block [ord::get_db_block]
set case_flop [lindex [lsort -dictionary [lmap inst [$case_block getInsts] {
  expr {[string match SDFH* [[$inst getMaster] getName]] ? [$inst getName] : [continue]}
}]] 1000]
puts "scan_cut_link: $case_flop/SI cut from its chain"
set case_si [[$case_block findInst $case_flop] findITerm SI]
$case_si disconnect
$case_si connect [odb::dbNet_create $case_block case_cut_net]
