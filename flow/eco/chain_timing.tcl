# bsc_chain timing of one sign-off mode on a final database and its SPEF

source flow/chain/corners.tcl
source flow/eco/chain_clock.tcl
set_thread_count $::env(THREADS)

read_db $::env(DB_DIR)/final.odb
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]
source $::env(KIT_DIR)/setRC.tcl
read_spef $::env(DB_DIR)/final.spef

# Setup and hold at both corners
foreach corner {slow fast} {
    puts [format "timing %s %s: setup WNS %.1f TNS %.1f, hold WNS %.1f TNS %.1f ps" $::env(LABEL) $corner \
        [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
        [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
}
report_clock_skew -corner slow -digits 1
report_clock_skew -corner fast -digits 1

# Latency of every clock leaf group
set file [open $::env(LATENCIES) w]
puts $file "# Written by the chain timing run ($::env(LABEL)): leaf buffer, loads, mean arrival at the slow and fast corners (ps)"
set groups 0
foreach name [clock_leaf_buffers] {
    lassign [group_latency $name] slow fast count
    puts $file [format "%s %d %.3f %.3f" $name $count $slow $fast]
    incr groups
}
close $file
puts "timing: $groups clock leaf groups written"

# Spread of the register clock arrivals at the slow corner
set earliest 1e9
set latest -1e9
foreach pin [all_registers -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    set earliest [expr {min($earliest, $arrival)}]
    set latest [expr {max($latest, $arrival)}]
}
puts [format "timing %s register clock arrival slow: earliest %.2f latest %.2f spread %.2f ps" $::env(LABEL) \
    $earliest $latest [expr {$latest - $earliest}]]
puts "timing done"
