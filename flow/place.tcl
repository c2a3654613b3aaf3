# Placement of bae

source [file join [file dirname [info script]] settings.tcl]

read_kit SS
read_db $results/2_pdn.odb
read_sdc $::env(SDC)
set_wire_values
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
# Sign-off times by the Liberty tables on extracted wires, without coupling, so the
# plain aim is the one to foretell it. The default aim's coupling share made hold
# repair add over ten times as many cells.
timing_aim_plain

proc report_stage {label} {
    puts [format "place: %-8s wns %8.1f ps, tns %10.1f ps" $label [sta::worst_slack -max] [sta::total_negative_slack -max]]
}

# Global placement, then the scan chains by the flops' places
global_placement -timing_driven -density $place_density -pad_left $place_pad -pad_right $place_pad
estimate_parasitics -placement
report_stage global
source $flow_dir/stitch.tcl

# The constraints name the lockup latches, which exist only from here
read_sdc $::env(SDC)

# Ports and electrical repair
buffer_ports -inputs -outputs
repair_design
report_stage repaired

# Legal placement, setup repair on it, and legal again
detailed_placement
estimate_parasitics -placement
report_stage legal
repair_timing -setup
detailed_placement
improve_placement
check_placement -verbose
estimate_parasitics -placement
report_stage timed

# Reports
report_checks -path_delay max -group_path_count 20 -sort_by_slack -fields {slew cap fanout} \
    > $reports/3_place_setup.txt
report_checks -path_delay max -group_path_count 500 -sort_by_slack -slack_max 0 -format end \
    > $reports/3_place_ends.txt
report_tns > $reports/3_place_summary.txt
report_wns >> $reports/3_place_summary.txt
report_design_area >> $reports/3_place_summary.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/3_place_electrical.txt

write_db $results/3_place.odb
write_def $results/3_place.def
write_verilog $results/3_place.v
