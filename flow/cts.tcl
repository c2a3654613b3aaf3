# Clock tree of bae

source [file join [file dirname [info script]] settings.tcl]

read_kit $clock_corners
read_db $results/3_place.odb
read_sdc $::env(SDC)
set_wire_values
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
# Sign-off times by the Liberty tables on extracted wires, without coupling, so the
# plain aim is the one to foretell it. The default aim's coupling share made hold
# repair add over ten times as many cells.
timing_aim_plain
set_wire_rc -clock -layer $clock_wire_layer

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

proc report_stage {label} {
    puts [format "cts: %-8s setup wns %8.1f ps, tns %10.1f ps, hold wns %8.1f ps" $label \
              [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min]]
}

# Macros stay on the register tree. A lead, if set, is taken as skew on their
# clock pins; their inputs need 50 ps of hold, which hold repair meets otherwise.
set macro_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set name [[$iterm getMTerm] getName]
        if {[regexp {^[rw]?clk$} $name] && [$iterm getNet] ne "NULL"} {
            lappend macro_pins [get_pins -of_objects [get_cells [$inst getName]] -filter "name == $name"]
        }
    }
}
set macro_pins [concat {*}$macro_pins]

# Only the clk_core pins are led. The FIFO macros' clk_host pins, led alike,
# came 60 ps ahead of the last clk_host register at TT (runs/10), and the
# clock round after routing evens only clk_core.
set led_pins {}
foreach pin $macro_pins {
    if {[lsearch -exact [lmap clock [get_property $pin clocks] { get_name $clock }] clk_core] >= 0} {
        lappend led_pins $pin
    }
}
set_clock_latency -$clock_macro_lead $led_pins
puts "cts: [llength $led_pins] of [llength $macro_pins] macro clock pins led by $clock_macro_lead ps"

# Every level above the registers' own nets gets the wide rule. With the default,
# only the upper half did, and the long trunk of a gated branch, routed at minimum
# width, reached its leaf buffers with 110 ps edges at SS and made them the latest
# registers by 15 ps (runs/10).
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -max_skew $clock_max_skew \
    -latency_as_skew -apply_ndr full

set ::clock_tree_built 1
read_sdc $::env(SDC)
estimate_parasitics -placement
report_stage tree

# clk_core and clk_emu meet at the pins with aligned edges, so their trees must have
# one insertion delay, and in shift all four trees take the scan clock. Each tree
# gets pairs of inverters at its root until it is within the tolerance of the
# latest one. A row of buffers delays the falling edge more than the rising one
# (about 5 ps a BUFx4 at SS), which left the lockup latches' opening edge 40 ps
# behind the registers; a pair of inverters delays both edges alike.
# The nets take their driver's pin in their name, since a net named like a cell
# makes the SPEF's name map ambiguous and left them unannotated in sign-off.
proc insert_inverter_pair {clock name} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $::clock_balance_inverter]
    set port [$block findBTerm $clock]
    set root [$port getNet]
    set box [[lindex [$port getBPins] 0] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set loads [$root getITerms]
    set middle [odb::dbNet_create $block ${name}_a_y]
    set output [odb::dbNet_create $block ${name}_b_y]
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $output
    }
    set first [odb::dbInst_create $block $master ${name}_a]
    set second [odb::dbInst_create $block $master ${name}_b]
    [$first findITerm A] connect $root
    [$first findITerm Y] connect $middle
    [$second findITerm A] connect $middle
    [$second findITerm Y] connect $output
    foreach net [list $middle $output] {
        $net setSigType CLOCK
    }
    foreach inst [list $first $second] {
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
    }
}
set slow [lindex $clock_corners 0]
set balance_target 0.0
foreach clock $clock_balanced {
    set balance_target [expr {max($balance_target, [mean_clock_arrival $clock $slow])}]
}
set balance_count 0
foreach clock $clock_balanced {
    for {set round 0} {$round < 20} {incr round} {
        set latency [mean_clock_arrival $clock $slow]
        if {$balance_target - $latency < $clock_balance_tolerance} {
            break
        }
        insert_inverter_pair $clock clock_balance_${clock}_$round
        incr balance_count 2
        estimate_parasitics -placement
    }
    puts [format "cts: %s mean latency %.1f ps against %.1f ps" $clock $latency $balance_target]
}
puts "cts: $balance_count inverters to balance $clock_balanced"
detailed_placement
estimate_parasitics -placement
report_stage balanced

# Timing repair behind the tree: setup at the slow corner, hold at all three
repair_timing -setup
report_stage setup
unset_dont_use $hold_cells
set cells_before [llength [$block getInsts]]
repair_timing -hold -hold_margin $hold_margin
set hold_cells_added [expr {[llength [$block getInsts]] - $cells_before}]
set_dont_use $hold_cells
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_stage repaired
puts "cts: $hold_cells_added hold cells"

# Macro clock arrivals against their clock's registers, at the slow corner
foreach clock {clk_core clk_host} {
    set mean [mean_clock_arrival $clock $slow]
    set leads {}
    foreach pin $macro_pins {
        if {[lsearch -exact [lmap c [get_property $pin clocks] {get_name $c}] $clock] >= 0} {
            lappend leads [expr {$mean - [get_property $pin arrival_max_rise]}]
        }
    }
    if {[llength $leads]} {
        set leads [lsort -real $leads]
        puts [format "cts: %s macros %d, lead on the registers %.1f to %.1f ps" \
                  $clock [llength $leads] [lindex $leads 0] [lindex $leads end]]
    }
}

# Reports
report_clock_skew > $reports/4_cts_skew.txt
report_clock_latency >> $reports/4_cts_skew.txt
foreach clock {clk_core clk_emu clk_host clk_ring} {
    puts [format "cts: %s mean latency %.1f ps at %s" $clock \
              [mean_clock_arrival $clock [lindex $clock_corners 0]] [lindex $clock_corners 0]]
}
report_checks -path_delay max -group_path_count 20 -sort_by_slack -fields {slew cap fanout} > $reports/4_cts_setup.txt
report_checks -path_delay min -group_path_count 20 -sort_by_slack -fields {slew cap fanout} > $reports/4_cts_hold.txt
report_checks -path_delay max -group_path_count 500 -sort_by_slack -slack_max 0 -format end > $reports/4_cts_ends.txt
report_checks -path_delay min -group_path_count 500 -sort_by_slack -slack_max 0 -format end >> $reports/4_cts_ends.txt
report_tns > $reports/4_cts_summary.txt
report_wns >> $reports/4_cts_summary.txt
report_design_area >> $reports/4_cts_summary.txt

write_db $results/4_cts.odb
write_def $results/4_cts.def
write_verilog $results/4_cts.v
