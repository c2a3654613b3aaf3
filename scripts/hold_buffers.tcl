# Area of the hold repair's buffers against the standard-cell area of a saved stage

set limit_pct 7.0

# Hold repair names its buffers hold1, hold2 and so on. CHECK_HOLD_PATTERN can
# widen that for a database from another flow.
set pattern {^hold[0-9]+$}
if {[info exists ::env(CHECK_HOLD_PATTERN)] && $::env(CHECK_HOLD_PATTERN) ne ""} {
    set pattern $::env(CHECK_HOLD_PATTERN)
}

proc fail_to_run {message} {
    puts "note: $message"
    puts "CHECK hold_buffer_area_pct none $::limit_pct FAIL"
    exit 1
}

if {![info exists ::env(CHECK_DB)] || ![file isfile $::env(CHECK_DB)]} {
    fail_to_run "no database to read"
}
if {[catch {read_db $::env(CHECK_DB)} message]} {
    fail_to_run "cannot read $::env(CHECK_DB): $message"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
    fail_to_run "$::env(CHECK_DB) holds no block"
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Standard cells as sign-off counts them: no macro, tap, fill or decap
set cell_area 0.0
set hold_area 0.0
set hold_count 0
array set hold_masters {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} {
        continue
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set cell_area [expr {$cell_area + $area}]
    if {[regexp $pattern [$inst getName]]} {
        set hold_area [expr {$hold_area + $area}]
        incr hold_count
        incr hold_masters([$master getName])
    }
}
if {$cell_area <= 0.0} {
    fail_to_run "no standard cells in $::env(CHECK_DB)"
}

set share [expr {100.0 * $hold_area / $cell_area}]
if {$hold_count == 0} {
    puts "note: no instance matches $pattern, so no hold repair ran on this database"
} else {
    set masters [lmap name [lsort [array names hold_masters]] { string cat $name " " $hold_masters($name) }]
    puts [format "note: %d hold buffers, %.1f um2 of %.1f um2 (%s)" $hold_count $hold_area $cell_area [join $masters ", "]]
}
puts [format "CHECK hold_buffer_area_pct %.2f %g %s" $share $limit_pct [expr {$share < $limit_pct ? "PASS" : "FAIL"}]]
if {$share >= $limit_pct} {
    exit 1
}
