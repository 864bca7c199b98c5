# Spare flop behind a clock gate

read_db $::env(CASE_ODB)
set block [ord::get_db_block]

# Take the first spare flop and the first clock gate by name
set flops [lsort [lmap inst [$block getInsts] {
  expr {[string match spare_g*_flop* [$inst getName]] ? [$inst getName] : [continue]}
}]]
set gates [lsort [lmap inst [$block getInsts] {
  expr {[string match sg13g2_*lgcp* [[$inst getMaster] getName]] ? [$inst getName] : [continue]}
}]]
if {![llength $flops] || ![llength $gates]} {
  error "the database holds [llength $flops] spare flops and [llength $gates] clock gates"
}
set flop [$block findInst [lindex $flops 0]]
set gate [$block findInst [lindex $gates 0]]

# Move the flop's clock onto the gate's output
set clock [$flop findITerm CLK]
$clock disconnect
$clock connect [[$gate findITerm GCLK] getNet]
puts "[$flop getName]/CLK moved onto [[[$gate findITerm GCLK] getNet] getName] from [$gate getName]"

set file [open $::env(CASE_OUT)/names.txt w]
puts $file "[$flop getName] [$gate getName]"
close $file
write_db $::env(CASE_OUT)/spare_bad.odb
