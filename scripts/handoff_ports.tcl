# Setup, hold and clock-to-output of some ports, on the flat routed block or on its timing model

source [file join [file dirname [info script]] .. flow settings.tcl]

set view $::env(HANDOFF_VIEW)
set corner $::env(HANDOFF_CORNER)
set sdc $::env(HANDOFF_SDC)
set ports $::env(HANDOFF_PORTS)
set work $::env(HANDOFF_WORK)

proc fail_to_run {message} {
    puts "note: $message"
    puts "CHECK ports_${::view}_$::corner none 0 FAIL"
    exit 1
}

# The flat block keeps every constraint but the port environment. The wrapper
# of the model takes the clocks, the output load and the derates of the whole
# design, as the next level would time it, and nothing that names an inner
# object.
if {$view eq "flat"} {
    set dropped {current_design set_input_delay set_output_delay set_driving_cell}
    set kept {}
} else {
    set dropped {}
    set kept {create_clock set_clock_uncertainty set_propagated_clock set_load set_timing_derate}
}
if {[catch {
    if {$view eq "flat"} {
        foreach library [liberty_files $corner] {
            read_liberty $library
        }
        read_verilog $::env(HANDOFF_NETLIST)
        link_design $design
        read_spef $::env(HANDOFF_SPEF)
    } else {
        read_liberty $::env(HANDOFF_LIB)
        read_verilog $::env(HANDOFF_WRAPPER)
        link_design ${design}_wrapper
    }
} message]} {
    fail_to_run "cannot read the $view view: $message"
}

set stream [open $sdc]
set text [string map [list "\\\n" " "] [read $stream]]
close $stream
set filtered $work/${view}_$corner.sdc
set stream [open $filtered w]
foreach line [split $text "\n"] {
    set command [lindex [regexp -inline {^\s*(\S+)} $line] 1]
    if {$command eq "" || [string match "#*" $command] || $command in $dropped
        || ([llength $kept] && ($command ni $kept || [regexp {get_(pins|cells|lib_cells|nets)} $line]))} {
        continue
    }
    puts $stream $line
}
close $stream
if {[catch {read_sdc $filtered} message]} {
    fail_to_run "cannot read $filtered: $message"
}

# Each port is timed from its interface's clock edge at zero delay, so that
# the figures are the port's own requirements
set interface_clocks {emu_ clk_emu host_ clk_host ring_ clk_ring}
proc port_clock {name} {
    dict for {prefix clock} $::interface_clocks {
        if {[string match $prefix* $name]} {
            return $clock
        }
    }
    fail_to_run "no interface clock for $name"
}
foreach name $ports {
    set port [get_ports -quiet $name]
    if {$port eq ""} {
        fail_to_run "no port $name"
    }
    if {[get_property $port direction] eq "input"} {
        set_input_delay 0 -clock [port_clock $name] $port
    } else {
        set_output_delay 0 -clock [port_clock $name] $port
    }
}

# Requirements at the port: setup is the period less the setup slack, hold the
# negative hold slack, and clock-to-output the arrival at the port. That holds
# only for paths launched and captured on the port's own clock, so any other
# path stops the run.
proc port_paths {name side} {
    set port [get_ports $name]
    if {[get_property $port direction] eq "input"} {
        set ends [find_timing_paths -from $port -path_delay $side -group_path_count 100 -endpoint_path_count 1]
    } else {
        set ends [find_timing_paths -to $port -path_delay $side]
    }
    if {![llength $ends]} {
        fail_to_run "$name has no $side path in the $::view view"
    }
    # The search frees its path ends at the next search, so they are read at once
    set found {}
    foreach end $ends {
        foreach property {startpoint_clock endpoint_clock} {
            set clock [get_property $end $property]
            set clock [expr {$clock eq "" ? "none" : [get_name $clock]}]
            if {$clock ne [port_clock $name]} {
                fail_to_run "$name has a $side path with $property $clock"
            }
        }
        lappend found [list [sta::time_sta_ui [$end slack]] [sta::time_sta_ui [$end data_arrival_time]]]
    }
    return $found
}

foreach name $ports {
    set period [get_property [get_clocks [port_clock $name]] period]
    set late [port_paths $name max]
    set early [port_paths $name min]
    if {[get_property [get_ports $name] direction] eq "input"} {
        puts [format "PORT %s setup %.1f" $name [expr {$period - [tcl::mathfunc::min {*}[lmap path $late { lindex $path 0 }]]}]]
        puts [format "PORT %s hold %.1f" $name [expr {-[tcl::mathfunc::min {*}[lmap path $early { lindex $path 0 }]]}]]
    } else {
        puts [format "PORT %s output_max %.1f" $name [lindex $late 0 1]]
        puts [format "PORT %s output_min %.1f" $name [lindex $early 0 1]]
    }
}
puts "PORTS done"
