# Small case through clock tree, hold repair, routing and extraction

source [file join [file dirname [info script]] .. .. .. flow settings.tcl]
set case_dir $::env(CASE_DIR)

read_kit SS
read_verilog $case_dir/clock_case.v
link_design clock_case
read_sdc [file join [file dirname [info script]] clock_case.sdc]
set_wire_values
set_dont_use $dont_use

# Floorplan
initialize_floorplan -site $site -die_area {0 0 80 70} -core_area {2 2 78 68}
source $platform/openRoad/make_tracks.tcl
place_macro -macro_name u_memory -location {6 10} -orientation R0
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x 2 -halo_width_y 2
place_pins -hor_layers M4 -ver_layers M5
set_routing_layers -signal $signal_layers -clock $clock_layers

# Placement
global_placement -density 0.5
detailed_placement

# Clock tree and hold
set ::clock_tree_built 1
read_sdc [file join [file dirname [info script]] clock_case.sdc]
clock_tree_synthesis -root_buf BUFx4_ASAP7_75t_L -buf_list {BUFx2_ASAP7_75t_L BUFx4_ASAP7_75t_L} -max_skew 20
set_propagated_clock [all_clocks]
detailed_placement
estimate_parasitics -placement
repair_timing -hold -hold_margin 20
detailed_placement
write_db $case_dir/4_cts.odb

# Routing and extraction
global_route
detailed_route -droute_end_iter 5
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $case_dir/5_route.spef
write_db $case_dir/5_route.odb
