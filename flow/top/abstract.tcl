# bsc views for the chip: the LEF, or the Liberty view of one corner
#
# Each corner is written in a session of its own, with only that corner's kit
# and partition views loaded. With several corners loaded, the fast view
# takes the slow corner's clock-to-output and hides hold misses at the chip.

source flow/chain/read_design.tcl
set_thread_count $::env(THREADS)

read_db $::env(OUT)/final.odb
set view $::env(VIEW)

if {$view eq "lef"} {
    # The spine and the partitions fill every layer from M1 to M9, so each
    # layer is blocked over the whole outline but for the pins
    write_abstract_lef -bloat_occupied_layers $::env(VIEW_FILE)
} else {
    # Propagated clocks on the extracted wires, so that the view carries the
    # spine's trees and, through the partition views, the partitions' own
    set ::clock_tree_built 1
    read_constraints $::env(SDC)
    set_propagated_clock [all_clocks]
    read_spef $::env(OUT)/final.spef
    report_worst_slack -max -digits 1
    report_worst_slack -min -digits 1
    write_timing_model -library_name bsc_$view -cell_name bsc $::env(VIEW_FILE)
}
