# ECO round on the final database of bae
#
# The edits come from the file named by ECO_EDITS (a Tcl script of odb or repair
# commands), or, without one, from timing repair on the sign-off parasitics.

source [file join [file dirname [info script]] settings.tcl]

read_kit $clock_corners
set eco_from 6_final
if {[info exists ::env(ECO_FROM)]} {
    set eco_from $::env(ECO_FROM)
}
set eco_to 7_eco
if {[info exists ::env(ECO_TO)]} {
    set eco_to $::env(ECO_TO)
}
read_db $results/$eco_from.odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_wire_values
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
timing_aim_plain

set block [ord::get_db_block]

# Parasitics: sign-off's own of this layout where ECO_SPEF_DIR names them, else a
# fresh extraction
set spef_dir ""
if {[info exists ::env(ECO_SPEF_DIR)]} {
    set spef_dir $::env(ECO_SPEF_DIR)
}
if {$spef_dir ne "" && [file isdirectory $spef_dir]} {
    foreach corner $clock_corners {
        set spef [lindex [glob -nocomplain $spef_dir/*$corner*.spef] 0]
        if {$spef ne ""} {
            read_spef -corner $corner $spef
        }
    }
} else {
    extraction_rules $platform/rcx_patterns.rules
    extract_parasitics -for_timing
}

proc report_stage {label} {
    puts [format "eco: %-8s setup wns %8.1f ps, tns %10.1f ps, hold wns %8.1f ps" $label \
              [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min]]
}
report_stage before

# Nets whose pins the edits touch are rerouted
proc pin_places {} {
    set places [dict create]
    foreach net [$::block getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        set pins {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend pins [$inst getName]/[[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation]
        }
        dict set places [$net getName] $pins
    }
    return $places
}

# Cells by their master and place
proc cell_places {} {
    set places [dict create]
    foreach inst [$::block getInsts] {
        dict set places [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    }
    return $places
}

# Signal nets of the cells that overlap the given cells, widened by a margin.
# Cells are bucketed by columns of 2 um to keep the search short.
proc nets_beside {insts margin} {
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set column [expr {2 * $dbu}]
    set pad [expr {round($margin * $dbu)}]
    set buckets [dict create]
    foreach inst [$::block getInsts] {
        set box [$inst getBBox]
        for {set c [expr {[$box xMin] / $column}]} {$c <= [$box xMax] / $column} {incr c} {
            dict lappend buckets $c $inst
        }
    }
    set nets [dict create]
    foreach inst $insts {
        set box [$inst getBBox]
        set x0 [expr {[$box xMin] - $pad}]
        set y0 [expr {[$box yMin] - $pad}]
        set x1 [expr {[$box xMax] + $pad}]
        set y1 [expr {[$box yMax] + $pad}]
        for {set c [expr {$x0 / $column}]} {$c <= $x1 / $column} {incr c} {
            if {![dict exists $buckets $c]} {
                continue
            }
            foreach other [dict get $buckets $c] {
                set other_box [$other getBBox]
                if {[$other_box xMax] < $x0 || [$other_box xMin] > $x1 || [$other_box yMax] < $y0 || [$other_box yMin] > $y1} {
                    continue
                }
                foreach iterm [$other getITerms] {
                    set net [$iterm getNet]
                    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND CLOCK}} {
                        dict set nets [$net getName] $net
                    }
                }
            }
        }
    }
    return [dict values $nets]
}

# One round: the edits with unchanged cells held in place, then an incremental
# route of every net whose pins changed or moved. The nets of cells beside a
# resized or moved cell are rerouted too: their pin access wires on M1 can lie
# where the changed cell's pins now are, and the router keeps an unchanged net's
# wires.
proc eco_round {label edits} {
    set before [pin_places]
    set cells_before [cell_places]
    global_route -start_incremental

    set locked {}
    foreach inst [$::block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked [$inst getName]
        }
    }
    uplevel #0 $edits
    detailed_placement
    foreach name $locked {
        set inst [$::block findInst $name]
        if {$inst ne "NULL"} {
            $inst setPlacementStatus PLACED
        }
    }

    set changed {}
    dict for {name place} $cells_before {
        set inst [$::block findInst $name]
        if {$inst ne "NULL" && [list [[$inst getMaster] getName] [$inst getLocation]] ne $place} {
            lappend changed $inst
        }
    }
    set beside [dict create]
    foreach net [nets_beside $changed 0.5] {
        dict set beside [$net getName] 1
    }

    set after [pin_places]
    set touched 0
    foreach net [$::block getNets] {
        set name [$net getName]
        if {![dict exists $before $name] || [dict get $before $name] ne [dict get $after $name]
            || [dict exists $beside $name]} {
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
            incr touched
        }
    }
    puts "eco: $label, [llength $changed] cells resized or moved, $touched nets rerouted"
    global_route -end_incremental
    lassign [split $::signal_layers -] bottom top
    detailed_route -output_drc $::reports/${::eco_to}_drc_$label.rpt -bottom_routing_layer $bottom -top_routing_layer $top
}

foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $fill_cells} {
        odb::dbInst_destroy $inst
    }
}
if {[info exists ::env(ECO_EDITS)] && $::env(ECO_EDITS) ne ""} {
    eco_round edits [list source $::env(ECO_EDITS)]
} else {
    eco_round edits {
        repair_timing -setup
        repair_timing -hold -hold_margin $hold_margin
    }
}

# Drivers of the pins over their slew limit, by a report on the present parasitics
proc slew_drivers {} {
    set report [file join $::reports ${::eco_to}_slew.txt]
    report_check_types -max_slew -violators > $report
    set stream [open $report]
    set drivers {}
    foreach line [split [read $stream] "\n"] {
        if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)} $line -> name]} {
            continue
        }
        set pin [get_pins -quiet $name]
        if {$pin eq ""} {
            continue
        }
        foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
            lappend drivers [$::block findInst [get_full_name [get_cells -of_objects $driver]]]
        }
    }
    close $stream
    return [lsort -unique $drivers]
}

# A faster Vt of the same cell has the same layout, so the swap needs no routing.
# Registers and clock cells stay LVT.
proc swap_slew_drivers_vt {} {
    set swapped 0
    foreach inst [slew_drivers] {
        set master [$inst getMaster]
        if {[$master isSequential] || [string match ICG* [$master getName]]} {
            continue
        }
        set name [$master getName]
        if {![regexp {^(.*)_ASAP7_75t_(R|L)$} $name -> base vt]} {
            continue
        }
        set faster [dict get {R L L SL} $vt]
        set choice [[ord::get_db] findMaster ${base}_ASAP7_75t_$faster]
        if {$choice ne "NULL"} {
            replace_cell $inst [$choice getName]
            puts "eco: [$inst getName] $name to [$choice getName]"
            incr swapped
        }
    }
    return $swapped
}

# Nets that route far longer than their pins lie apart pass through repair,
# which sizes on wire estimates. Their buffer or inverter is changed for one of
# twice the drive, and freed from the round's lock so that placement can make
# room for its larger footprint.
proc upsize_slew_drivers {} {
    foreach inst [slew_drivers] {
        set name [$inst getName]
        set master [[$inst getMaster] getName]
        if {![regexp {^(BUF|INV)x(\d+)(f?)_ASAP7_75t_(\w+)$} $master -> kind drive -> vt]} {
            puts "eco: $name ($master) is no buffer or inverter and keeps its size"
            continue
        }
        set choice ""
        set choice_drive 0
        foreach library [[ord::get_db] getLibs] {
            foreach candidate [$library getMasters] {
                set candidate_name [$candidate getName]
                if {[regexp "^${kind}x(\\d+)f?_ASAP7_75t_${vt}\$" $candidate_name -> candidate_drive]
                    && $candidate_drive >= 2 * $drive
                    && ($choice eq "" || $candidate_drive < $choice_drive)} {
                    set choice $candidate_name
                    set choice_drive $candidate_drive
                }
            }
        }
        if {$choice ne ""} {
            replace_cell $inst $choice
            $inst setPlacementStatus PLACED
            puts "eco: $name $master to $choice"
        }
    }
}

# Slew on the routed wires, in the shift round. Buffers that a round places on
# the earlier parasitics can end on longer routes. Drivers over the limit first
# get a faster Vt, twice at most, then up to three rounds of repair take what is
# left. The round in functional mode leaves this to the shift round, since
# scan_en keeps its slew until that round buffers it.
set slew_steps 2
set slew_rounds 3
if {[info exists ::env(ECO_SLEW)] && !$::env(ECO_SLEW)} {
    set slew_steps 0
    set slew_rounds 0
}

# scan_mode and scan_en switch in the other mode, and sign-off limits the slew
# of their nets in both, so their case analysis is lifted while slew is judged.
# The shift constraints hold both at 1.
set test_inputs [get_ports {scan_mode scan_en}]
proc slew_misses {} {
    unset_case_analysis $::test_inputs
    set count [sta::max_slew_violation_count]
    set_case_analysis 1 $::test_inputs
    return $count
}
proc without_test_constants {script} {
    unset_case_analysis $::test_inputs
    uplevel #0 $script
    set_case_analysis 1 $::test_inputs
}

extraction_rules $platform/rcx_patterns.rules
extract_parasitics -for_timing
for {set step 1} {$step <= $slew_steps} {incr step} {
    set misses [slew_misses]
    puts "eco: $misses pins over their slew limit before Vt step $step"
    if {$misses == 0} {
        break
    }
    without_test_constants {
        set swapped [swap_slew_drivers_vt]
    }
    if {$swapped == 0} {
        break
    }
}
for {set round 1} {$round <= $slew_rounds} {incr round} {
    set misses [slew_misses]
    puts "eco: $misses pins over their slew limit before slew round $round"
    if {$misses == 0} {
        break
    }
    eco_round slew$round {
        without_test_constants {
            upsize_slew_drivers
            repair_design
        }
        repair_timing -hold -hold_margin $hold_margin
    }
    extract_parasitics -for_timing
}

filler_placement $fill_cells
global_connect

write_db $results/$eco_to.odb
write_def $results/$eco_to.def
write_verilog $results/$eco_to.v

extraction_rules $platform/rcx_patterns.rules
extract_parasitics -for_timing
report_stage after
unset_case_analysis $test_inputs
puts "eco: [sta::max_slew_violation_count] pins over their slew limit at the end"
