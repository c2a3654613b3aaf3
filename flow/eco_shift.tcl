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
# the crossings between registers keep their functional bounds, which leave
# them ample slack. The scan inputs are trimmed at the end.
repair_timing -hold -hold_margin $hold_margin

# Slew after the new cells, then hold once more on what that moved
unset_case_analysis [get_ports {scan_mode scan_en}]
repair_design
set_case_analysis 1 [get_ports {scan_mode scan_en}]
repair_timing -hold -hold_margin $hold_margin

# The scan inputs of the chains that start on clk_emu, clk_host and clk_ring are
# bounded in functional mode like a crossing (constraints/func.sdc), and the
# hold cells put on them here count against that bound. The repair pads ends
# that meet hold narrowly for coupling, which sign-off does not count, and so
# left these inputs 38 to 50 ps of shift hold slack and one of them 36 ps short
# of its functional bound (runs/13). Their hold cells are taken off again, one
# at a time, where shift hold stays at least scan_input_hold_keep ps at every
# corner.
set scan_crossing_inputs {scan_in[13] scan_in[14] scan_in[15]}
set scan_input_hold_keep 10.0

# Hold cells on the buffer path from a port to the scan input that it reaches,
# and that scan input
proc scan_input_path {port} {
    set net [[$::block findBTerm $port] getNet]
    set cells {}
    for {set depth 0} {$depth < 64} {incr depth} {
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                lappend loads $iterm
            }
        }
        if {[llength $loads] != 1} {
            error "eco: $port fans out to [llength $loads] pins on [$net getName]"
        }
        set load [lindex $loads 0]
        set inst [$load getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^SDF} $master]} {
            return [list $cells [$inst getName]/[[$load getMTerm] getName]]
        }
        if {![regexp {^(BUF|HB|INV)} $master]} {
            error "eco: $port reaches [$inst getName] ($master) before a scan input"
        }
        if {[string match hold* [$inst getName]] && ![string match INV* $master]} {
            lappend cells [$inst getName]
        }
        set net ""
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal]} {
                set net [$iterm getNet]
            }
        }
    }
    error "eco: no scan input behind $port"
}

foreach port $scan_crossing_inputs {
    lassign [scan_input_path $port] cells end
    set pin [get_pins $end]
    set before [get_property $pin slack_min]
    set removed 0
    foreach cell [lreverse $cells] {
        if {[$::block findInst $cell] eq "NULL"} {
            error "eco: no cell $cell"
        }
        trial_begin
        remove_buffers [list $cell]
        set keep [expr {[get_property $pin slack_min] >= $scan_input_hold_keep}]
        trial_end $keep
        incr removed $keep
    }
    puts [format "eco: %s to %s, %d of %d hold cells taken off, shift hold %.1f ps before and %.1f ps after" \
              $port $end $removed [llength $cells] $before [get_property $pin slack_min]]
}
