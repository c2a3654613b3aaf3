# Adds unconnected buffers under the hold repair's names until they take 8% of the
# standard-cell area, as a database on which the hold-buffer check must fail

read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
if {$master eq "NULL"} {
    error "no BUFx2_ASAP7_75t_L in the database"
}

set cell_area 0
foreach inst [$block getInsts] {
    set cell [$inst getMaster]
    if {![$cell isBlock] && ![$cell isFiller] && [$cell getType] ni {CORE_WELLTAP CORE_SPACER}} {
        set cell_area [expr {$cell_area + double([$cell getWidth]) * [$cell getHeight]}]
    }
}

set buffer_area [expr {double([$master getWidth]) * [$master getHeight]}]
set count [expr {int(ceil(0.08 * $cell_area / (0.92 * $buffer_area)))}]
for {set index 1} {$index <= $count} {incr index} {
    odb::dbInst_create $block $master hold$index
}
puts "bad input: $count buffers named hold1 to hold$count"
write_db $::env(CHECK_OUTPUT)
