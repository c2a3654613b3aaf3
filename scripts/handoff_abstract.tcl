# Abstract and netlists of the final layout, for the block's user

source [file join [file dirname [info script]] .. flow settings.tcl]

set output $::env(HANDOFF_DIR)
read_db $results/$::env(HANDOFF_STAGE).odb
set block [ord::get_db_block]

# Supply pins
# The grid makes block pins of the M9 straps only, so the abstract would show
# no M8. The M8 straps are added as pins of their net in this session alone,
# and the database on disk is left as it is.
set strap_layers {M8 M9}
foreach name {VDD VSS} {
    set net [$block findNet $name]
    set bterm [lindex [$net getBTerms] 0]
    if {$bterm eq ""} {
        error "$name has no block pin"
    }
    set pinned {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lappend pinned [[$box getTechLayer] getName]
        }
    }
    set added 0
    set bpin ""
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [$box getWireShapeType] ne "STRIPE"} {
                continue
            }
            set layer [$box getTechLayer]
            if {[$layer getName] ni $strap_layers || [$layer getName] in $pinned} {
                continue
            }
            if {$bpin eq ""} {
                set bpin [odb::dbBPin_create $bterm]
                $bpin setPlacementStatus FIRM
            }
            odb::dbBox_create $bpin $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
            incr added
        }
    }
    puts "handoff: $name pins on [lsort -unique $pinned], $added straps added"
}

# Abstract
# Every layer in use is blocked over the whole block, except M8 and M9, where
# the straps are the only shapes. A cover there would hide the supply pins from
# the router of the next level, so those two layers are taken out of OBS.
set lef $output/$design.lef
write_abstract_lef -bloat_occupied_layers $lef.full

set stream [open $lef.full]
set lines [split [read $stream] "\n"]
close $stream
file delete $lef.full

set kept {}
set in_obs 0
set skipping 0
foreach line $lines {
    set words [regexp -all -inline {\S+} $line]
    if {[lindex $words 0] eq "OBS"} {
        set in_obs 1
    } elseif {$in_obs && [lindex $words 0] eq "END"} {
        set in_obs 0
        set skipping 0
    } elseif {$in_obs && [lindex $words 0] eq "LAYER"} {
        set skipping [expr {[lindex $words 1] in $strap_layers}]
    }
    if {!$skipping} {
        lappend kept $line
    }
}
set stream [open $lef w]
puts -nonewline $stream [join $kept "\n"]
close $stream

# Netlists without fill and tap cells, which have no logic
set physical [concat $fill_cells [list $tap_master]]
write_verilog -remove_cells $physical $output/$design.v
write_verilog -include_pwr_gnd -remove_cells $physical $output/$design.pg.v
