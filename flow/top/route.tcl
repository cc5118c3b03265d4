# Top-level detailed routing

source flow/top/corners.tcl
set_thread_count $::env(THREADS)

read_db $::env(OUT)/global_route.odb
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]
source $::env(KIT_DIR)/setRC.tcl

# The router keeps to the signal layers of the global routes
lassign [split $::env(TOP_SIGNAL_LAYERS) -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -output_drc $::env(OUT)/reports/route_drc.rpt -verbose 1

# ASAP7 has no antenna rules, so this finds nothing, but the check runs all
# the same so that a kit with rules is caught
set antennas [check_antennas -report_file $::env(OUT)/reports/antenna.rpt]
puts "route: $antennas antenna violations"

write_db $::env(OUT)/route.odb
