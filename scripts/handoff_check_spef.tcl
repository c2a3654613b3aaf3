# Parasitics of one corner read back onto the block netlist

source [file join [file dirname [info script]] .. flow settings.tcl]

set corner $::env(HANDOFF_CORNER)
set netlist $::env(HANDOFF_NETLIST)
set spef $::env(HANDOFF_SPEF)
set failed 0

proc fail_to_run {message} {
    puts "note: $message"
    puts "CHECK spef_unannotated_nets_$::corner none 0 FAIL"
    exit 1
}

proc judge {name value limit} {
    set pass [expr {$value <= $limit}]
    puts [format "CHECK %s %s %s %s" $name $value $limit [expr {$pass ? "PASS" : "FAIL"}]]
    if {!$pass} {
        incr ::failed
    }
}

if {[catch {
    foreach library [liberty_files $corner] {
        read_liberty $library
    }
    read_verilog $netlist
    link_design $design
} message]} {
    fail_to_run "cannot read the netlist: $message"
}
if {![file isfile $spef]} {
    fail_to_run "no parasitics file $spef"
}

sta::redirect_string_begin
set read_error [catch {read_spef $spef} message]
set read_report [sta::redirect_string_end]
if {$read_error} {
    fail_to_run "cannot read $spef: $message"
}
set read_warnings 0
foreach line [split $read_report "\n"] {
    if {[regexp -nocase {warning|error} $line]} {
        puts "note: $line"
        incr read_warnings
    }
}
judge spef_read_warnings_$corner $read_warnings 0

sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set report [sta::redirect_string_end]

# Drivers whose net has no load get no wire from the router and stand in no
# SPEF. They are counted apart, and every net with a load must be annotated.
set counts {}
set section ""
set unloaded 0
set unannotated 0
set partial 0
foreach line [split $report "\n"] {
    if {[regexp {^Found (\d+) unannotated drivers} $line -> count]} {
        dict set counts unannotated $count
        set section unannotated
    } elseif {[regexp {^Found (\d+) partially unannotated drivers} $line -> count]} {
        dict set counts partial $count
        set section partial
    } elseif {[regexp {^\s+(\S+)$} $line -> name]} {
        # An input port drives the net of its own name
        set pin [get_pins -quiet $name]
        if {$pin ne ""} {
            set net [get_nets -quiet -of_objects $pin]
        } elseif {[get_ports -quiet $name] ne ""} {
            set net [get_nets -quiet $name]
        } else {
            fail_to_run "unparsed driver '$name' in the annotation report"
        }
        if {$net eq ""} {
            fail_to_run "no net at the driver $name"
        }
        set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
        set loads [concat $loads [get_ports -quiet -of_objects $net -filter "direction == output"]]
        if {$section eq "unannotated" && [llength $loads] == 0} {
            incr unloaded
        } elseif {$section eq "unannotated"} {
            puts "note: no parasitics for the net of $name"
            incr unannotated
        } elseif {$section eq "partial"} {
            puts "note: part of the net of $name has no parasitics"
            incr partial
        } else {
            fail_to_run "driver '$name' outside a section of the annotation report"
        }
    }
}
if {![dict exists $counts unannotated] || ![dict exists $counts partial]} {
    fail_to_run "no counts in the annotation report"
}
if {$unloaded + $unannotated != [dict get $counts unannotated] || $partial != [dict get $counts partial]} {
    fail_to_run "the annotation report lists other drivers than it counts"
}
puts "note: [dict get $counts unannotated] drivers without parasitics, $unloaded of them on nets without a load"
judge spef_unannotated_nets_$corner $unannotated 0
judge spef_partial_nets_$corner $partial 0

if {$failed} {
    exit 1
}
