# Power grid of bae

source [file join [file dirname [info script]] settings.tcl]

read_kit SS
read_db $results/2_floorplan.odb
set_wire_values

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid: rails on M1 and M2, M5 and M6 straps over the macros' M4 supply rails,
# an M7 layer to step up and the M8 and M9 mesh that the bumps land on
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
foreach {layer width spacing pitch offset} $strap_layers {
    add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
}

# Connections. Cut pitches keep the stacked vias of V6 and V8 to the deck's spacing.
set layers {M1 M2 M5 M6 M7 M8 M9}
foreach lower [lrange $layers 0 end-1] upper [lrange $layers 1 end] {
    if {[dict exists $cut_pitch $lower]} {
        add_pdn_connect -grid core -layers [list $lower $upper] -cut_pitch [dict get $cut_pitch $lower]
    } else {
        add_pdn_connect -grid core -layers [list $lower $upper]
    }
}

# Macros: their M4 rails meet the M5 straps
define_pdn_grid -name macros -voltage_domains CORE -macro -default
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

foreach net {VDD VSS} {
    check_power_grid -net $net
}

write_db $results/2_pdn.odb
write_def $results/2_pdn.def
