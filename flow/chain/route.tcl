# bsc_chain detailed routing

source flow/chain/corners.tcl
source $::env(PLAN)
set_thread_count $::env(THREADS)

read_db $::env(OUT)/global_route.odb
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]
source $::env(KIT_DIR)/setRC.tcl

# The router keeps to the signal layers of the global routes
lassign [split $plan_signal_layers -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -output_drc $::env(OUT)/route_drc.rpt -verbose 1

# ASAP7 has no antenna rules, so this finds nothing, but the check runs all
# the same so that a kit with rules is caught
check_antennas -report_file $::env(OUT)/antenna.rpt

write_db $::env(OUT)/route.odb
