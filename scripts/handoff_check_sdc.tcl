# Constraints of one mode and corner read back onto the block netlist

source [file join [file dirname [info script]] .. flow settings.tcl]

set corner $::env(HANDOFF_CORNER)
set mode $::env(HANDOFF_MODE)
set netlist $::env(HANDOFF_NETLIST)
set sdc $::env(HANDOFF_SDC)
set failed 0

proc fail_to_run {message} {
    puts "note: $message"
    puts "CHECK sdc_warnings_${::mode}_$::corner none 0 FAIL"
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
if {![file isfile $sdc]} {
    fail_to_run "no constraints file $sdc"
}

# The file must stand alone: it may source nothing
set stream [open $sdc]
set text [read $stream]
close $stream
set sourced [regexp -all -line {^\s*(source|read_sdc|include)\s} $text]
judge sdc_sourced_files_${mode}_$corner $sourced 0

# Every warning counts, an object that matches nothing above all
sta::redirect_string_begin
set read_error [catch {read_sdc $sdc} message]
set report [sta::redirect_string_end]
if {$read_error} {
    puts $report
    fail_to_run "cannot read $sdc: $message"
}
set warnings 0
foreach line [split $report "\n"] {
    if {[regexp -nocase {warning|error} $line]} {
        puts "note: $line"
        incr warnings
    }
}
judge sdc_warnings_${mode}_$corner $warnings 0

set clocks [llength [all_clocks]]
set delays [regexp -all -line {^set_(input|output)_delay\s} $text]
puts "note: $clocks clocks, $delays port delays"
if {$clocks == 0 || $delays == 0} {
    fail_to_run "$sdc defines no clock or no port delay"
}

if {$failed} {
    exit 1
}
