# Puts a chain of twelve buffers in front of one register's clock pin, as a
# database on which the clock tree check must fail for skew

read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]

set flops [lsort [lmap inst [$block getInsts] {
    if {![regexp {^S?DFF|^SDF} [[$inst getMaster] getName]]} continue
    $inst getName
}]]
set flop [$block findInst [lindex $flops 0]]
set clock_pin [$flop findITerm CLK]
set net [$clock_pin getNet]
$clock_pin disconnect

for {set index 0} {$index < 12} {incr index} {
    set stage [odb::dbInst_create $block $buffer skew_stage_$index]
    $stage setLocation {*}[$flop getLocation]
    $stage setPlacementStatus PLACED
    [$stage findITerm A] connect $net
    set net [odb::dbNet_create $block skew_stage_${index}_out]
    [$stage findITerm Y] connect $net
}
$clock_pin connect $net
puts "bad input: twelve buffers before [$flop getName]/CLK"
write_db $::env(CHECK_OUTPUT)
