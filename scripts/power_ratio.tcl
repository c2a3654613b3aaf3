# Idle to full-load power of the standard cells, from the workload's activity at the typical corner

set limit_pct 15.0
set least_annotated_pct 90.0
set corner TT

proc fail_to_run {message} {
    puts "note: $message"
    puts [format "CHECK idle_power_ratio_pct none %g FAIL" $::limit_pct]
    exit 1
}

# Kit views, database, constraints and parasitics
if {[catch {
    source [file join [file dirname [info script]] .. flow settings.tcl]
    read_db $::env(CHECK_DB)
    foreach library [liberty_files $corner] {
        read_liberty $library
    }
    set ::clock_tree_built 1
    read_sdc $::env(CHECK_SDC)
} message]} {
    fail_to_run "cannot read the design: $message"
}

set spef $::env(CHECK_SPEF)
if {$spef eq "estimate"} {
    puts "note: no SPEF given, wires estimated from the placement"
    set_wire_values
    estimate_parasitics -placement
} elseif {![file isfile $spef]} {
    fail_to_run "no parasitics file $spef"
} elseif {[catch {read_spef $spef} message]} {
    fail_to_run "cannot read $spef: $message"
}

# Window times come in ns, and the dump counts in its own time unit
set vcd $::env(CHECK_VCD)
if {![file isfile $vcd]} {
    fail_to_run "no activity dump $vcd"
}
set stream [open $vcd]
set header [read $stream 4096]
close $stream
if {![regexp {\$timescale\s+(\d+)\s*(s|ms|us|ns|ps|fs)\s+\$end} $header -> count unit]} {
    fail_to_run "no timescale in $vcd"
}
set ticks_per_ns [expr {1.0 / ($count * [dict get {s 1e9 ms 1e6 us 1e3 ns 1.0 ps 1e-3 fs 1e-6} $unit])}]

lassign $::env(CHECK_WINDOWS) idle_start idle_end full_start full_end
set powers {}
foreach {window start end} [list idle $idle_start $idle_end full $full_start $full_end] {
    if {![string is double -strict $start] || ![string is double -strict $end] || $end <= $start} {
        fail_to_run "no proper $window window: $start to $end ns"
    }
    if {[catch {
        read_vcd -nets -scope $::env(CHECK_SCOPE) -begin_time [expr {wide($start * $ticks_per_ns)}] \
            -end_time [expr {wide($end * $ticks_per_ns)}] $vcd
    } message]} {
        fail_to_run "cannot read the $window window of $vcd: $message"
    }

    # Share of the pins whose activity the dump gives
    set report_file $::env(CHECK_WORK)/${window}_annotation.txt
    report_activity_annotation > $report_file
    set stream [open $report_file]
    set annotation [read $stream]
    close $stream
    set annotated 0
    set total 0
    foreach line [split $annotation \n] {
        if {[regexp {^\s*(\S+)\s+(\d+)\s*$} $line -> source pins]} {
            incr total $pins
            if {$source ne "unannotated"} {
                incr annotated $pins
            }
        }
    }
    if {$total == 0} {
        fail_to_run "no activity annotation report: $annotation"
    }
    set annotated_pct [expr {100.0 * $annotated / $total}]

    # Sequential, combinational and clock groups, so macros and pads stay out
    set report_file $::env(CHECK_WORK)/${window}_power.json
    report_power -format json -digits 6 > $report_file
    set stream [open $report_file]
    set report [read $stream]
    close $stream
    set groups {}
    foreach group {Sequential Combinational Clock Macro} {
        set place [string first "\"$group\"" $report]
        if {$place < 0 || ![regexp -start $place {"total":\s*([-+0-9.eE]+)} $report -> value]} {
            fail_to_run "no $group group in the power report"
        }
        dict set groups $group total $value
    }
    set cells 0.0
    foreach group {Sequential Combinational Clock} {
        set cells [expr {$cells + [dict get $groups $group total]}]
    }
    dict set powers $window $cells
    puts [format "note: %s window %s to %s ns: standard cells %.3f mW, macros %.3f mW, %.1f%% of pins annotated" \
        $window $start $end [expr {$cells * 1e3}] [expr {[dict get $groups Macro total] * 1e3}] $annotated_pct]
    if {$annotated_pct < $least_annotated_pct} {
        fail_to_run [format "the dump gives only %.1f%% of the pins an activity in the %s window" $annotated_pct $window]
    }
}

set full [dict get $powers full]
if {$full <= 0.0} {
    fail_to_run "no full-load power"
}
set ratio [expr {100.0 * [dict get $powers idle] / $full}]
puts [format "CHECK idle_power_ratio_pct %.2f %g %s" $ratio $limit_pct [expr {$ratio <= $limit_pct ? "PASS" : "FAIL"}]]
if {$ratio > $limit_pct} {
    exit 1
}
