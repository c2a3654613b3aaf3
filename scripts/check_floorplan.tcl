# Floorplan and scan targets of bae, held against a saved stage and the flow's settings

source [file join [file dirname [info script]] .. flow settings.tcl]

set stage $::env(CHECK_STAGE)
read_db $::env(CHECK_DB)

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set failures 0

proc check {ok text} {
    if {$ok} {
        puts "check: pass  $text"
    } else {
        puts "check: FAIL  $text"
        incr ::failures
    }
}

proc microns {value} {
    expr {double($value) / $::dbu}
}

# Outline of each slice count, and the routing layers of the specification. Four
# slices is frozen at RTL freeze; two slices is the derivative's derived outline.
set outline_table {
    4 {{0 0 269.784 193.32} {1.08 1.08 268.704 192.24}}
    2 {{0 0 207.036 148.5} {1.08 1.08 205.956 147.42}}
}
if {![dict exists $outline_table $slices]} {
    puts "check: FAIL  no outline for $slices slices"
    exit 1
}
lassign [dict get $outline_table $slices] frozen_die frozen_core
set aspect_target 1.4
set signal_range {M2 M7}
set chain_balance 1.10

proc box_microns {box} {
    lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { format %.3f [microns $value] }
}
proc same_box {one two} {
    foreach a $one b $two {
        if {abs($a - $b) > 0.0005} {
            return 0
        }
    }
    return 1
}

# Settings
check [same_box $die_area $frozen_die] "settings: die $die_area"
check [same_box $core_area $frozen_core] "settings: core $core_area"
check [expr {$signal_layers eq [join $signal_range -]}] "settings: signal layers $signal_layers"
lassign $macro_halo halo_x halo_y
check [expr {$halo_x > 0 && $halo_y > 0}] "settings: macro halo $halo_x x $halo_y um"

# Outline and utilization
set core [$block getCoreArea]
set die [$block getDieArea]
check [same_box [box_microns $die] $frozen_die] "outline: die [box_microns $die], fixed $frozen_die"
check [same_box [box_microns $core] $frozen_core] "outline: core [box_microns $core], fixed $frozen_core"
set core_width [microns [$core dx]]
set core_height [microns [$core dy]]
set aspect [expr {$core_width / $core_height}]
check [expr {abs($aspect - $aspect_target) < 0.01 * $aspect_target}] \
    [format "core %.3f x %.3f um, aspect %.3f" $core_width $core_height $aspect]

set cell_area 0.0
set macro_area 0.0
set macros {}
set cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
    } elseif {![$master isFiller]} {
        set cell_area [expr {$cell_area + $area}]
        lappend cells $inst
    }
}
set utilization [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
puts [format "check: note  utilization %.2f%% at %s on the fixed outline (cells and taps %.0f um2, macros %.0f um2)" \
          $utilization $stage $cell_area $macro_area]

# Macros: every bank holds its slices in two columns, the west one mirrored so
# that all pins face the channel. FIFO macros face west, at the east edge or, in
# the band, the request FIFOs at the edge and the response FIFOs one channel in.
set banks [dict create]
set wrong {}
set fifo_boxes {}
foreach inst $macros {
    set name [string map {\\ ""} [$inst getName]]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend wrong "$name not fixed"
    }
    if {[regexp {u_bank\[([0-9]+)\].*u_slice\[([0-9]+)\]} $name -> bank slice]} {
        dict lappend banks $bank [list [microns [$box xMin]] [$inst getOrient] $name [microns [$box yMin]]]
    } elseif {[regexp {u_descriptors} $name]} {
        if {[$inst getOrient] ne "MY"} {
            lappend wrong "$name [$inst getOrient], pins away from the band"
        }
    } elseif {[regexp {u_(req|rsp)_fifo} $name -> direction]} {
        set gap [expr {[microns [$core xMax]] - [microns [$box xMax]]}]
        if {$side_macros eq "band" && $direction eq "rsp"} {
            set gap [expr {$gap - [microns [$box dx]] - $fifo_channel}]
        }
        if {[$inst getOrient] ne "R0" || $gap > 0.5 || $gap < -0.5} {
            lappend wrong [format "%s %s, %.2f um from its place at the east edge" $name [$inst getOrient] $gap]
        }
        lappend fifo_boxes [list $name [microns [$box yMin]] [microns [$box yMax]]]
    }
}
set middle [expr {([microns [$core yMin]] + [microns [$core yMax]]) / 2}]
set bank_x {}
dict for {bank entries} $banks {
    set xs [lsort -real -unique [lmap entry $entries { lindex $entry 0 }]]
    if {[llength $xs] != 2} {
        lappend wrong "bank $bank in [llength $xs] columns"
    }
    foreach entry $entries {
        lassign $entry x orient name y
        set expected [expr {$x == [lindex $xs 0] ? "MY" : "R0"}]
        if {$orient ne $expected} {
            lappend wrong "$name $orient, $expected in its column"
        }
        if {($y > $middle) != ($bank < 4)} {
            lappend wrong "$name in the wrong row"
        }
    }
    dict set bank_x $bank [lindex $xs 0]
}
if {[dict size $bank_x] == 8} {
    set order_north [lsort -real [lmap bank {0 1 2 3} { dict get $bank_x $bank }]]
    if {$order_north ne [lmap bank {0 1 2 3} { dict get $bank_x $bank }]} {
        lappend wrong "banks 0 to 3 not west to east"
    }
    if {[lmap bank {7 6 5 4} { dict get $bank_x $bank }] ne $order_north} {
        lappend wrong "banks 7 to 4 not under banks 0 to 3"
    }
} else {
    lappend wrong "[dict size $bank_x] banks"
}
# The band between the bank rows
set band_bottom [microns [$core yMin]]
set band_top [microns [$core yMax]]
foreach inst $macros {
    set name [string map {\\ ""} [$inst getName]]
    if {[regexp {u_bank\[([0-9]+)\]} $name -> bank]} {
        set box [$inst getBBox]
        if {$bank < 4} {
            set band_top [expr {min($band_top, [microns [$box yMin]])}]
        } else {
            set band_bottom [expr {max($band_bottom, [microns [$box yMax]])}]
        }
    }
}
if {$side_macros eq "band"} {
    foreach entry $fifo_boxes {
        lassign $entry name bottom top
        if {$bottom < $band_bottom || $top > $band_top} {
            lappend wrong [format "%s at %.2f to %.2f um, outside the band" $name $bottom $top]
        }
    }
}
foreach line [lrange $wrong 0 9] {
    puts "check: $line"
}
check [expr {[llength $wrong] == 0}] "macros: [llength $macros] placed, arrangement and orientation ([llength $wrong] faults)"

# Keep-outs: no standard cell inside a macro's halo
set intrusions 0
foreach inst $macros {
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - int($halo_x * $dbu) + 1}]
    set y0 [expr {[$box yMin] - int($halo_y * $dbu) + 1}]
    set x1 [expr {[$box xMax] + int($halo_x * $dbu) - 1}]
    set y1 [expr {[$box yMax] + int($halo_y * $dbu) - 1}]
    foreach cell $cells {
        if {[$cell getPlacementStatus] eq "NONE"} {
            continue
        }
        set other [$cell getBBox]
        if {[$other xMin] < $x1 && [$other xMax] > $x0 && [$other yMin] < $y1 && [$other yMax] > $y0} {
            incr intrusions
            if {$intrusions <= 5} {
                puts "check: cell [$cell getName] inside the halo of [$inst getName]"
            }
        }
    }
}
check [expr {$intrusions == 0}] "keep-outs: $intrusions cells inside macro halos"

# Pins: each interface on its own edge, on signal layers
set low [[[ord::get_db_tech] findLayer [lindex $signal_range 0]] getRoutingLevel]
set high [[[ord::get_db_tech] findLayer [lindex $signal_range 1]] getRoutingLevel]
set interfaces {
    west  {^emu_ ^clk_emu$ ^rst_emu_n$}
    east  {^host_ ^clk_host$ ^rst_host_n$}
    south {^ring_ ^clk_ring$ ^rst_ring_n$}
    north {^scan_ ^clk_core$ ^rst_core_n$}
}
set misplaced 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set edge ""
    dict for {side patterns} $interfaces {
        foreach pattern $patterns {
            if {[regexp $pattern $name]} {
                set edge $side
            }
        }
    }
    set boxes [concat {*}[lmap pin [$bterm getBPins] { $pin getBoxes }]]
    set ok [expr {$edge ne "" && [llength $boxes] > 0}]
    foreach box $boxes {
        set level [[$box getTechLayer] getRoutingLevel]
        set on_edge [switch $edge {
            west  { expr {[$box xMin] == [$die xMin]} }
            east  { expr {[$box xMax] == [$die xMax]} }
            south { expr {[$box yMin] == [$die yMin]} }
            north { expr {[$box yMax] == [$die yMax]} }
            default { expr 0 }
        }]
        set ok [expr {$ok && $on_edge && $level >= $low && $level <= $high}]
        if {$edge in $band_pin_edges} {
            set ok [expr {$ok && [microns [$box yMin]] >= $band_bottom && [microns [$box yMax]] <= $band_top}]
        }
    }
    if {!$ok} {
        incr misplaced
        if {$misplaced <= 5} {
            puts "check: port $name is not on the [expr {$edge eq "" ? "expected" : $edge}] edge on M2 to M7[expr {$edge in $band_pin_edges ? " beside the band" : ""}]"
        }
    }
    if {$name eq "clk_core" && [llength $boxes]} {
        set box [lindex $boxes 0]
        set offset [expr {abs(([$box xMin] + [$box xMax]) / 2.0 - ([$die xMin] + [$die xMax]) / 2.0) / [$die dx]}]
        check [expr {$offset < 0.05}] [format "clk_core %.1f%% of the width from the north centre" [expr {100 * $offset}]]
    }
}
check [expr {$misplaced == 0}] "pins: $misplaced ports off their interface's edge"

# Routing layers
check [expr {[$block getMinRoutingLayer] == $low && [$block getMaxRoutingLayer] == $high}] \
    "routing layers of the design: levels [$block getMinRoutingLayer] to [$block getMaxRoutingLayer]"

# Scan: every flip-flop but the reset synchronizers' first stages is a scan cell
# whose enable comes from scan_en. Buffers and inverter pairs that repair added are
# looked through. An unstitched scan input still reads its own flop's output.
proc source_of {net} {
    set inverted 0
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [list port [$bterm getName] $inverted]
            }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return [list none "" $inverted]
        }
        set master [[$driver getMaster] getName]
        if {![regexp {^(BUF|INV|CKINV|HB)} $master]} {
            return [list inst [$driver getName] $inverted]
        }
        if {[regexp {^(INV|CKINV)} $master]} {
            set inverted [expr {!$inverted}]
        }
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal]} {
                set net [$iterm getNet]
            }
        }
    }
    return [list none "" $inverted]
}

# Clock root port and nearest clock gate of a flop or latch
proc clock_of {inst} {
    set net [[$inst findITerm CLK] getNet]
    set key [$net getName]
    if {[info exists ::clock_cache($key)]} {
        return $::clock_cache($key)
    }
    set ::clock_cache($key) [clock_of_net $net]
}

proc clock_of_net {net} {
    set branch ""
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [list [$bterm getName] [expr {$branch eq "" ? [$bterm getName] : $branch}]]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            break
        }
        set master [[$driver getMaster] getName]
        if {[string match ICG* $master] && $branch eq ""} {
            set branch [$driver getName]
        }
        set net [[$driver findITerm [expr {[string match ICG* $master] ? "CLK" : "A"}]] getNet]
    }
    return {none none}
}

# Each chain runs from scan_in[i] to scan_out[i] through every scan flop once, and
# passes a lockup latch wherever it changes clock or clock gate
proc check_chains {scan_cells} {
    global block
    set seen [dict create]
    set faults {}
    set lengths {}
    set index 0
    while {[set port [$block findBTerm scan_out\[$index\]]] ne "NULL"} {
        set net [$port getNet]
        set length 0
        set lockups 0
        set roots {}
        set after ""
        for {set step 0} {$step < 100000} {incr step} {
            lassign [source_of $net] kind name
            if {$kind eq "port"} {
                if {$name ne "scan_in\[$index\]"} {
                    lappend faults "chain $index starts at $name"
                }
                break
            }
            if {$kind ne "inst"} {
                lappend faults "chain $index broken after $length flops"
                break
            }
            set inst [$block findInst $name]
            set master [[$inst getMaster] getName]
            if {$length == 0 && [string match AND2* $master]} {
                # scan_out is gated by scan_mode
                set gated 0
                foreach pin {A B} other {B A} {
                    if {[source_of [[$inst findITerm $pin] getNet]] eq {port scan_mode 0}} {
                        set net [[$inst findITerm $other] getNet]
                        set gated 1
                    }
                }
                if {!$gated} {
                    lappend faults "scan_out\[$index\] is not gated by scan_mode"
                    break
                }
                continue
            }
            if {[string match DLL* $master]} {
                incr lockups
                set net [[$inst findITerm D] getNet]
                set after lockup
                continue
            }
            if {![regexp {^SDF[HL]x} $master]} {
                lappend faults "chain $index passes $name ($master)"
                break
            }
            if {[dict exists $seen $name]} {
                lappend faults "$name in two chains"
                break
            }
            dict set seen $name $index
            incr length
            lassign [clock_of $inst] root branch
            lappend roots $root
            if {$after ne "" && $after ne "lockup" && $after ne $branch} {
                lappend faults "chain $index changes from $after to $branch without a lockup latch"
            }
            set after $branch
            set net [[$inst findITerm SI] getNet]
        }
        puts "check: chain $index: $length flops on [lsort -unique $roots], $lockups lockup latches"
        lappend lengths $length
        incr index
    }
    foreach fault [lrange $faults 0 9] {
        puts "check: $fault"
    }
    check [expr {[llength $faults] == 0 && [dict size $seen] == $scan_cells}] \
        "scan: $index chains hold [dict size $seen] of $scan_cells scan flops ([llength $faults] faults)"

    # The longest chain sets the shift cycles of every pattern
    set mean [expr {double([dict size $seen]) / max($index, 1)}]
    set longest [tcl::mathfunc::max 0 {*}$lengths]
    check [expr {$index > 0 && $longest <= $::chain_balance * $mean}] \
        [format "scan: longest chain %d flops, %.1f%% over the mean of %.1f (limit %.0f%%)" \
             $longest [expr {100 * ($longest / $mean - 1)}] $mean [expr {100 * ($::chain_balance - 1)}]]
}

set scan_cells 0
set plain_flops 0
set enables {}
set stitched 0
foreach inst $cells {
    set master [[$inst getMaster] getName]
    if {[regexp {^SDF[HL]x} $master]} {
        incr scan_cells
        if {[source_of [[$inst findITerm SE] getNet]] ne {port scan_en 0}} {
            lappend enables [$inst getName]
        }
        lassign [source_of [[$inst findITerm SI] getNet]] kind name
        if {!($kind eq "inst" && $name eq [$inst getName])} {
            incr stitched
        }
    } elseif {[regexp {^DFF[HL]Q} $master]} {
        incr plain_flops
    }
}
check [expr {$scan_cells > 0 && $plain_flops == 0}] "scan: $scan_cells scan flip-flops, $plain_flops plain ones"
foreach name [lrange $enables 0 4] {
    puts "check: scan enable of $name does not come from scan_en"
}
check [expr {[llength $enables] == 0}] "scan: [llength $enables] scan enables not driven from scan_en"
if {$stitched == 0} {
    puts "check: note  scan chains not stitched yet"
} else {
    check [expr {$stitched == $scan_cells}] "scan: $stitched of $scan_cells scan inputs stitched"
    check_chains $scan_cells
}

if {$failures} {
    puts "check: $failures failed"
    exit 1
}
puts "check: all passed"
