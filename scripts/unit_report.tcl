# Cells and area of the synthesized netlist by unit

# Registers and macros carry their unit in their names, gates do not. Each gate is
# given the unit of the nearest register or macro that it feeds, by a breadth-first
# walk back from all of them at once; gates that feed only ports count as "(ports)".

source [file join [file dirname [info script]] .. flow settings.tcl]

read_kit SS
read_verilog $results/1_synth.v
link_design $design

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

proc unit_of_name {name} {
    set name [string map {\\ ""} $name]
    if {[regexp {^([^./]+)[./]} $name -> prefix]} {
        return [regsub {\[[0-9]+\]$} $prefix {[*]}]
    }
    return "(top)"
}

array set unit {}
set queue {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isSequential]} {
        set unit([$inst getName]) [unit_of_name [$inst getName]]
        lappend queue $inst
    }
}

# Walk back from each sink through the drivers of its inputs
while {[llength $queue]} {
    set next {}
    foreach inst $queue {
        set label $unit([$inst getName])
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                continue
            }
            foreach driver [$net getITerms] {
                if {![$driver isOutputSignal]} {
                    continue
                }
                set source [$driver getInst]
                set name [$source getName]
                if {![info exists unit($name)]} {
                    set unit($name) $label
                    lappend next $source
                }
            }
        }
    }
    set queue $next
}

array set count {}
array set area {}
set total_cells 0
set total_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        continue
    }
    set name [$inst getName]
    set label [expr {[info exists unit($name)] ? $unit($name) : "(ports)"}]
    set cell_area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {![info exists count($label)]} {
        set count($label) 0
        set area($label) 0.0
    }
    incr count($label)
    set area($label) [expr {$area($label) + $cell_area}]
    incr total_cells
    set total_area [expr {$total_area + $cell_area}]
}

set file [open $reports/synth_units.txt w]
puts $file [format "%-20s %8s %10s %7s" unit cells area_um2 share]
foreach label [lsort [array names count]] {
    puts $file [format "%-20s %8d %10.1f %6.1f%%" $label $count($label) $area($label) \
                    [expr {100.0 * $area($label) / $total_area}]]
}
puts $file [format "%-20s %8d %10.1f" total $total_cells $total_area]
close $file
