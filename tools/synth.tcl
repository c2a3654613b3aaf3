# Synthesis of bae at the slow corner

set top $::env(DESIGN)
set results $::env(RESULTS)
set reports $::env(REPORTS)
set platform $::env(PLATFORM_DIR)/lib/NLDM

set_thread_count $::env(THREADS)

# Libraries
# The first file sets the units, so a standard-cell file leads and the macros come last.
foreach vt {LVT RVT SLVT} {
    read_liberty $platform/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
    read_liberty $platform/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
    read_liberty $platform/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
    read_liberty $platform/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
    read_liberty $platform/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
foreach macro $::env(MACROS) {
    read_liberty $platform/$macro.lib
}

# Barred cells
# DFFHQx4 and DFFLQx4 have no scan twin, and scan cells come in with the swap after the floorplan.
set_dont_use $::env(DONT_USE)

# Registers
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Design
read_rtl -top $top -parameter SLICES=$::env(SLICES) {*}$::env(RTL_FILES)
read_sdc -read_dir /opt/signoff $::env(SDC)

# Instantiated clock gates stay, also those that a constant holds open
set gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
puts "clock gates kept: [llength $gates]"
if {[llength $gates]} {
    set_dont_touch $gates
}

synthesize -stages $results/1_synth_stages

write_hints $results/1_synth_hints
write_netlist $results/1_synth.v

# Reports
report_results > $reports/synth_results.txt
report_estimate > $reports/synth_estimate.txt
report_cell_usage -flat > $reports/synth_cells.txt
report_memories > $reports/synth_memories.txt

# Totals
set cells 0
set cell_area 0.0
set slvt 0
foreach cell [get_cells *] {
    if {[get_property $cell is_macro]} {
        continue
    }
    incr cells
    set cell_area [expr {$cell_area + [get_property $cell area]}]
    if {[string match *_ASAP7_75t_SL [get_property $cell ref_name]]} {
        incr slvt
    }
}
set file [open $reports/synth_totals.txt w]
puts $file [format "standard cells %d, area %.1f um2" $cells $cell_area]
puts $file [format "SLVT cells %d of %d (%.1f%%)" $slvt $cells [expr {100.0 * $slvt / max($cells, 1)}]]
close $file
