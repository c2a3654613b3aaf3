# Constraints of one mode and corner with every value resolved on the routed layout

source [file join [file dirname [info script]] .. flow settings.tcl]

set output $::env(HANDOFF_DIR)
set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)

# The kit's clock gates pass the clock only under the condition
# (ENA) + (!ENA * SE), which the timer reads as no edge at all once scan_mode
# holds SE high. Shift mode would then lose every register behind a gate and
# pick its port budgets' register from the rest, so the condition is taken
# out of a run-time copy of the library, as sign-off takes it out.
set gate_condition {when : "(ENA) + (!ENA * SE)";}
set copies [file join $results handoff_liberty]
file mkdir $copies
foreach library [liberty_files $corner] {
    if {[file extension $library] eq ".lib"} {
        set stream [open $library]
        set text [read $stream]
        close $stream
        if {[string first $gate_condition $text] >= 0} {
            set library [file join $copies [file tail $library]]
            set stream [open $library.[pid] w]
            puts -nonewline $stream [string map [list $gate_condition ""] $text]
            close $stream
            file rename -force $library.[pid] $library
        }
    }
    read_liberty $library
}
read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
foreach macro $macro_masters {
    read_lef $platform/lef/$macro.lef
}
read_def $results/$::env(HANDOFF_STAGE).def
read_spef $output/${design}_$corner.spef

# Port budgets count from the register nearest the mean clock arrival, which
# differs by corner, so each corner gets a file of its own
set ::clock_tree_built 1
read_sdc [file join $::env(HANDOFF_SDC_DIR) $mode.sdc]
set_propagated_clock [all_clocks]

set sdc $output/${design}_${mode}_$corner.sdc
write_sdc -no_timestamp $sdc.body
set stream [open $sdc.body]
set body [read $stream]
close $stream
file delete $sdc.body

set stream [open $sdc w]
puts $stream "# $design, mode $mode at $corner, from $::env(HANDOFF_SDC_DIR)/$mode.sdc on the routed layout (ps, fF)"
puts -nonewline $stream $body
close $stream
