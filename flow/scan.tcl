# Scan flop swap

# Every edge-triggered flop becomes its scan twin. The reset synchronizers' first
# stages (DFFASRHQN) have no twin and stay. DFFHQN and SDFH both drive QN from D,
# so the function keeps its polarity. The chain inverts at every stage, through SI to QN,
# which the shift test has to allow for.
set scan_twins {
    {^DFFHQNx([123])_ASAP7_75t_L$} SDFHx\\1_ASAP7_75t_L
    {^DFFLQNx([123])_ASAP7_75t_L$} SDFLx\\1_ASAP7_75t_L
}

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
    error "scan_en has no net"
}

set swapped 0
set kept 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master isBlock]} {
        continue
    }
    set twin ""
    foreach {pattern replacement} $scan_twins {
        if {[regsub $pattern [$master getName] $replacement name]} {
            set twin [$db findMaster $name]
            break
        }
    }
    if {$twin eq ""} {
        incr kept
        puts "scan: kept [$inst getName] ([$master getName])"
        continue
    }

    # The new cell takes the old one's name and nets. Until the chains are stitched,
    # SI reads the flop's own QN, which is harmless while scan_en is low.
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
        lappend nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $twin $name]
    foreach {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan findITerm $pin] connect $net
        }
    }
    [$scan findITerm SE] connect $scan_enable
    set output [dict get $nets QN]
    if {$output eq "NULL"} {
        set output [odb::dbNet_create $block ${name}_scan_loop]
        [$scan findITerm QN] connect $output
    }
    [$scan findITerm SI] connect $output
    incr swapped
}
puts "scan: $swapped flops swapped to scan twins, $kept sequential cells kept"
