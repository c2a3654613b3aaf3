# Worst setup path of the function beside the worst of all, on sign-off's
# parasitics of one corner. The function's paths are those left with the scan
# enable low, no scan input port and no scan data pin.

source [file join [file dirname [info script]] .. flow settings.tcl]

set corner $::env(PATH_CORNER)
read_kit $corner
read_def $::env(PATH_DEF)
read_spef $::env(PATH_SPEF)
set ::clock_tree_built 1
read_sdc $::env(PATH_SDC)
set_propagated_clock [all_clocks]

proc worst_path {label} {
    set path [lindex [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack] 0]
    if {$path eq ""} {
        puts "CHECK setup_paths_found_$label 0 1 FAIL"
        exit 1
    }
    puts [format "paths: %s at %s: slack %.1f ps, from %s to %s" $label $::corner [get_property $path slack] \
              [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

worst_path all
set_case_analysis 0 [get_ports scan_en]
set_false_path -from [get_ports scan_in*]
set_false_path -to [get_pins -hierarchical */SI]
worst_path function
report_checks -path_delay max -format full_clock_expanded -digits 1
