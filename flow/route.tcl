# Routing of bae

source [file join [file dirname [info script]] settings.tcl]

read_kit $clock_corners
read_db $results/4_cts.odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_wire_values
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
timing_aim_plain

set block [ord::get_db_block]

proc report_stage {label} {
    puts [format "route: %-8s setup wns %8.1f ps, tns %10.1f ps, hold wns %8.1f ps" $label \
              [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min]]
}

# Global routing
set_global_routing_layer_adjustment $signal_layers $route_adjustment
global_route -congestion_report_file $reports/5_route_congestion.rpt -allow_congestion
estimate_parasitics -global_routing
report_stage global

# Repair on global routes
global_route -start_incremental
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental

# The incremental route keeps the repaired nets' first paths and can end far more
# crowded than the first route, so every net is routed again around the congestion
global_route -congestion_report_file $reports/5_route_congestion_repaired.rpt -allow_congestion
estimate_parasitics -global_routing
report_stage repaired

# Detailed routing
lassign [split $signal_layers -] bottom top
detailed_route -output_drc $reports/5_route_drc.rpt -bottom_routing_layer $bottom -top_routing_layer $top
check_routed_wiring

# Signal nets with two or more pins and no wire
set unrouted 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
        incr unrouted
    }
}
puts "route: unrouted nets $unrouted"
write_db $results/5_route.odb
write_def $results/5_route.def
write_verilog $results/5_route.v

# Timing on extracted wires, written after the database because extraction drops
# the router's patches
extraction_rules $platform/rcx_patterns.rules
extract_parasitics -for_timing
report_stage extracted
report_checks -path_delay max -group_path_count 20 -sort_by_slack -fields {slew cap fanout} > $reports/5_route_setup.txt
report_checks -path_delay min -group_path_count 20 -sort_by_slack -fields {slew cap fanout} > $reports/5_route_hold.txt
report_tns > $reports/5_route_summary.txt
report_wns >> $reports/5_route_summary.txt
report_design_area >> $reports/5_route_summary.txt
