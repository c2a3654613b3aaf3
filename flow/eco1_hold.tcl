# Hold round of the ECO of release 1.1, in the mode of the round's constraints.
# It repairs only where hold fails on the routed wires: the repair also pads
# ends that meet hold narrowly, and such pads on the crossing scan inputs cost
# their functional bound (runs/13). Cells of release 1.0 keep their size.

if {[sta::worst_slack -min] < 0} {
    foreach inst [$block getInsts] {
        $inst setDoNotTouch 1
    }
    repair_timing -hold -hold_margin $hold_margin
    foreach inst [$block getInsts] {
        $inst setDoNotTouch 0
    }
} else {
    puts [format "eco: hold met at %.1f ps, no repair" [sta::worst_slack -min]]
}
