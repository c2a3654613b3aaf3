# Layout-tool commands that OpenROAD lacks, behind neutral names for the flow.
# laypnr: time with plain delays, without its crosstalk share, which sign-off
# does not count.
proc timing_aim_plain {} {
    set_signoff_aim -plain
}

# laypnr: list routed nets with loops, vias beside pins or faults on fixed wires.
proc check_routed_wiring {} {
    check_wiring
}

# laypnr: rules file for extract_parasitics.
proc extraction_rules {file} {
    set_extraction_rules_file $file
}

# laypnr: a trial of edits that is kept, or taken back with its wiring, parasitics
# and constraints.
proc trial_begin {} {
    begin_trial
}
proc trial_end {keep} {
    if {$keep} {
        end_trial -keep
    } else {
        end_trial -undo
    }
}
