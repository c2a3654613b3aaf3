# Finish of bae: fill, final database, DEF and netlist

source [file join [file dirname [info script]] settings.tcl]

read_kit $clock_corners
read_db $results/5_route.odb
set ::clock_tree_built 1
read_sdc $::env(SDC)

# Fillers only. Decap cells placed after routing can break spacing to the wires.
filler_placement $fill_cells
global_connect
check_placement -verbose

write_db $results/6_final.odb
write_def $results/6_final.def
write_verilog $results/6_final.v
write_sdc $results/6_final.sdc
