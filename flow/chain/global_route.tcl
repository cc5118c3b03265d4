# bsc_chain global routing and the repair on its routes

source flow/chain/corners.tcl
source $::env(PLAN)
set_thread_count $::env(THREADS)

read_db $::env(OUT)/cts.odb
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]
source $::env(KIT_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE)
set_opt_config -keep_sizing_vt 1

# Nothing above M6, the partition's supply pin layer
set_routing_layers -signal $plan_signal_layers -clock $plan_clock_layers
set_global_routing_layer_adjustment M2-M6 0.25
global_route -verbose -congestion_report_file $::env(OUT)/congestion.rpt
report_wire_length -global_route -summary
estimate_parasitics -global_routing
report_corners global_route

# Repair on the global routes, which are then mended where cells moved
global_route -start_incremental
repair_design
repair_timing -setup
set hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
unset_dont_use $hold_cells
repair_timing -hold -hold_margin 5
set_dont_use $hold_cells
detailed_placement
global_route -end_incremental
check_placement -verbose

estimate_parasitics -global_routing
report_corners repaired
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

write_db $::env(OUT)/global_route.odb
