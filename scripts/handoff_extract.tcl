# Parasitics of the final layout with the kit's rules, one SPEF a corner

source [file join [file dirname [info script]] .. flow settings.tcl]

set output $::env(HANDOFF_DIR)
set corners $::env(HANDOFF_CORNERS)

read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
foreach macro $macro_masters {
    read_lef $platform/lef/$macro.lef
}
read_def $results/$::env(HANDOFF_STAGE).def

# Cut resistances in ohms, as setRC.tcl of the kit gives them. The DEF carries
# none, and V9, which setRC.tcl leaves out, takes the value of V8.
set cut_ohms {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3}
foreach {layer ohms} $cut_ohms {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

# The kit has one rules model, so every corner gets the same extraction
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
foreach corner $corners {
    write_spef $output/${design}_$corner.spef
}
