# ECO edits in functional mode: macro clock arrivals

# The macros hang on the register tree with a lead, so that their inputs need
# few hold cells. On routed wires the lead comes out larger and uneven (about
# 50 to 70 ps at SS), and with the macros' clock pins counted clk_core misses
# its skew limit. Each macro clock pin that arrives more than the aim ahead of
# the latest register gets delay buffers beside the macro, and hold repair
# then takes what the macro inputs lose. Their read paths keep over 100 ps of
# setup slack at SS, so the later clock costs them nothing.
set skew_clock clk_core
set skew_aim 53.0
set skew_corner [lindex $clock_corners 0]
set skew_buffer BUFx12f_ASAP7_75t_L

# Arrivals carry the constraints' 5% derates, which the skew limit leaves out
set early_derate 0.95
set late_derate 1.05

proc clock_pin_early {pin} {
    with_output_to_variable text [list report_arrival -scene $::skew_corner -digits 3 $pin]
    if {![regexp "\\($::skew_clock \\^\\) r (\[-0-9.\]+):" $text -> early]} {
        error "no rising $::skew_clock arrival at [get_full_name $pin]"
    }
    return [expr {$early / $::early_derate}]
}

# Latest register of the clock. The slow corner gives every late arrival.
set latest 0.0
set macro_pins {}
foreach pin [all_registers -clock_pins -rise_clock $skew_clock] {
    set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend macro_pins $pin
        continue
    }
    if {[string match ICG* [$master getName]]} {
        continue
    }
    set late [expr {[get_property $pin arrival_max_rise] / $late_derate}]
    if {$late > $latest} {
        set latest $late
    }
}
set target [expr {$latest - $skew_aim}]
puts [format "eco: latest %s register %.1f ps at %s, macro clock pins aimed at %.1f ps or later" \
          $skew_clock $latest $skew_corner $target]

set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Delay buffers one at a time beside the macro's clock pin, while the pin stands
# more than a quarter of the last buffer's delay short of the aim
set delayed 0
set skew_buffers 0
foreach pin $macro_pins {
    set name [get_full_name $pin]
    set iterm [$block findITerm $name]
    set box [$iterm getBBox]
    set location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    set arrival [clock_pin_early $pin]
    set start $arrival
    set step 10.0
    for {set count 0} {$count < 4 && $target - $arrival > $step / 4.0} {incr count} {
        insert_buffer -buffer_cell $skew_buffer -load_pins [list $pin] -location $location \
            -buffer_name macro_clock_delay -net_name macro_clock_delay
        set before $arrival
        set arrival [clock_pin_early $pin]
        set step [expr {$arrival - $before}]
        incr skew_buffers
    }
    if {$count > 0} {
        incr delayed
        puts [format "eco: %s %.1f to %.1f ps with %d buffers" $name $start $arrival $count]
    }
}
puts "eco: $delayed macro clock pins delayed, $skew_buffers buffers"

repair_timing -hold -hold_margin $hold_margin
