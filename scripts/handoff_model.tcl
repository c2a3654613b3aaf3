# Liberty timing model of the block in functional mode at one corner

source [file join [file dirname [info script]] .. flow settings.tcl]

set output $::env(HANDOFF_DIR)
set corner $::env(HANDOFF_CORNER)

# One corner a session. With several loaded, the fast model took the slow
# corner's clock-to-output and would hide hold misses at the next level.
# The layout is read from the DEF, as sign-off reads it, because the database
# keeps the flow's timing aim and the model must come from the tables alone.
read_kit $corner
read_def $results/$::env(HANDOFF_STAGE).def

# The model counts an input's driving cell into every arc from that input, and
# the next level brings its own drivers, so set_driving_cell is left out
set source_sdc [file join $::env(HANDOFF_SDC_DIR) func.sdc]
set model_sdc $output/${design}_model_$corner.sdc
set stream [open $source_sdc]
set lines [split [read $stream] "\n"]
close $stream
set stream [open $model_sdc w]
foreach line $lines {
    if {![string match "set_driving_cell *" [string trimleft $line]]} {
        puts $stream $line
    }
}
close $stream

set ::clock_tree_built 1
read_sdc $model_sdc
file delete $model_sdc
read_spef $output/${design}_$corner.spef

write_timing_model -library_name ${design}_$corner -cell_name $design $output/${design}_$corner.lib
