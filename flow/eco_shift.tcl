# ECO edits in shift mode

# Test inputs get buffer trees. Under case analysis the repair passes scan_mode
# and scan_en by, though in shift they switch every clock gate and flip-flop.
unset_case_analysis [get_ports {scan_mode scan_en}]
repair_design
set_case_analysis 1 [get_ports {scan_mode scan_en}]

# Output buffers on the scan outputs, which the stitch drives from their gates
foreach bterm [$block getBTerms] {
    if {[regexp {^scan_out\[([0-9]+)\]$} [$bterm getName] -> index]} {
        insert_buffer -buffer_cell $scan_out_buffer -net [[$bterm getNet] getName] \
            -buffer_name scan_out_buffer_$index -net_name scan_out_net_$index
    }
}

# Hold. In shift every domain runs on the scan clock through its own tree, so
# paths that cross between domains in functional mode, and the ports, meet the
# difference of the trees' latencies. Delay cells on those paths meet hold;
# the crossings keep their functional bounds, which leave them ample slack.
repair_timing -hold -hold_margin $hold_margin

# Slew after the new cells, then hold once more on what that moved
unset_case_analysis [get_ports {scan_mode scan_en}]
repair_design
set_case_analysis 1 [get_ports {scan_mode scan_en}]
repair_timing -hold -hold_margin $hold_margin
