# Top-level power grid

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

set core [[ord::get_db_block] getCoreArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set core_left [expr {double([$core xMin]) / $dbu}]
set die_width [expr {double([[[ord::get_db_block] getDieArea] xMax]) / $dbu}]

# Bump columns
# Each 50 um bump column has one VDD and one VSS strap on M9, both under the
# bumps' footprint, so every bump lands on its own net's strap.
set bump_strap_width 1.6
set bump_strap_gap 4.0
set columns [exec $::env(PYTHON) flow/bumps.py --columns $die_width]
set first_column [lindex $columns 0]
set column_pitch [expr {[lindex $columns 1] - $first_column}]
set m9_offset [expr {$first_column - ($bump_strap_gap + $bump_strap_width) / 2 - $core_left}]

# Spine and straps
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.0 \
    -extend_to_boundary
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 3.4 -pitch 10.0 \
    -offset 1.0 -extend_to_boundary
add_pdn_stripe -grid top -layer M9 -width $bump_strap_width -spacing $bump_strap_gap \
    -pitch $column_pitch -offset $m9_offset -starts_with POWER -extend_to_boundary

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# Via arrays between M6 and M7, and M8 and M9, at the tool's default cut
# pitch break the kit's cut spacing, so both get a wider one.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Partitions
# The M7 straps land on each partition's M6 supply pins.
define_pdn_grid -name partitions -macro -cells bsc_chain -voltage_domains CORE \
    -halo {0 0 0 0}
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078

pdngen
