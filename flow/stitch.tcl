# Scan chain stitching by location, after a first global placement

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set lockup_master [$db findMaster $scan_lockup]
set gate_master [$db findMaster $scan_out_gate]

# Clock root port and branch (the nearest clock gate) of a flop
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
    for {set depth 0} {$depth < 64} {incr depth} {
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
        if {[string match ICG* $master]} {
            if {$branch eq ""} {
                set branch [$driver getName]
            }
            set net [[$driver findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|CKINV)} $master]} {
            foreach iterm [$driver getITerms] {
                if {[$iterm isInputSignal]} {
                    set net [$iterm getNet]
                }
            }
        } else {
            break
        }
    }
    error "stitch: no clock port found on [$net getName]"
}

proc location {inst} {
    lassign [$inst getLocation] x y
    list [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}]
}

# Boustrophedon order in bands of scan_band um, alternate bands running back.
# Bands run along the columns (scan_order columns) or the rows (rows). Over the
# bank rows the macros leave M6 as the only horizontal signal layer, so bands
# along the columns keep the chain's hops in the channels and off the macros.
proc serpentine {insts} {
    set keyed {}
    foreach inst $insts {
        lassign [location $inst] x y
        if {$::scan_order eq "columns"} {
            lassign [list $y $x] x y
        }
        set band [expr {int($y / $::scan_band)}]
        lappend keyed [list $band [expr {$band % 2 ? -$x : $x}] $inst]
    }
    # By band first, then along the band
    lmap entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] { lindex $entry 2 }
}

# Flops by clock root and branch. Falling-edge flops form branches of their own.
set domains [dict create]
set flop_count 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^SDF([HL])x} $master -> edge]} {
        continue
    }
    lassign [clock_of $inst] root branch
    if {$edge eq "L"} {
        append branch " falling"
    }
    dict set domains $root $branch 1
    lappend members([list $root $branch]) $inst
    incr flop_count
}

# Every clock with flops has its own chains
if {[lsort [dict keys $domains]] ne [lsort [dict keys $scan_chains]]} {
    error "stitch: flops on [dict keys $domains], chains set for [dict keys $scan_chains]"
}

# Order of a set of flops: branch after branch, each in serpentine order, the
# branches taken by the place of their first flop along the same serpentine
proc chain_order {entries} {
    set by_branch [dict create]
    foreach entry $entries {
        dict lappend by_branch [lindex $entry 1] [lindex $entry 0]
    }
    set heads {}
    dict for {branch insts} $by_branch {
        set ordered [serpentine $insts]
        lappend heads [list [lindex $ordered 0] $branch $ordered]
    }
    set sequence {}
    foreach head [lsort -command {apply {{a b} {
        set order [lmap entry [list $a $b] { lindex $entry 0 }]
        expr {[lindex [serpentine $order] 0] eq [lindex $a 0] ? -1 : 1}
    }}} $heads] {
        foreach inst [lindex $head 2] {
            lappend sequence [list $inst [lindex $head 1]]
        }
    }
    return $sequence
}

proc domain_entries {root} {
    set entries {}
    foreach branch [dict keys [dict get $::domains $root]] {
        foreach inst $::members([list $root $branch]) {
            lappend entries [list $inst $branch]
        }
    }
    return $entries
}

# Each chain takes the free scan_in port of its clock nearest to one of its ends, and
# runs from that end, to keep the input wire short
proc port_location {name} {
    set box [[lindex [[$::block findBTerm $name] getBPins] 0] getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
proc distance {inst place} {
    lassign [$inst getLocation] x y
    lassign $place px py
    expr {abs($x - $px) + abs($y - $py)}
}

# Chains are balanced for shift time. A clock with a single chain and fewer flops
# than the balanced length fills its chain with flops of the clock that has the most
# chains, the ones nearest its last flop, behind a lockup latch.
set chain_total 0
set donor ""
dict for {root count} $scan_chains {
    incr chain_total $count
    if {$donor eq "" || $count > [dict get $scan_chains $donor]} {
        set donor $root
    }
}
set balanced [expr {int(ceil(double($flop_count) / $chain_total))}]
set donor_pool [domain_entries $donor]
set filled [dict create]
set first 0
dict for {root count} $scan_chains {
    if {$root ne $donor && $count == 1} {
        set own [chain_order [domain_entries $root]]
        set place [port_location scan_in\[$first\]]
        if {[distance [lindex $own end 0] $place] < [distance [lindex $own 0 0] $place]} {
            set own [lreverse $own]
        }
        set need [expr {$balanced - [llength $own]}]
        if {$need > 0} {
            set tail [[lindex $own end 0] getLocation]
            set keyed [lmap entry $donor_pool { list [distance [lindex $entry 0] $tail] $entry }]
            set keyed [lsort -real -index 0 $keyed]
            set fill [chain_order [lmap item [lrange $keyed 0 [expr {$need - 1}]] { lindex $item 1 }]]
            set donor_pool [lmap item [lrange $keyed $need end] { lindex $item 1 }]
            if {[distance [lindex $fill end 0] $tail] < [distance [lindex $fill 0 0] $tail]} {
                set fill [lreverse $fill]
            }
            set own [concat $own $fill]
        }
        dict set filled $root [list $own]
    }
    incr first $count
}

set pools [dict create]
dict for {root count} $scan_chains {
    if {[dict exists $filled $root]} {
        dict set pools $root [dict get $filled $root]
        continue
    }
    set sequence [chain_order [expr {$root eq $donor ? $donor_pool : [domain_entries $root]}]]
    set size [expr {int(ceil(double([llength $sequence]) / $count))}]
    set pool {}
    for {set index 0} {$index < $count} {incr index} {
        lappend pool [lrange $sequence [expr {$index * $size}] [expr {($index + 1) * $size - 1}]]
    }
    dict set pools $root $pool
}

set chains {}
set first 0
dict for {root count} $scan_chains {
    set pool [dict get $pools $root]
    if {[dict exists $filled $root]} {
        lappend chains {*}$pool
        incr first $count
        continue
    }
    for {set index $first} {$index < $first + $count} {incr index} {
        set place [port_location scan_in\[$index\]]
        set best -1
        set best_distance 1e18
        set reverse 0
        for {set k 0} {$k < [llength $pool]} {incr k} {
            set chain [lindex $pool $k]
            set head [distance [lindex $chain 0 0] $place]
            set tail [distance [lindex $chain end 0] $place]
            if {min($head, $tail) < $best_distance} {
                set best $k
                set best_distance [expr {min($head, $tail)}]
                set reverse [expr {$tail < $head}]
            }
        }
        set chain [lindex $pool $best]
        set pool [lreplace $pool $best $best]
        lappend chains [expr {$reverse ? [lreverse $chain] : $chain}]
    }
    incr first $count
}

# A chain never ends on a synchronizer's first stage
proc first_stage {inst} {
    regexp {stage1_q} [$inst getName]
}
set chains [lmap chain $chains {
    set last [expr {[llength $chain] - 1}]
    while {$last > 0 && [first_stage [lindex $chain $last 0]]} {
        set chain [concat [lrange $chain 0 [expr {$last - 2}]] [list [lindex $chain $last] [lindex $chain $last-1]]]
    }
    set chain
}]

# Nor does one feed a lockup latch. Where a branch's run ends on a first
# stage, the last other flop of the run moves to its end.
set chains [lmap chain $chains {
    set start 0
    for {set index 0} {$index < [llength $chain] - 1} {incr index} {
        set branch [lindex $chain $index 1]
        if {[lindex $chain $index+1 1] eq $branch} {
            continue
        }
        if {[first_stage [lindex $chain $index 0]]} {
            set other $index
            while {$other >= $start && [first_stage [lindex $chain $other 0]]} {
                incr other -1
            }
            if {$other < $start} {
                puts "stitch: a run of first stages only, at [[lindex $chain $index 0] getName]"
            } else {
                set moved [lindex $chain $other]
                set chain [linsert [lreplace $chain $other $other] $index $moved]
                puts "stitch: [[lindex $moved 0] getName] moved behind [[lindex $chain $index-1 0] getName]"
            }
        }
        set start [expr {$index + 1}]
    }
    set chain
}]

# Wiring
proc output_net {inst} {
    set iterm [$inst findITerm QN]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block [$inst getName]_scan]
        $iterm connect $net
    }
    return $net
}

set lockups 0
set index 0
foreach chain $chains {
    set port_in [$block findBTerm scan_in\[$index\]]
    set port_out [$block findBTerm scan_out\[$index\]]
    if {$port_in eq "NULL" || $port_out eq "NULL"} {
        error "stitch: no scan_in\[$index\] or scan_out\[$index\] port"
    }
    set previous ""
    set previous_branch ""
    foreach entry $chain {
        lassign $entry inst branch
        set scan_input [$inst findITerm SI]
        $scan_input disconnect
        if {$previous eq ""} {
            $scan_input connect [$port_in getNet]
        } elseif {$branch eq $previous_branch} {
            $scan_input connect [output_net $previous]
        } else {
            # Lockup latch on the launching branch's clock, open while it is low,
            # so that the hop into the next branch holds a half period longer.
            # A hop between clocks is named after the launching one, which the
            # constraints bound.
            set launch_root [lindex [clock_of $previous] 0]
            set name scan_lockup_${index}_$lockups
            if {$launch_root ne [lindex [clock_of $inst] 0]} {
                set name scan_hop_${index}_from_$launch_root
            }
            set latch [odb::dbInst_create $block $lockup_master $name]
            [$latch findITerm D] connect [output_net $previous]
            [$latch findITerm CLK] connect [[$previous findITerm CLK] getNet]
            set net [odb::dbNet_create $block ${name}_q]
            [$latch findITerm Q] connect $net
            $scan_input connect $net
            $latch setLocation {*}[$previous getLocation]
            $latch setPlacementStatus PLACED
            incr lockups
        }
        set previous $inst
        set previous_branch $branch
    }

    # The port's old driver (a tie cell in the RTL) gives way to a gate that passes the
    # last flop only under scan_mode, so that scan_out stays low in functional mode
    set net [$port_out getNet]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
            $iterm disconnect
            set used 0
            foreach other [$driver getITerms] {
                if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
                    set used 1
                }
            }
            if {!$used} {
                odb::dbInst_destroy $driver
            }
        }
    }
    set gate [odb::dbInst_create $block $gate_master scan_out_gate_$index]
    [$gate findITerm A] connect [output_net $previous]
    [$gate findITerm B] connect [[$block findBTerm scan_mode] getNet]
    [$gate findITerm Y] connect $net
    $gate setLocation {*}[$previous getLocation]
    $gate setPlacementStatus PLACED
    incr index
}

# Nets that only looped a flop onto itself before stitching
foreach net [$block getNets] {
    if {[string match *_scan_loop [$net getName]] && [llength [$net getITerms]] == 1} {
        odb::dbNet_destroy $net
    }
}

puts "stitch: $flop_count flops in [llength $chains] chains over [dict size $domains] clocks, $lockups lockup latches"
foreach chain $chains {
    set roots {}
    foreach entry $chain {
        set root [lindex [clock_of [lindex $entry 0]] 0]
        if {[lindex $roots end] ne $root} {
            lappend roots $root
        }
    }
    puts "stitch: chain of [llength $chain] on [join $roots {, then }]"
}
