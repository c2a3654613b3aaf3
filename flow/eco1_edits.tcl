# Functional ECO of release 1.1 on the final database of release 1.0
#
# The patch's cones come as data from scripts/eco_cones.py (ECO_PATCH). New
# registers take the scan twin of their cell, a leaf buffer of their clock's
# tree and a place in a scan chain of their branch. Unchanged cells are locked
# by the round that sources this file, so only new cells are placed.

source $::env(ECO_PATCH)

set db [ord::get_db]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set scan_twins {
    {^DFFHQNx([123])_ASAP7_75t_L$} SDFHx\\1_ASAP7_75t_L
    {^DFFLQNx([123])_ASAP7_75t_L$} SDFLx\\1_ASAP7_75t_L
}
set tie_cells {0 TIELOx1_ASAP7_75t_L 1 TIEHIx1_ASAP7_75t_L}
set eco_prefix eco1_


# Names as the database keeps them: brackets inside a name are escaped, as for
# the escaped identifiers of the netlists, so that DEF, Verilog and SPEF name
# the new cells and nets like the existing ones
proc db_name {name} {
    string map [list "\[" "\\\[" "\]" "\\\]"] $name
}

proc new_inst {master_name name} {
    set name [db_name $name]
    set master [$::db findMaster $master_name]
    if {$master eq "NULL"} {
        error "eco: no cell $master_name"
    }
    set inst [odb::dbInst_create $::block $master $name]
    if {$inst eq "NULL"} {
        error "eco: cannot create $name"
    }
    lappend ::eco_new $inst
    return $inst
}

proc net_named {name} {
    set name [db_name $name]
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $name]
    }
    return $net
}

# The net that a reference of the patch names. A port is read behind its input
# buffer, which sign-off wants as the port's only load.
set tie_count 0
proc reference_net {ref} {
    lassign [split $ref :] kind name
    set name [join [lrange [split $ref :] 1 end] :]
    switch $kind {
        new {
            return [net_named $name]
        }
        pin {
            set cut [string last / $name]
            set inst [$::block findInst [db_name [string range $name 0 [expr {$cut - 1}]]]]
            if {$inst eq "NULL"} {
                error "eco: no instance for $ref"
            }
            set iterm [$inst findITerm [string range $name [expr {$cut + 1}] end]]
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $::block [$inst getName]_eco_out]
                $iterm connect $net
            }
            return $net
        }
        port {
            set net [[$::block findBTerm $name] getNet]
            set loads {}
            foreach iterm [$net getITerms] {
                if {[$iterm isInputSignal]} {
                    lappend loads $iterm
                }
            }
            if {[llength $loads] == 1} {
                set inst [[lindex $loads 0] getInst]
                if {[regexp {^BUF} [[$inst getMaster] getName]]} {
                    foreach iterm [$inst getITerms] {
                        if {[$iterm isOutputSignal]} {
                            return [$iterm getNet]
                        }
                    }
                }
            }
            return $net
        }
        const {
            set tie [new_inst [dict get $::tie_cells $name] eco1_tie_$::tie_count]
            set net [odb::dbNet_create $::block eco1_tie_net_$::tie_count]
            incr ::tie_count
            foreach iterm [$tie getITerms] {
                if {[$iterm isOutputSignal]} {
                    $iterm connect $net
                }
            }
            return $net
        }
    }
    error "eco: cannot read the reference $ref"
}

# New gates of the cones
set eco_new {}
foreach {name master} $eco_cells {
    new_inst $master $name
}
foreach name $eco_nets {
    net_named $name
}
foreach {inst_name pin ref} $eco_connections {
    set inst [$block findInst [db_name $inst_name]]
    [$inst findITerm $pin] connect [reference_net $ref]
}

# New registers as scan flops
set eco_flops {}
foreach {name master pins clock} $eco_registers {
    set twin $master
    foreach {pattern replacement} $scan_twins {
        if {[regsub $pattern $master $replacement scan_master]} {
            set twin $scan_master
            break
        }
    }
    set inst [new_inst $twin $name]
    foreach {pin ref} $pins {
        [$inst findITerm $pin] connect [reference_net $ref]
    }
    lappend eco_flops [list $inst $clock [string match SDF* $twin]]
}

# Changed registers take their new cones, and what fed them alone is swept
set swept 0
proc sweep {net} {
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
        return
    }
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            return
        }
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver eq ""} {
        odb::dbNet_destroy $net
        return
    }
    set master [$driver getMaster]
    if {[$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} {
        return
    }
    foreach iterm [$driver getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} {
            return
        }
    }
    set inputs {}
    foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend inputs [$iterm getNet]
        }
    }
    puts "eco: swept [$driver getName] ([$master getName])"
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    incr ::swept
    foreach input [lsort -unique $inputs] {
        sweep $input
    }
}
set old_nets {}
foreach {inst_name pin ref} $eco_rewired {
    set inst [$block findInst [db_name $inst_name]]
    if {$inst eq "NULL"} {
        error "eco: no register $inst_name"
    }
    set iterm [$inst findITerm $pin]
    lappend old_nets [$iterm getNet]
    $iterm disconnect
    $iterm connect [reference_net $ref]
}
foreach net [lsort -unique $old_nets] {
    sweep $net
}

# First places: each new cell at the mean of the placed cells that it meets,
# a few passes so that chains of new cells settle between their ends
proc place_of {inst} {
    lassign [$inst getLocation] x y
    list $x $y
}
set placed [dict create]
for {set pass 0} {$pass < 6} {incr pass} {
    foreach inst $eco_new {
        set xs 0
        set ys 0
        set count 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
                continue
            }
            foreach other [$net getITerms] {
                set neighbour [$other getInst]
                if {$neighbour eq $inst} {
                    continue
                }
                if {[$neighbour getPlacementStatus] in {PLACED LOCKED FIRM} || [dict exists $placed [$neighbour getName]]} {
                    lassign [place_of $neighbour] x y
                    set xs [expr {$xs + $x}]
                    set ys [expr {$ys + $y}]
                    incr count
                }
            }
        }
        if {$count > 0} {
            $inst setLocation [expr {$xs / $count}] [expr {$ys / $count}]
            dict set placed [$inst getName] 1
        }
    }
}
foreach inst $eco_new {
    if {![dict exists $placed [$inst getName]]} {
        error "eco: [$inst getName] meets no placed cell"
    }
    $inst setPlacementStatus PLACED
}

proc distance {a b} {
    lassign [place_of $a] ax ay
    lassign [place_of $b] bx by
    expr {abs($ax - $bx) + abs($ay - $by)}
}
proc distance_to {inst x y} {
    lassign [place_of $inst] ix iy
    expr {abs($ix - $x) + abs($iy - $y)}
}

# Clusters: the new flops of one clock net of the patched netlist, in runs of
# at most eco_cluster_size along x. Each cluster gets a leaf buffer of its own,
# driven from the same net as the leaf buffer of the nearest existing register
# on that clock, so that the existing leaves keep their load. Its buffer is
# one size up from that leaf's, because a copy of the same size came out up to
# 12 ps later than the latest leaf of 1.0 near the ring node (clk_core skew at
# SS 61.3 ps, runs/14). On clk_ring it goes two sizes up: one size up left
# the new ring leaves 12 ps behind the latest ring leaf of the layout of run
# 19, for 64.1 ps of skew at SS. Each cluster also goes into a scan chain as
# one segment. Smaller clusters, leaves higher in the tree, copies of two
# levels and new loads on the existing leaves all did worse (runs/14).
set eco_cluster_size 16
set eco_leaf_steps {clk_ring 2}
foreach {clock names} $eco_clock_groups {
    set members {}
    foreach name $names {
        set inst [$block findInst [db_name $name]]
        if {$inst ne "NULL" && [[$inst getMaster] isSequential]} {
            lappend members $inst
        }
    }
    set group_members($clock) $members
}
set by_clock [dict create]
foreach entry $eco_flops {
    lassign $entry inst clock
    dict lappend by_clock $clock $inst
}
proc centroid {insts} {
    set xs 0
    set ys 0
    foreach inst $insts {
        lassign [place_of $inst] x y
        set xs [expr {$xs + $x}]
        set ys [expr {$ys + $y}]
    }
    list [expr {$xs / [llength $insts]}] [expr {$ys / [llength $insts]}]
}
set clusters {}
dict for {clock flops} $by_clock {
    set keyed [lmap inst $flops { list [lindex [place_of $inst] 0] $inst }]
    set ordered [lmap entry [lsort -integer -index 0 $keyed] { lindex $entry 1 }]
    set count [expr {int(ceil(double([llength $ordered]) / $eco_cluster_size))}]
    set size [expr {int(ceil(double([llength $ordered]) / $count))}]
    for {set k 0} {$k < $count} {incr k} {
        lappend clusters [list $clock [lrange $ordered [expr {$k * $size}] [expr {($k + 1) * $size - 1}]]]
    }
}
set leaf_count 0
foreach cluster $clusters {
    lassign $cluster clock flops
    lassign [centroid $flops] cx cy
    set nearest ""
    foreach member $group_members($clock) {
        set d [distance_to $member $cx $cy]
        if {$nearest eq "" || $d < $nearest_distance} {
            set nearest $member
            set nearest_distance $d
        }
    }
    set leaf [[$nearest findITerm CLK] getNet]
    set driver ""
    foreach iterm [$leaf getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    set net $leaf
    if {$driver ne "" && [regexp {^(BUF|CKINV|INV)} [[$driver getMaster] getName]]} {
        set parent ""
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal]} {
                set parent [$iterm getNet]
            }
        }
        set leaf_master [[$driver getMaster] getName]
        set steps [expr {[dict exists $eco_leaf_steps $clock] ? [dict get $eco_leaf_steps $clock] : 1}]
        set size [lsearch -exact $clock_buffers $leaf_master]
        if {$size >= 0} {
            set leaf_master [lindex $clock_buffers [expr {min($size + $steps, [llength $clock_buffers] - 1)}]]
        }
        set buffer [new_inst $leaf_master ${eco_prefix}clkbuf_leaf_$leaf_count]
        set net [odb::dbNet_create $block ${eco_prefix}clknet_leaf_$leaf_count]
        $net setSigType CLOCK
        foreach iterm [$buffer getITerms] {
            if {[$iterm isInputSignal]} {
                $iterm connect $parent
            } elseif {[$iterm isOutputSignal]} {
                $iterm connect $net
            }
        }
        $buffer setLocation [expr {round($cx)}] [expr {round($cy)}]
        $buffer setPlacementStatus PLACED
        incr leaf_count
    }
    foreach inst $flops {
        [$inst findITerm CLK] connect $net
    }
    puts "eco: [llength $flops] new flops of $clock on [$net getName], beside [$leaf getName]"
}

# Branch of a flop: the clock gate nearest above it, or the clock port
proc branch_of {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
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
            return [$driver getName]
        }
        set net ""
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal]} {
                set net [$iterm getNet]
            }
        }
    }
    error "eco: no clock root above [$inst getName]"
}

# The scan flop or lockup latch whose output reaches a scan input, through the
# buffers, inverters and hold cells of repair and of the shift round
proc scan_driver {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 64} {incr depth} {
        if {[llength [$net getBTerms]] > 0} {
            return [list port [[lindex [$net getBTerms] 0] getName]]
        }
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver [$other getInst]
            }
        }
        if {$driver eq ""} {
            return {}
        }
        set master [[$driver getMaster] getName]
        if {[regexp {^(SDF|DLL)} $master]} {
            return [list inst $driver]
        }
        if {![regexp {^(BUF|HB|INV|CKINV)} $master]} {
            return {}
        }
        foreach other [$driver getITerms] {
            if {[$other isInputSignal]} {
                set net [$other getNet]
            }
        }
    }
    return {}
}

# Chain of every scan flop, walked back from each scan-out port through the
# port's buffer and the scan-out gate to the scan input
proc chain_map {} {
    set map [dict create]
    for {set index 0} {$index < 16} {incr index} {
        set net [[$::block findBTerm scan_out\[$index\]] getNet]
        set inst ""
        for {set depth 0} {$depth < 8} {incr depth} {
            set driver ""
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    set driver [$iterm getInst]
                }
            }
            if {$driver eq "" || [string match SDF* [[$driver getMaster] getName]]} {
                set inst $driver
                break
            }
            set net [[$driver findITerm A] getNet]
        }
        if {$inst eq ""} {
            error "eco: no flop ahead of scan_out\[$index\]"
        }
        set length 0
        set source [list inst $inst]
        while {[lindex $source 0] eq "inst"} {
            set inst [lindex $source 1]
            if {[string match SDF* [[$inst getMaster] getName]]} {
                dict set map [$inst getName] $index
                incr length
                set source [scan_driver [$inst findITerm SI]]
            } else {
                set source [scan_driver [$inst findITerm D]]
            }
        }
        if {[lindex $source 1] ne "scan_in\[$index\]"} {
            error "eco: chain $index does not lead back to scan_in\[$index\]"
        }
        dict set map chain_length_$index $length
    }
    return $map
}

# Links A to B of a chain inside one branch, with A's output reaching B's
# scan input
proc links_in {branch} {
    set links {}
    foreach inst [$::block getInsts] {
        if {![string match SDF* [[$inst getMaster] getName]] || [lsearch -exact $::eco_new $inst] >= 0} {
            continue
        }
        if {[branch_of $inst] ne $branch} {
            continue
        }
        set source [scan_driver [$inst findITerm SI]]
        if {[lindex $source 0] ne "inst"} {
            continue
        }
        set previous [lindex $source 1]
        if {[string match SDF* [[$previous getMaster] getName]] && [branch_of $previous] eq $branch} {
            lappend links [list $previous $inst]
        }
    }
    return $links
}

# Each cluster goes between the two ends of a link of its branch, on the
# chain that has taken the fewest new flops so far and, among its links, the
# nearest, so that the chains stay balanced. Its flops take the scan enable of
# the nearest existing scan flop, at most eco_enable_limit new loads on any
# enable net.
set eco_enable_limit 2
set scan_flops {}
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]] && [lsearch -exact $eco_new $inst] < 0} {
        lappend scan_flops $inst
    }
}
set enable_use [dict create]
proc enable_net {inst} {
    set ranked [lmap flop $::scan_flops { list [distance $inst $flop] $flop }]
    foreach entry [lsort -integer -index 0 $ranked] {
        set net [[[lindex $entry 1] findITerm SE] getNet]
        if {![dict exists $::enable_use [$net getName]] || [dict get $::enable_use [$net getName]] < $::eco_enable_limit} {
            dict incr ::enable_use [$net getName]
            return $net
        }
    }
    error "eco: no scan enable net for [$inst getName]"
}

set branch_links [dict create]
set segments {}
foreach cluster $clusters {
    lassign $cluster clock flops
    set branch [branch_of [lindex $flops 0]]
    if {![dict exists $branch_links $branch]} {
        dict set branch_links $branch [links_in $branch]
    }
    if {[llength [dict get $branch_links $branch]] == 0} {
        error "eco: no chain link inside branch $branch"
    }
    lappend segments [list [llength [dict get $branch_links $branch]] $branch $flops]
}
set chains [chain_map]
set added [dict create]
foreach segment [lsort -integer -index 0 $segments] {
    lassign $segment -> branch flops
    set links [dict get $branch_links $branch]
    lassign [centroid $flops] cx cy
    set choice ""
    foreach link $links {
        set chain [dict get $chains [[lindex $link 1] getName]]
        set taken [expr {[dict exists $added $chain] ? [dict get $added $chain] : 0}]
        set d [distance_to [lindex $link 1] $cx $cy]
        if {$choice eq "" || $taken < $choice_taken || ($taken == $choice_taken && $d < $choice_distance)} {
            set choice $link
            set choice_chain $chain
            set choice_taken $taken
            set choice_distance $d
        }
    }
    set chain $choice_chain
    dict incr added $chain [llength $flops]
    dict set branch_links $branch [lsearch -all -inline -not -exact $links $choice]
    lassign $choice from to

    # Nearest neighbour order from the link's start
    set order {}
    set rest $flops
    set at $from
    while {[llength $rest] > 0} {
        set best [lindex $rest 0]
        foreach inst $rest {
            if {[distance $at $inst] < [distance $at $best]} {
                set best $inst
            }
        }
        lappend order $best
        set rest [lsearch -all -inline -not -exact $rest $best]
        set at $best
    }

    # B's scan input net now feeds the first new flop
    set into [$to findITerm SI]
    set net [$into getNet]
    $into disconnect
    foreach inst $order {
        [$inst findITerm SI] connect $net
        [$inst findITerm SE] connect [enable_net $inst]
        set net [[$inst findITerm QN] getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block [$inst getName]_scan]
            [$inst findITerm QN] connect $net
        }
    }
    $into connect $net
    puts "eco: [llength $order] new flops of $branch into chain $chain, between [$from getName] and [$to getName]"
}

# Chain lengths after the ECO, in the stitch report's form, for the shift check
set chains [chain_map]
set chain_total 0
for {set index 0} {$index < 16} {incr index} {
    set length [dict get $chains chain_length_$index]
    puts "stitch: chain of $length on scan_in\[$index\]"
    incr chain_total $length
}
puts "eco: [llength $eco_new] new cells, [llength $eco_flops] new registers, $swept cells swept, $chain_total flops in chains"

# The patch's constraints bound the new crossing, but this session read them
# before its registers existed, so the bound is stated again here
set_max_delay 909 -ignore_clock_latency \
    -from [get_pins u_ring.range_access_q*/CLK] \
    -to [get_pins u_ring.error_access_q*/D]
set_false_path -hold \
    -from [get_pins u_ring.range_access_q*/CLK] \
    -to [get_pins u_ring.error_access_q*/D]

# Nets of the cones that fan out widely get a buffer of their own: synthesis
# drove them from single-drive gates, and repair on estimated wires left them
# over the slew limit once routed.
set eco_fanout_limit 10
set eco_fanout_buffer BUFx6f_ASAP7_75t_R
set fanout_count 0
foreach inst $eco_new {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isOutputSignal] || $net eq "NULL" || [$net getSigType] eq "CLOCK"} {
            continue
        }
        set loads 0
        foreach other [$net getITerms] {
            incr loads [$other isInputSignal]
        }
        if {$loads > $eco_fanout_limit} {
            insert_buffer -net [$net getName] -buffer_cell $eco_fanout_buffer \
                -buffer_name ${eco_prefix}fanout_$fanout_count -net_name ${eco_prefix}fanout_net_$fanout_count
            incr fanout_count
        }
    }
}
puts "eco: $fanout_count nets of the cones buffered for fanout"

# Slew, load and hold on what the ECO added. Cells of release 1.0 keep their
# size: repair may buffer their nets but not change them.
set frozen_insts {}
foreach inst [$block getInsts] {
    if {[lsearch -exact $eco_new $inst] < 0} {
        $inst setDoNotTouch 1
        lappend frozen_insts $inst
    }
}
# The slew margin leaves room for the routed wires, so that the later rounds
# need no slew repair, whose hold step would pad existing ends.
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin

foreach inst $frozen_insts {
    $inst setDoNotTouch 0
}
