# Power grid

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# Rails, straps and the M6 pins
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name core -voltage_domains CORE -pins [dict get $plan_grid pin_layer]
foreach layer [dict get $plan_grid rail_layers] {
    add_pdn_stripe -grid core -layer $layer -width 0.018 -pitch 0.54 -offset 0 -followpins
}
add_pdn_stripe -grid core -layer M5 -width [dict get $plan_grid m5_width] \
    -spacing [dict get $plan_grid m5_spacing] -pitch [dict get $plan_grid m5_pitch] \
    -offset [dict get $plan_grid m5_offset]
add_pdn_stripe -grid core -layer M6 -width [dict get $plan_grid m6_width] \
    -spacing [dict get $plan_grid m6_spacing] -pitch [dict get $plan_grid m6_pitch] \
    -offset [dict get $plan_grid m6_offset]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The M5 straps cross the SRAMs' M4 supply pins
define_pdn_grid -name sram -voltage_domains CORE -macro -cells [list $plan_sram_master] \
    -halo [lrepeat 4 $plan_halo]
add_pdn_connect -grid sram -layers {M4 M5}

pdngen
