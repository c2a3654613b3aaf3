# bae flow settings, by stage

set design bae
set flow_dir [file dirname [file normalize [info script]]]
set platform $::env(PLATFORM_DIR)
set results $::env(RESULTS)
set reports $::env(REPORTS)

# Commands of the layout tool that OpenROAD lacks
source [file join [file dirname $flow_dir] tools layout_hooks.tcl]

# Kit
set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs [lmap vt {L R SL} { string cat $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }]
set macro_masters {fakeram_256x64 fakeregfile_64x64}
set site asap7sc7p5t
set tap_master TAPCELL_ASAP7_75t_L

# Flip-flops and clock cells are LVT only. DFFHQx4 and DFFLQx4 have no scan twin,
# and the xp cells crowd the pins of M1.
set dont_use {
    *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFLQx4*
    DFF*_ASAP7_75t_R DFF*_ASAP7_75t_SL SDF*_ASAP7_75t_R SDF*_ASAP7_75t_SL
    DHL*_ASAP7_75t_R DHL*_ASAP7_75t_SL DLL*_ASAP7_75t_R DLL*_ASAP7_75t_SL
}

proc liberty_files {corner} {
    set dir $::platform/lib/NLDM
    set files {}
    foreach vt {LVT RVT SLVT} {
        lappend files $dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
            $dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
            $dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz \
            $dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz \
            $dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    }
    foreach macro $::macro_masters {
        lappend files $dir/$macro.lib
    }
    return $files
}

# Several corners are read as named corners, the first being the slow one
proc read_kit {corners} {
    read_lef $::tech_lef
    foreach lef $::cell_lefs {
        read_lef $lef
    }
    foreach macro $::macro_masters {
        read_lef $::platform/lef/$macro.lef
    }
    if {[llength $corners] > 1} {
        define_corners {*}$corners
        foreach corner $corners {
            foreach lib [liberty_files $corner] {
                read_liberty -corner $corner $lib
            }
        }
    } else {
        foreach lib [liberty_files $corners] {
            read_liberty $lib
        }
    }
}

# Wire values of the kit's extraction, and M8 and M9, which the kit leaves without resistance
proc set_wire_values {} {
    source $::platform/setRC.tcl
    set_layer_rc -layer M8 -resistance 8.4e-3
    set_layer_rc -layer M9 -resistance 8.9e-3
}

# Floorplan
# Each slice count has an outline of its own, from 63% utilization of its scan
# netlist at 1.4:1 (doc/plan.rst, Floorplan and Two-slice derivative). Four
# slices is frozen at RTL freeze, since chip integration has placed it.
set slices $::env(SLICES)
set outlines {
    4 {{0 0 269.784 193.32} {1.08 1.08 268.704 192.24}}
    2 {{0 0 207.036 148.5} {1.08 1.08 205.956 147.42}}
}
if {![dict exists $outlines $slices]} {
    error "settings: no outline for $slices slices"
}
lassign [dict get $outlines $slices] die_area core_area
set bank_channel 12.0
set bank_gap 5.0
# Gap between the two macros of a bank column. Flush macros left the pins
# at their shared edge reachable only through the neighbour's obstruction.
set stack_gap 0.54
set strip_shares {45 52}
set address_channel 10.0

# At two slices the bank rows fill the core's width, so the descriptor and FIFO
# macros stand in the central band, at its west and east ends, and the design
# side and backdoor pins keep to the band's stretch of their edges.
set side_macros [dict get {4 strips 2 band} $slices]
set band_pin_edges [dict get {4 {} 2 {west east}} $slices]
set descriptor_offset 33.5
set fifo_channel 26.0
set macro_halo {1.0 1.0}
set tap_distance 25.0
set signal_layers M2-M7
set clock_layers M5-M7

# Pins: edge, layer and the ports of each interface
set pin_edges {
    west  M4 {^emu_ ^clk_emu$ ^rst_emu_n$}
    east  M6 {^host_ ^clk_host$ ^rst_host_n$}
    south M5 {^ring_ ^clk_ring$ ^rst_ring_n$}
    north M5 {^scan_ ^clk_core$ ^rst_core_n$}
}
set pin_centre {clk_emu clk_host clk_ring clk_core}
set pin_span 0.8

# Power grid
set rail_width 0.018
set strap_layers {
    M5 0.12  0.072 5.4  0.300
    M6 0.288 0.096 5.4  0.513
    M7 0.544 0.256 21.6 2.0
    M8 1.8   4.45  12.5 2.0
    M9 1.8   4.45  12.5 2.0
}
set cut_pitch {
    M6 0.078
    M8 0.114
}

# Scan chains, stitched after the first global placement. Chains are numbered
# in this order of clocks, so the constraints can name each chain's ports.
set scan_chains {clk_core 13 clk_emu 1 clk_host 1 clk_ring 1}
set scan_band 5.0
set scan_order columns
set scan_lockup DLLx1_ASAP7_75t_L
set scan_out_gate AND2x2_ASAP7_75t_L

# Placement
set place_density 0.70
set place_pad 1

# Clock tree: LVT buffers, wires estimated on M5, macros on the register tree
set clock_corners {SS TT FF}
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_wire_layer M5
set clock_max_skew 40
# Macros are led by 40 ps on the register tree. With no lead, hold cells at the
# macro inputs crowded the bank channels and routing left 11,569 markers; the
# lead costs clk_core skew with the macros' clock pins counted (runs/07).
set clock_macro_lead 40
# In shift the scan clock enters all four trees, so chains and paths between
# domains see the difference of their latencies. clk_host and clk_ring, whose
# trees are short, are balanced to clk_core and clk_emu at their roots.
set clock_balanced {clk_core clk_emu clk_host clk_ring}
set clock_balance_inverter INVx4_ASAP7_75t_L
set clock_balance_tolerance 10
set hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
set hold_margin 0

# Routing
set route_adjustment 0.25

# ECO
set scan_out_buffer BUFx4_ASAP7_75t_R

# Finish
set fill_cells {
    FILLER_ASAP7_75t_L FILLER_ASAP7_75t_R FILLER_ASAP7_75t_SL
    FILLERxp5_ASAP7_75t_L FILLERxp5_ASAP7_75t_R FILLERxp5_ASAP7_75t_SL
}
