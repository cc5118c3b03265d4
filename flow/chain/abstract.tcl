# bsc_chain views for the top: the LEF, or the Liberty view of one corner
#
# Each corner is written in a session of its own. With several corners loaded,
# the fast view takes the slow corner's clock-to-output and hides hold misses
# at the top.

source flow/chain/read_design.tcl
set_thread_count $::env(THREADS)

read_db $::env(OUT)/place.odb
set view $::env(VIEW)

if {$view eq "lef"} {
    # Every layer that the partition uses is blocked over its outline but for
    # the pins, until the routed partition gives a finer abstract
    write_abstract_lef -bloat_occupied_layers $::env(VIEW_FILE)
} else {
    read_constraints $::env(SDC)
    source $::env(KIT_DIR)/setRC.tcl
    estimate_parasitics -placement
    report_worst_slack -max -digits 1
    report_worst_slack -min -digits 1
    write_timing_model -library_name bsc_chain_$view -cell_name bsc_chain $::env(VIEW_FILE)
}
