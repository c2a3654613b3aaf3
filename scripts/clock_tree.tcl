# Insertion delay and skew of each clock domain at one corner, from a built clock tree

set corner $::env(CHECK_CORNER)
set clocks {clk_core clk_emu clk_host clk_ring}
if {[info exists ::env(CHECK_CLOCKS)] && $::env(CHECK_CLOCKS) ne ""} {
    set clocks $::env(CHECK_CLOCKS)
}
set insertion_limits {clk_core 380 clk_emu 380}
set skew_limit 60
set failed 0

proc fail_to_run {message} {
    puts "note: $message"
    puts "CHECK clock_tree_$::corner none - FAIL"
    exit 1
}

proc judge {name value limit} {
    set pass [expr {$value <= $limit}]
    puts [format "CHECK %s %.1f %g %s" $name $value $limit [expr {$pass ? "PASS" : "FAIL"}]]
    if {!$pass} {
        incr ::failed
    }
}

# Kit views of the corner, database and parasitics
if {[catch {
    source [file join [file dirname [info script]] .. flow settings.tcl]
    read_db $::env(CHECK_DB)
    foreach library [liberty_files $corner] {
        read_liberty $library
    }
} message]} {
    fail_to_run "cannot read the design at $corner: $message"
}

set ::clock_tree_built 1
if {[catch {read_sdc $::env(CHECK_SDC)} message]} {
    fail_to_run "cannot read $::env(CHECK_SDC): $message"
}
set_propagated_clock [all_clocks]

# The limits hold for the tree itself, so the derates of timing sign-off are taken out
unset_timing_derate

set spef $::env(CHECK_SPEF)
if {$spef eq "estimate"} {
    puts "note: no SPEF given, wires estimated from the placement"
    set_wire_values
    estimate_parasitics -placement
} elseif {![file isfile $spef]} {
    fail_to_run "no parasitics file $spef"
} elseif {[catch {read_spef $spef} message]} {
    fail_to_run "cannot read $spef: $message"
}

set block [ord::get_db_block]

# Latency of a sink is its clock arrival less the arrival at the clock port,
# for the edge that the sink uses, so source latency and waveform drop out
foreach clock_name $clocks {
    set clock [get_clocks -quiet $clock_name]
    if {$clock eq ""} {
        fail_to_run "no clock $clock_name in $::env(CHECK_SDC)"
    }
    set port [lindex [get_property $clock sources] 0]
    set sinks {}
    foreach {edge pins} [list rise [all_registers -clock_pins -rise_clock $clock_name] \
                              fall [all_registers -clock_pins -fall_clock $clock_name]] {
        set port_arrival [get_property $port arrival_max_$edge]
        foreach pin $pins {
            set name [get_full_name $pin]
            set master [[$block findInst [string range $name 0 [expr {[string last / $name] - 1}]]] getMaster]
            # A clock gate's own clock pin is a branch point of the tree, not a sink
            if {[string match ICG* [$master getName]]} {
                continue
            }
            set late [get_property $pin arrival_max_$edge]
            set early [get_property $pin arrival_min_$edge]
            if {$late eq "" || $early eq "" || $port_arrival eq ""} {
                fail_to_run "no clock arrival at [get_full_name $pin]"
            }
            lappend sinks [list $name [expr {$early - $port_arrival}] [expr {$late - $port_arrival}] [$master isBlock]]
        }
    }
    if {[llength $sinks] == 0} {
        fail_to_run "clock $clock_name reaches no register or macro"
    }

    set earliest [lindex [lsort -real -index 1 $sinks] 0]
    set latest [lindex [lsort -real -index 2 $sinks] end]
    set insertion [lindex $latest 2]
    set skew [expr {$insertion - [lindex $earliest 1]}]
    set macros [llength [lsearch -all -index 3 $sinks 1]]
    puts [format "note: %s at %s: %d sinks (%d macros), earliest %.1f ps at %s, latest %.1f ps at %s" \
        $clock_name $corner [llength $sinks] $macros [lindex $earliest 1] [lindex $earliest 0] \
        $insertion [lindex $latest 0]]
    if {[dict exists $insertion_limits $clock_name]} {
        judge clock_insertion_${clock_name}_${corner}_ps $insertion [dict get $insertion_limits $clock_name]
    } else {
        puts [format "note: insertion of %s at %s is %.1f ps, with no limit" $clock_name $corner $insertion]
    }
    judge clock_skew_${clock_name}_${corner}_ps $skew $skew_limit
}

if {$failed} {
    exit 1
}
