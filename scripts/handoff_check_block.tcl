# Abstract and timing model of the block read back on a wrapper that instantiates it

source [file join [file dirname [info script]] .. flow settings.tcl]

set corner $::env(HANDOFF_CORNER)
set lef $::env(HANDOFF_LEF)
set liberty $::env(HANDOFF_LIB)
set wrapper $::env(HANDOFF_WRAPPER)
set die_def $::env(HANDOFF_DEF)
set failed 0

# Functional mode holds scan_mode and scan_en low, which holds scan_out low
# too, so these ports have no arc. The scan inputs of the chains that start
# on another clock have their hold check taken off.
set without_arcs {scan_mode scan_en scan_out*}
set without_hold {scan_in[13] scan_in[14] scan_in[15]}

proc fail_to_run {message} {
    puts "note: $message"
    puts "CHECK block_views_$::corner none 0 FAIL"
    exit 1
}

proc judge {name value limit} {
    set pass [expr {$value <= $limit}]
    puts [format "CHECK %s %s %s %s" $name $value $limit [expr {$pass ? "PASS" : "FAIL"}]]
    if {!$pass} {
        incr ::failed
    }
}

proc listed {name patterns} {
    foreach pattern $patterns {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

# Abstract
if {[catch {
    read_lef $tech_lef
    read_lef $lef
} message]} {
    fail_to_run "cannot read $lef: $message"
}
set master [[ord::get_db] findMaster $design]
if {$master eq "NULL"} {
    fail_to_run "$lef has no macro $design"
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Size against the die of the final DEF
set stream [open $die_def]
set die {}
set def_units 0
while {[gets $stream line] >= 0} {
    regexp {^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)} $line -> def_units
    if {[regexp {^\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)} $line -> x0 y0 x1 y1]
        && $def_units > 0} {
        set die [list [expr {($x1 - $x0) * $dbu / $def_units}] [expr {($y1 - $y0) * $dbu / $def_units}]]
        break
    }
    if {[string match "COMPONENTS *" $line]} {
        break
    }
}
close $stream
if {$die eq "" || $def_units == 0} {
    fail_to_run "no UNITS or DIEAREA in $die_def"
}
lassign $die width height
set size_error [expr {abs([$master getWidth] - $width) + abs([$master getHeight] - $height)}]
puts [format "note: abstract %.3f x %.3f um, die %.3f x %.3f um" \
    [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}] \
    [expr {double($width) / $dbu}] [expr {double($height) / $dbu}]]
judge lef_size_error_dbu $size_error 0

# Wrapper: every port of the block netlist must be a pin of the abstract and of the model
if {[catch {read_liberty $liberty} message]} {
    fail_to_run "cannot read $liberty: $message"
}
sta::redirect_string_begin
set link_error [catch {
    read_verilog $wrapper
    link_design ${design}_wrapper
} message]
set link_report [sta::redirect_string_end]
if {$link_error} {
    puts $link_report
    fail_to_run "cannot link the wrapper: $message"
}
set link_warnings 0
foreach line [split $link_report "\n"] {
    if {[regexp -nocase {warning|error} $line]} {
        puts "note: $line"
        incr link_warnings
    }
}
judge lib_link_warnings_$corner $link_warnings 0

# The wrapper's ports are the block netlist's, whatever the views hold
set port_names [lmap port [get_ports *] { get_full_name $port }]
if {[llength $port_names] == 0} {
    fail_to_run "the wrapper has no ports"
}
set lef_missing 0
set lef_misplaced 0
set lib_missing 0
foreach name $port_names {
    if {[get_lib_pins -quiet */$design/$name] eq ""} {
        puts "note: $name is no pin of the model"
        incr lib_missing
    }
    set mterm [$master findMTerm $name]
    if {$mterm eq "NULL" || [llength [$mterm getMPins]] == 0} {
        puts "note: $name is no pin of the abstract"
        incr lef_missing
        continue
    }

    # Edge and layer of the floorplan's pin placement
    set side ""
    foreach {edge layer patterns} $pin_edges {
        foreach pattern $patterns {
            if {$side eq "" && [regexp $pattern $name]} {
                set side $edge
                set side_layer $layer
            }
        }
    }
    if {$side eq ""} {
        puts "note: $name belongs to no edge of the floorplan"
        incr lef_misplaced
        continue
    }
    set placed 0
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            set on_edge [dict get [dict create \
                west [expr {[$box xMin] <= 0}] east [expr {[$box xMax] >= $width}] \
                south [expr {[$box yMin] <= 0}] north [expr {[$box yMax] >= $height}]] $side]
            if {$on_edge && [[$box getTechLayer] getName] eq $side_layer} {
                set placed 1
            }
        }
    }
    if {!$placed} {
        puts "note: pin $name of the abstract is not on $side_layer at the $side edge"
        incr lef_misplaced
    }
}
puts "note: [llength $port_names] ports of the netlist"
judge lef_missing_pins $lef_missing 0
judge lef_misplaced_pins $lef_misplaced 0
judge lib_missing_pins_$corner $lib_missing 0

# Supplies on the straps of the grid
set supply_layers {M8 M9}
set supply_missing 0
foreach net {VDD VSS} {
    set layers {}
    set mterm [$master findMTerm $net]
    if {$mterm ne "NULL"} {
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                lappend layers [[$box getTechLayer] getName]
            }
        }
    }
    foreach layer $supply_layers {
        if {$layer ni $layers} {
            puts "note: $net has no pin shape on $layer"
            incr supply_missing
        }
    }
}
judge lef_supply_layers_missing $supply_missing 0

set obstructed {}
foreach box [$master getObstructions] {
    lappend obstructed [[$box getTechLayer] getName]
}
set obstructed [lsort -unique $obstructed]
puts "note: obstructions on $obstructed"
set bare 0
lassign [split [string map {M ""} $signal_layers] -] lowest highest
for {set level 1} {$level <= $highest} {incr level} {
    if {"M$level" ni $obstructed} {
        puts "note: no obstruction on M$level"
        incr bare
    }
}
judge lef_signal_layers_unobstructed $bare 0

# Arcs of the model, by the role of each edge into or out of the block's pins
set missing_arcs 0
set port_clock {}
set clocks {}
foreach name $port_names {
    set lib_pin [get_lib_pins -quiet */$design/$name]
    if {$lib_pin ne "" && [get_property $lib_pin direction] eq "input" && [get_property $lib_pin is_clock]} {
        lappend clocks $name
    }
}
foreach name $port_names {
    if {$name in $clocks || [listed $name $without_arcs]} {
        continue
    }
    set pin [get_pins -quiet u_block/$name]
    if {$pin eq ""} {
        puts "note: the block's instance has no pin $name"
        incr missing_arcs
        continue
    }
    set roles {}
    set related {}
    foreach edge [get_timing_edges -to $pin] {
        lappend roles [$edge role]
        lappend related [get_property [$edge from_pin] lib_pin_name]
    }
    if {[get_property $pin direction] eq "input"} {
        set needed {setup hold}
        if {$name in $without_hold} {
            set needed {setup}
        }
    } else {
        set needed {{Reg Clk to Q}}
    }
    foreach role $needed {
        if {$role ni $roles} {
            puts "note: $name has no $role arc"
            incr missing_arcs
        }
    }
    dict set port_clock $name [lindex [lsort -unique [lmap clock $related { if {$clock in $clocks} { set clock } else continue }]] 0]
}
judge lib_missing_arcs_$corner $missing_arcs 0

# Paths through the arcs: each port is timed against the clock of its arcs
foreach clock $clocks {
    create_clock -name $clock -period 10000 [get_ports $clock]
}
dict for {name clock} $port_clock {
    if {$clock eq ""} {
        continue
    }
    set port [get_ports $name]
    if {[get_property $port direction] eq "input"} {
        set_input_delay 0 -clock $clock $port
    } else {
        set_output_delay 0 -clock $clock $port
    }
}
set untimed 0
dict for {name clock} $port_clock {
    set port [get_ports $name]
    if {[get_property $port direction] eq "input"} {
        set ends [find_timing_paths -from $port -path_delay min_max]
    } else {
        set ends [find_timing_paths -to $port -path_delay min_max]
    }
    set expected [expr {$name in $without_hold ? 1 : 2}]
    if {[llength $ends] < $expected} {
        puts "note: $name has [llength $ends] of $expected timed paths"
        incr untimed
    }
}
puts "note: [dict size $port_clock] ports timed against [llength $clocks] clocks"
judge lib_untimed_ports_$corner $untimed 0

if {$failed} {
    exit 1
}
