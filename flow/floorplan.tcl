# Floorplan of bae

source [file join [file dirname [info script]] settings.tcl]

read_kit SS
read_verilog $results/1_synth.v
link_design $design
read_sdc $::env(SDC)

source $flow_dir/scan.tcl

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set db [ord::get_db]

# Areas from the netlist
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
foreach lib [$db getLibs] {
    set site_master [$lib findSite $site]
    if {$site_master ne "NULL"} {
        break
    }
}
set site_width [expr {double([$site_master getWidth]) / $dbu}]
set row_height [expr {double([$site_master getHeight]) / $dbu}]
set tap [$db findMaster $tap_master]
set tap_area [expr {double([$tap getWidth]) * [$tap getHeight] / $dbu / $dbu}]
puts [format "floorplan: standard cells with scan %.1f um2, macros %.1f um2" $cell_area $macro_area]

# Macros
proc macro_size {name} {
    set master [$::db findMaster $name]
    list [expr {double([$master getWidth]) / $::dbu}] [expr {double([$master getHeight]) / $::dbu}]
}
lassign [macro_size fakeram_256x64] ram_width ram_height
lassign [macro_size fakeregfile_64x64] file_width file_height

set banks [dict create]
set descriptor ""
set fifo {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set name [$inst getName]
    set plain [string map {\\ ""} $name]
    if {[regexp {u_bank\[([0-9]+)\].*u_slice\[([0-9]+)\]} $plain -> bank slice]} {
        dict set banks $bank $slice $name
    } elseif {[regexp {u_descriptors} $plain]} {
        set descriptor $name
    } elseif {[regexp {u_(req|rsp)_fifo.*u_ram\[([0-9]+)\]} $plain -> direction index]} {
        lappend fifo [list $direction $index $name]
    } else {
        error "floorplan: macro $name has no place in the arrangement"
    }
}
set slices [dict size [dict get $banks 0]]
if {[dict size $banks] != 8 || $descriptor eq "" || [llength $fifo] != 4} {
    error "floorplan: expected 8 banks, a descriptor table and 4 FIFO macros"
}
set bank_rows [expr {($slices + 1) / 2}]
set bank_width [expr {2 * $ram_width + $bank_channel}]
set bank_height [expr {$bank_rows * $ram_height + ($bank_rows - 1) * $stack_gap}]

# Die, core, rows and the kit's tracks. M2 has five tracks inside each row and two on its edges.
initialize_floorplan -site $site -die_area $die_area -core_area $core_area
lassign $core_area core_x0 core_y0 core_x1 core_y1
set core_width [expr {$core_x1 - $core_x0}]
set core_height [expr {$core_y1 - $core_y0}]
foreach grid [$block getTrackGrids] {
    odb::dbTrackGrid_destroy $grid
}
make_tracks M1 -x_offset 0.009 -x_pitch 0.036 -y_offset 0.009 -y_pitch 0.036
foreach offset {0.045 0.081 0.117 0.153 0.189 0.225 0.270} {
    make_tracks M2 -x_offset 0.009 -x_pitch 0.036 -y_offset $offset -y_pitch $row_height
}
make_tracks M3 -x_offset 0.009 -x_pitch 0.036 -y_offset 0.009 -y_pitch 0.036
make_tracks M4 -x_offset 0.009 -x_pitch 0.036 -y_offset 0.012 -y_pitch 0.048
make_tracks M5 -x_offset 0.012 -x_pitch 0.048 -y_offset 0.012 -y_pitch 0.048
make_tracks M6 -x_offset 0.012 -x_pitch 0.048 -y_offset 0.016 -y_pitch 0.064
make_tracks M7 -x_offset 0.016 -x_pitch 0.064 -y_offset 0.016 -y_pitch 0.064
make_tracks M8 -x_offset 0.116 -x_pitch 0.080 -y_offset 0.116 -y_pitch 0.080
make_tracks M9 -x_offset 0.116 -x_pitch 0.080 -y_offset 0.116 -y_pitch 0.080

proc place_macros {} {
    global banks descriptor fifo slices bank_width bank_height bank_gap bank_channel strip_shares
    global ram_width ram_height file_width file_height address_channel stack_gap
    global core_width core_height core_x0 core_y0 core_x1 core_y1 west_strip band_bottom band_top

    set spare [expr {$core_width - 4 * $bank_width - 3 * $bank_gap}]
    lassign $strip_shares west east
    set west_strip [expr {$spare * $west / ($west + $east)}]
    set band_bottom [expr {$core_y0 + $bank_height}]
    set band_top [expr {$core_y1 - $bank_height}]
    if {$band_top - $band_bottom < 5.0} {
        error [format "floorplan: the central band is %.1f um high" [expr {$band_top - $band_bottom}]]
    }

    # Banks 0 to 3 along the north edge and 7 to 4 along the south edge, west to east.
    # The west column is mirrored so that every macro's pins face the channel inside its bank.
    for {set column 0} {$column < 4} {incr column} {
        set x [expr {$core_x0 + $west_strip + $column * ($bank_width + $bank_gap)}]
        foreach bank [list $column [expr {7 - $column}]] {
            set y [expr {$bank < 4 ? $core_y1 - $bank_height : $core_y0}]
            dict for {slice name} [dict get $banks $bank] {
                set east [expr {$slice % 2}]
                set row [expr {$slice / 2}]
                set macro_x [expr {$x + $east * ($ram_width + $bank_channel)}]
                set macro_y [expr {$bank < 4 ? $y + $bank_height - ($row + 1) * $ram_height - $row * $stack_gap
                                                   : $y + $row * ($ram_height + $stack_gap)}]
                place_macro -macro_name $name -location [list $macro_x $macro_y] \
                    -orientation [expr {$east ? "R0" : "MY"}]
            }
        }
    }

    # Descriptor table at the band's west end, pins towards the band
    set band_middle [expr {($band_bottom + $band_top) / 2}]
    if {$::side_macros eq "strips"} {
        set x [expr {$core_x0 + $west_strip - $address_channel - $ram_width}]
    } else {
        set x [expr {$core_x0 + $::descriptor_offset}]
    }
    place_macro -macro_name $descriptor -orientation MY -location [list $x [expr {$band_middle - $ram_height / 2}]]

    # FIFO macros on the east edge, pins facing west: request FIFO above the response FIFO.
    # A halo between them lets the snap to the M4 tracks move each one without an overlap.
    # In the band they stand two high, the request FIFO in the column at the edge.
    set pitch [expr {$file_height + [lindex $::macro_halo 1]}]
    set fifo [lsort -index 0 [lsort -index 1 $fifo]]
    if {$::side_macros eq "strips"} {
        set columns [list $fifo]
    } else {
        set columns [list [lrange $fifo 0 1] [lrange $fifo 2 3]]
    }
    set x [expr {$core_x1 - $file_width}]
    foreach column $columns {
        set y [expr {$band_middle + [llength $column] * $pitch / 2.0}]
        foreach entry $column {
            set y [expr {$y - $pitch}]
            place_macro -macro_name [lindex $entry 2] -orientation R0 -location [list $x $y]
        }
        set x [expr {$x - $file_width - $::fifo_channel}]
    }
}

place_macros
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x [lindex $macro_halo 0] -halo_width_y [lindex $macro_halo 1]

set taps 0.0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $tap_master} {
        set taps [expr {$taps + $tap_area}]
    }
}
set utilization [expr {($cell_area + $taps + $macro_area) / ($core_width * $core_height)}]
puts [format "floorplan: core %.2f x %.2f um, west strip %.1f um, band %.1f um, utilization %.2f%%" \
          $core_width $core_height $west_strip [expr {$band_top - $band_bottom}] [expr {100 * $utilization}]]

# Pins, by interface, spread along the middle of their edge in name order.
# The interface clock sits in the middle of its group, its reset beside it.
proc port_order {names} {
    lsort -command {apply {{a b} {
        regexp {^(.*?)(?:\[([0-9]+)\])?$} $a -> base_a index_a
        regexp {^(.*?)(?:\[([0-9]+)\])?$} $b -> base_b index_b
        set order [string compare $base_a $base_b]
        if {$order == 0} {
            set order [expr {($index_a eq "" ? -1 : $index_a) - ($index_b eq "" ? -1 : $index_b)}]
        }
        return $order
    }}} $names
}

lassign $die_area - - die_width die_height
set placed {}
foreach {edge layer patterns} $pin_edges {
    set names {}
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {[lsearch -exact $placed $name] >= 0} {
            continue
        }
        foreach pattern $patterns {
            if {[regexp $pattern $name]} {
                lappend names $name
                break
            }
        }
    }
    set centre {}
    set names [port_order $names]
    foreach name $names {
        if {[lsearch -exact $pin_centre $name] >= 0} {
            set centre $name
        }
    }
    set names [lsearch -all -inline -not -exact $names $centre]
    set reset [lsearch -inline -regexp $names {^rst_}]
    set names [lsearch -all -inline -not -exact $names $reset]
    set half [expr {[llength $names] / 2}]
    set names [concat [lrange $names 0 [expr {$half - 1}]] $reset $centre [lrange $names $half end]]

    set length [expr {$edge in {north south} ? $die_width : $die_height}]
    set start 0.0
    if {$edge in $band_pin_edges} {
        set start $band_bottom
        set length [expr {$band_top - $band_bottom}]
    }
    set step [expr {$length * $pin_span / [llength $names]}]
    set position [expr {$start + ($length - $step * ([llength $names] - 1)) / 2}]
    foreach name $names {
        switch $edge {
            west  { set location [list 0 $position] }
            east  { set location [list $die_width $position] }
            south { set location [list $position 0] }
            north { set location [list $position $die_height] }
        }
        place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
        lappend placed $name
        set position [expr {$position + $step}]
    }
}
foreach bterm [$block getBTerms] {
    if {[lsearch -exact $placed [$bterm getName]] < 0} {
        error "floorplan: port [$bterm getName] belongs to no interface"
    }
}

set_routing_layers -signal $signal_layers -clock $clock_layers

write_db $results/2_floorplan.odb
write_def $results/2_floorplan.def
write_verilog $results/2_floorplan.v
