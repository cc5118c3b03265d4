# bsc_chain placement at the slow corner

source flow/chain/read_design.tcl
source $::env(PLAN)
set_thread_count $::env(THREADS)

read_db $::env(OUT)/floorplan.odb
read_constraints $::env(SDC)
source $::env(KIT_DIR)/setRC.tcl
set_routing_layers -signal $plan_signal_layers -clock $plan_clock_layers
set_dont_use $::env(DONT_USE)

# Repairs keep the Vt that synthesis chose for each cell, so the SLVT share
# stays where synthesis left it
set_opt_config -keep_sizing_vt 1

# Global placement
global_placement -timing_driven -density $plan_density
source flow/chain/spares.tcl
source flow/chain/scan_stitch.tcl

# Port buffers, repair and legal placement
# Each port gets a buffer next to its pin, so the top sees a small pin load
# and a strong driver in the partition's timing views.
estimate_parasitics -placement
buffer_ports
repair_design
repair_timing -setup
detailed_placement
improve_placement
check_placement -verbose
source flow/chain/checks.tcl

# Constrained endpoints, once the scan inputs are stitched
with_output_to_variable setup_log {
    check_setup -no_input_delay -no_output_delay -multiple_clock -no_clock \
        -unconstrained_endpoints -loops -generated_clocks
}
if {[string trim $setup_log] ne ""} {
    puts $setup_log
    error "checks: check_setup found unconstrained or unclocked paths"
}

# Timing at the slow corner
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 1 > $::env(OUT)/place_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

write_db $::env(OUT)/place.odb
write_def $::env(OUT)/place.def
write_verilog $::env(OUT)/place.v
