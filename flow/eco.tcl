# ECO round on the final database of bae
#
# The edits come from the file named by ECO_EDITS (a Tcl script of odb or repair
# commands), or, without one, from timing repair on the sign-off parasitics.

source [file join [file dirname [info script]] settings.tcl]

read_kit $clock_corners
read_db $results/6_final.odb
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
            lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName] [[$iterm getInst] getLocation]
        }
        dict set places [$net getName] $pins
    }
    return $places
}

foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $fill_cells} {
        odb::dbInst_destroy $inst
    }
}
set before [pin_places]
global_route -start_incremental

# Unchanged cells stay where they are; only new and resized cells move
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked [$inst getName]
    }
}
if {[info exists ::env(ECO_EDITS)] && $::env(ECO_EDITS) ne ""} {
    source $::env(ECO_EDITS)
} else {
    repair_timing -setup
    repair_timing -hold -hold_margin $hold_margin
}
detailed_placement
foreach name $locked {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
        $inst setPlacementStatus PLACED
    }
}

set after [pin_places]
set touched 0
foreach net [$block getNets] {
    set name [$net getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [dict get $after $name]} {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        incr touched
    }
}
puts "eco: $touched nets rerouted"
global_route -end_incremental
lassign [split $signal_layers -] bottom top
detailed_route -output_drc $reports/7_eco_drc.rpt -bottom_routing_layer $bottom -top_routing_layer $top

filler_placement $fill_cells
global_connect

write_db $results/7_eco.odb
write_def $results/7_eco.def
write_verilog $results/7_eco.v

extraction_rules $platform/rcx_patterns.rules
extract_parasitics -for_timing
report_stage after
